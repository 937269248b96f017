set mode capture
source constraints/genista_rpc.sdc
