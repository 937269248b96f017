run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place-1,273bec0,rpc_bank,placement,21.0,0,,,,12230,ideal clocks at SS with scan flops and 5% OCV; queue depth 4
place-1,273bec0,genista_rpc,placement,19.1,0,,,,85311,ideal clocks at SS; area includes the four banks as blocks
