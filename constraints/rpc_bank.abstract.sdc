set mode layout
set view 1
source constraints/rpc_bank.sdc
