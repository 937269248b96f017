set mode layout
set view 1
source constraints/genista_rpc.sdc
