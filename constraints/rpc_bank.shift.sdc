set mode shift
source constraints/rpc_bank.sdc
