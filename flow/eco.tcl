source flow/open.tcl

set stage 11_eco
set block [ord::get_db_block]
set reports [file dirname $env(STAGE_OUT)]/reports
file mkdir $reports

# timing on the routed wires' parasitics
read_spef [file rootname $env(STAGE_IN)].spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# limits, setup and hold, with new routes for what the repairs touch
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# only new and resized cells move while they are legalized
set held {}
dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental

# the router, and again on the nets of any marker it leaves: a pin that it finds no access to
# (DRT-1231) can stop it on nets that the repairs never touched, until their wires are taken up
detailed_route -output_drc $reports/11_eco_drc.rpt -top_routing_layer $env(ROUTING_LAYER_TOP) -verbose 1
for {set round 1} {[detailed_route_num_drvs] > 0 && $round <= 2} {incr round} {
    set handle [open $reports/11_eco_drc.rpt r]
    set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
    close $handle
    foreach name $nets {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "round $round: wires of [llength $nets] nets at the markers taken up"
    detailed_route -output_drc $reports/11_eco_drc.rpt -top_routing_layer $env(ROUTING_LAYER_TOP) -verbose 1
}
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# parasitics of the mended wires
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef [file rootname $env(STAGE_OUT)].spef
read_spef [file rootname $env(STAGE_OUT)].spef
source flow/report.tcl
set handle [open $reports/${stage}_summary.txt a]
puts $handle "router_violations $violations"
close $handle

write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
