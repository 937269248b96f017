set mode layout
source constraints/genista_rpc.sdc
