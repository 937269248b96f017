set mode mbist
source constraints/rpc_bank.sdc
