set mode func
source constraints/genista_rpc.sdc
