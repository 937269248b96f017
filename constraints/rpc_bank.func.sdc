set mode func
source constraints/rpc_bank.sdc
