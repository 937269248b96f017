set mode mbist
source constraints/genista_rpc.sdc
