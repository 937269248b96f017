set mode layout
set timing_view 1
source constraints/genista_rpc.sdc
