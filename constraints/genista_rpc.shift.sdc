set mode shift
source constraints/genista_rpc.sdc
