set mode layout
source constraints/rpc_bank.sdc
