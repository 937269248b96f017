set mode capture
source constraints/rpc_bank.sdc
