source flow/open.tcl

set stage eco
set block [ord::get_db_block]
set reports [file dirname $env(STAGE_OUT)]/reports
file mkdir $reports

# the released cells, which stay where they are
set released {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

remove_fillers
global_route -start_incremental

# the patch: new cells beside their logic, new connections, and the cells that drive nothing
set eco_cells {}
proc eco_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
}
proc eco_connect {name pin net_name} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
proc eco_remove {name} {
    odb::dbInst_destroy [$::block findInst $name]
}
source $env(ECO_EDITS)
puts "eco: [llength $eco_cells] cells added"

# nets left without a pin go; the incremental global route takes up the wires of the nets whose
# pins changed, and the router keeps what of them still serves
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
global_connect

# released cells locked, and placed again
proc hold_released {released} {
    set held {}
    foreach inst [$::block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}
proc free_released {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# the repair places a released cell that it sized again; each goes back to its released place,
# and one that no longer fits there takes its released size and keeps it
proc keep_released_places {released} {
    set sized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $released $name]} {
            continue
        }
        lassign [dict get $released $name] master x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend sized $inst
        }
    }
    set rows {}
    foreach inst $sized {
        dict set rows [[$inst getBBox] yMin] {}
    }
    set spans {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        if {[dict exists $rows [$box yMin]]} {
            dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set reverted 0
    foreach inst $sized {
        set box [$inst getBBox]
        foreach span [dict get $spans [$box yMin]] {
            lassign $span low high other
            if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]
                && [dict exists $released [$other getName]]} {
                lassign [dict get $released [$inst getName]] master x y orient
                $inst swapMaster [[ord::get_db] findMaster $master]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setDoNotTouch 1
                incr reverted
                break
            }
        }
    }
    puts "eco: [llength $sized] released cells sized, $reverted of them back to their released size"
}

# only the new cells move while they are legalized
proc legalize {released} {
    set held [hold_released $released]
    detailed_placement
    free_released $held
    check_placement -verbose
}

# the new cells placed among the released ones, which stay where they are: the patch's first
# places, at the mean of each cell's neighbours, left timing paths of up to 440 um
set held [hold_released $released]
global_placement -skip_initial_place -density $env(PLACE_DENSITY)
free_released $held

# a site free on each side of a new cell, so that its pins stay reachable among the old wires
set_placement_padding -instances [get_cells eco1_*] -left 1 -right 1
legalize $released
set_placement_padding -instances [get_cells eco1_*] -left 0 -right 0

global_route -end_incremental
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
}

# routing, and again on the nets of any marker it leaves
proc route {reports} {
    detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer $::env(ROUTING_LAYER_TOP) -verbose 1
    for {set round 1} {[detailed_route_num_drvs] > 0 && $round <= 2} {incr round} {
        set handle [open $reports/eco_drc.rpt r]
        set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
        close $handle
        foreach name $nets {
            set net [$::block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "round $round: wires of [llength $nets] nets at the markers taken up"
        detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer $::env(ROUTING_LAYER_TOP) -verbose 1
    }
    return [detailed_route_num_drvs]
}
set violations [route $reports]

# timing on the extracted wires, repaired in three rounds; released cells keep their places but may
# take another size, and hold keeps a smaller margin than the released layout's, so that released
# paths whose routes changed draw no buffers
# flat timing counts the port budgets from the mean clock arrival over the banks' registers too,
# which comes 13 ps after the top's own at SS, so the repair sees the request and AXI inputs
# ECO_PORT_LATE ps later than the constraints give them
proc port_budgets {late} {
    foreach {ports delay} [list $::traversal_inputs $::traversal_delay $::shader_inputs $::shader_delay \
                               $::axi_inputs $::axi_delay] {
        set_input_delay {*}$::outside -max [expr {$delay + $late}] $ports
    }
}
port_budgets $env(ECO_PORT_LATE)

set spef [file rootname $env(STAGE_OUT)]_routed.spef
set before [llength [$block getInsts]]
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $spef
    read_spef $spef
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental
    # the new cells first, which may also move while every released cell is locked; then the
    # released ones, which may only take another size in their places. A few cells at a time,
    # since a pass that buffers whole nets once drew 223 buffers for 8 ps at one port
    set held [hold_released $released]
    repair_design
    repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -skip_buffer_removal -few_cells
    free_released $held
    repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_buffer_removal
    keep_released_places $released
    set held [hold_released $released]
    repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)
    free_released $held
    set_placement_padding -instances [get_cells eco1_*] -left 1 -right 1
    legalize $released
    set_placement_padding -instances [get_cells eco1_*] -left 0 -right 0
    global_route -end_incremental
    set violations [route $reports]
    puts "eco round $round: router violations $violations"
}
port_budgets 0
set repairs [expr {[llength [$block getInsts]] - $before}]
puts "eco: $repairs cells from the repair"

# filler, supplies, the database, DEF and netlist, then the parasitics
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
write_verilog -remove_cells $env(FILL_CELLS) [file rootname $env(STAGE_OUT)].v

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $env(STAGE_OUT)].spef
read_spef [file rootname $env(STAGE_OUT)].spef
source flow/report.tcl
set handle [open $reports/${stage}_summary.txt a]
puts $handle "router_violations $violations"
puts $handle "repair_cells $repairs"
close $handle
