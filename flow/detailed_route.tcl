source flow/open.tcl

set stage 10_route
set reports [file dirname $env(STAGE_OUT)]/reports
file mkdir $reports

# the router keeps to the level's layers, and reports what it leaves
detailed_route -output_drc $reports/10_route_drc.rpt -top_routing_layer $env(ROUTING_LAYER_TOP) -verbose 1
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# parasitics of the routed wires
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef [file rootname $env(STAGE_OUT)].spef
read_spef [file rootname $env(STAGE_OUT)].spef
source flow/report.tcl
set handle [open $reports/${stage}_summary.txt a]
puts $handle "router_violations $violations"
close $handle

write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
