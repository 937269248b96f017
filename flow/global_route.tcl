source flow/open.tcl

set stage 9_global_route
set reports [file dirname $env(STAGE_OUT)]/reports
file mkdir $reports

# room that each layer keeps for the detailed router
foreach {layer share} $env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

# routes without overflow, or the stage stops here
global_route -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# antenna rules, where the technology has any
set antennas [check_antennas -report_file $reports/9_antennas.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
}

# a level may turn off the repair's buffering against crosstalk, which no limit asks for; the
# setting stays with the database, so the repair after detailed routing follows it
if {[info exists env(CROSSTALK_REPAIR)] && [info procs hook_crosstalk_repair] ne ""} {
    hook_crosstalk_repair $env(CROSSTALK_REPAIR)
}

# timing on the routes, then the routes of what changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
source flow/report.tcl
write_db $env(STAGE_OUT)
