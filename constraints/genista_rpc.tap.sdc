set mode tap
source constraints/genista_rpc.sdc
