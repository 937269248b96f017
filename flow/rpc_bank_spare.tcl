source flow/open.tcl
source flow/spare_cells.tcl

set stage spare
set block [ord::get_db_block]
set out [file dirname $env(STAGE_OUT)]
set reports $out/reports
file mkdir $reports

proc microns {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc table {path header rows} {
    set handle [open $path w]
    puts $handle [join $header "\t"]
    foreach row $rows {
        puts $handle [join $row "\t"]
    }
    close $handle
}
proc read_table {path} {
    set handle [open $path r]
    set header [split [gets $handle] "\t"]
    set rows {}
    while {[gets $handle line] >= 0} {
        set row {}
        foreach key $header value [split $line "\t"] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $handle
    return $rows
}

# the released layout's parasitics at both corners
foreach corner $env(CORNERS) {
    read_spef -corner $corner [file rootname $env(STAGE_IN)].spef
}
report_worst_slack -max
report_worst_slack -min

# the released cells, which stay where they are
set released {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# logic cells, macro keep-outs and the core, which the groups' places follow
set logic {}
set keepouts {}
set halo [ord::microns_to_dbu $env(MACRO_HALO)]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [microns [expr {[$box xMin] - $halo}]] [microns [expr {[$box yMin] - $halo}]] \
                              [microns [expr {[$box xMax] + $halo}]] [microns [expr {[$box yMax] + $halo}]]]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
        lappend logic [list [$inst getName] {*}[centre $inst]]
    }
}
table $reports/spare_logic.tsv {name x y} $logic
table $reports/spare_keepouts.tsv {x0 y0 x1 y1} $keepouts
set core [$block getCoreArea]
set core_box "[microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"

# Clock leaves, with the room that their flops leave. A new sink delays every flop of its leaf, so
# the paths that those flops launch lose setup slack and the paths that they capture lose hold slack.
set leaves {}
set leaf_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops [$iterm getInst]
        }
    }
    if {![llength $flops]} {
        continue
    }
    set setup 1e6
    set hold 1e6
    set slew 0.0
    foreach flop $flops {
        set name [$flop getName]
        set value [get_property [get_pins $name/QN] slack_max]
        if {[string is double -strict $value]} {
            set setup [expr {min($setup, $value)}]
        }
        foreach pin {D SI} {
            set value [get_property [get_pins $name/$pin] slack_min]
            if {[string is double -strict $value]} {
                set hold [expr {min($hold, $value)}]
            }
        }
        set slew [expr {max($slew, [get_property [get_pins $name/CLK] slew_max])}]
        lappend leaf_pins [list [$net getName] {*}[centre $flop]]
    }
    lappend leaf_pins [list [$net getName] {*}[centre [[$net getFirstOutput] getInst]]]
    lappend leaves [list [$net getName] [llength $flops] [format %.1f $setup] [format %.1f $hold] [format %.1f $slew]]
}
table $reports/spare_leaves.tsv {net sinks setup_ps hold_ps slew_ps} $leaves
table $reports/spare_leaf_pins.tsv {net x y} $leaf_pins

# scan enable nets, each at the buffer that drives it
set enables {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict incr enables [[[$inst findITerm SE] getNet] getName]
    }
}
set rows {}
dict for {name fanout} $enables {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL"} {
        lappend rows [list $name {*}[centre [$driver getInst]] $fanout]
    }
}
table $reports/spare_scan_enables.tsv {net x y fanout} $rows

# the plan: group centres, with the leaf and the scan enable net of each
puts [exec $env(PYTHON) flow/spare_plan.py groups --cells $reports/spare_logic.tsv --keepouts $reports/spare_keepouts.tsv \
    --core $core_box --leaves $reports/spare_leaves.tsv --leaf-pins $reports/spare_leaf_pins.tsv \
    --scan-enables $reports/spare_scan_enables.tsv --count $env(SPARE_GROUPS) --reach $env(SPARE_REACH) \
    --clock-room $env(SPARE_CLOCK_ROOM) --slew-limit $env(SPARE_CLOCK_SLEW) --slew-room $env(SPARE_SLEW_ROOM) \
    --out $reports/spare_plan.tsv]

remove_fillers
global_route -start_incremental

# the groups, each in two rows at its centre, flops in the first
set spares {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach group [read_table $reports/spare_plan.tsv] {
    set cells [create_spare_group $block [dict get $group group] [$block findNet [dict get $group clock]] \
                   [$block findNet [dict get $group scan_enable]]]
    set x [ord::microns_to_dbu [dict get $group x]]
    set y [ord::microns_to_dbu [dict get $group y]]
    set offset(0) 0
    set offset(1) 0
    dict for {kind inst} $cells {
        set line [expr {[string match dff* $kind] ? 0 : 1}]
        $inst setLocation [expr {$x + $offset($line)}] [expr {$y + $line * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset($line) [[$inst getMaster] getWidth]
        lappend spares $inst
    }
}
puts "spare: [llength $spares] cells in $env(SPARE_GROUPS) groups"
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

# only the new cells move while they are legalized, with a site free on each side so that their
# pins stay reachable among the released wires
proc legalize {released} {
    set held [hold_released $released]
    set_placement_padding -instances [get_cells spare_*] -left 1 -right 1
    detailed_placement
    set_placement_padding -instances [get_cells spare_*] -left 0 -right 0
    free_released $held
    check_placement -verbose
}
legalize $released
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# every logic cell near a group
set rows {}
foreach inst $spares {
    regexp {^spare_g([0-9]+)_} [$inst getName] -> group
    lappend rows [list [$inst getName] $group {*}[centre $inst]]
}
table $reports/spare_cells.tsv {instance group x y} $rows
puts [exec $env(PYTHON) flow/spare_plan.py reach --cells $reports/spare_logic.tsv --spares $reports/spare_cells.tsv \
    --reach $env(SPARE_REACH)]

# the clock branch of a sink: the tap above it, up through the tree's buffers and inverters
set clock_taps [list core_clk]
proc branch_of {net} {
    while {$net ne "NULL" && [$net getName] ni $::clock_taps} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        set net [[lindex $inputs 0] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# scan chains: each spare flop after the nearest flop of a chain
set rows {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend rows [list [$inst getName] {*}[centre $inst]]
    }
}
table $reports/spare_chain_flops.tsv {instance x y} $rows
set rows {}
foreach inst $spares {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend rows [list [$inst getName] {*}[centre $inst] [branch_of [[$inst findITerm CLK] getNet]]]
    }
}
table $reports/spare_flops.tsv {instance x y branch} $rows
puts [exec $env(PYTHON) flow/spare_plan.py chains --chains $env(START_CHAINS) --flops $reports/spare_chain_flops.tsv \
    --spares $reports/spare_flops.tsv --json $out/scan_chains.json --stitch $reports/spare_stitch.tsv \
    --order $out/scan_stitch.tsv]

# Stitch, from the end of each chain back: the spare takes over the shift input of the cell after
# it, hold buffers and all, and drives that cell's shift input on a net of its own. SDFHx1 has only
# QN, so the spare inverts like every other stage.
set stitches [read_table $reports/spare_stitch.tsv]
foreach stitch [lreverse $stitches] {
    set spare [$block findInst [dict get $stitch spare]]
    set next [$block findInst [dict get $stitch next]]
    set pin [expr {[string match DLL* [[$next getMaster] getName]] ? "D" : "SI"}]
    set shift_in [$next findITerm $pin]
    set net [$shift_in getNet]
    [$spare findITerm SI] connect $net
    $shift_in disconnect
    set net [odb::dbNet_create $block "[$spare getName]_scan_q"]
    [$spare findITerm QN] connect $net
    $shift_in connect $net
}
puts "spare: [llength $stitches] spare flops stitched"

# every chain against the tree
source flow/scan_branches.tcl

global_route -end_incremental

# routing, and again on the nets of any marker it leaves: a pin that the router finds no access
# to (DRT-1231) can stop it on nets that the edit never touched, until their wires are taken up
proc route {reports} {
    detailed_route -output_drc $reports/spare_drc.rpt -top_routing_layer $::env(ROUTING_LAYER_TOP) -verbose 1
    for {set round 1} {[detailed_route_num_drvs] > 0 && $round <= 2} {incr round} {
        set handle [open $reports/spare_drc.rpt r]
        set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $handle]]]
        close $handle
        foreach name $nets {
            set net [$::block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "round $round: wires of [llength $nets] nets at the markers taken up"
        detailed_route -output_drc $reports/spare_drc.rpt -top_routing_layer $::env(ROUTING_LAYER_TOP) -verbose 1
    }
    return [detailed_route_num_drvs]
}
set violations [route $reports]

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
    puts "spare: [llength $sized] released cells sized, $reverted of them back to their released size"
}

# Timing on the extracted wires, repaired where it falls short of the margins, in rounds that each
# end with the router. Repair buffers and resizes the new cells first, with every released cell
# locked, and then lets released cells take another size in their places only, a few at a time.
# The constraints are read again first, because the port budgets count from the register nearest
# the mean clock arrival, and the new sinks can move that choice to another register (0.8 ps later
# at SS in a trial, which the sign-off saw and the repair did not). Hold repair pads only the ends
# under its margin, since by default it also pads released ends that meet it (35 buffers on
# released paths in a trial).
set spef [file rootname $env(STAGE_OUT)]_routed.spef
set before [llength [$block getInsts]]
for {set round 1} {$round <= $env(SPARE_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $spef
    read_sdc $env(SDC_LAYOUT)
    foreach corner $env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts "spare round $round: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    if {$setup >= $env(SPARE_SETUP_MARGIN) && $hold >= $env(SPARE_HOLD_MARGIN)} {
        break
    }
    global_route -start_incremental
    set held [hold_released $released]
    repair_design
    if {[info procs hook_setup_repair_few_cells] ne ""} {
        hook_setup_repair_few_cells $env(SPARE_SETUP_MARGIN) -skip_buffer_removal
    } else {
        repair_timing -setup -setup_margin $env(SPARE_SETUP_MARGIN) -skip_buffer_removal
    }
    free_released $held
    if {[info procs hook_setup_repair_in_place] ne ""} {
        hook_setup_repair_in_place $env(SPARE_SETUP_MARGIN)
    } else {
        repair_timing -setup -setup_margin $env(SPARE_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal -skip_buffering
    }
    keep_released_places $released
    set held [hold_released $released]
    if {[info procs hook_hold_repair_missed] ne ""} {
        hook_hold_repair_missed $env(SPARE_HOLD_MARGIN)
    } else {
        repair_timing -hold -hold_margin $env(SPARE_HOLD_MARGIN)
    }
    free_released $held
    legalize $released
    global_route -end_incremental
    set violations [route $reports]
    puts "spare round $round: router violations $violations"
}
set repairs [expr {[llength [$block getInsts]] - $before}]
puts "spare: $repairs cells from the repair"

# filler, supplies, the database, DEF and netlist, then the parasitics
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
write_verilog -remove_cells $env(FILL_CELLS) [file rootname $env(STAGE_OUT)].v

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $env(STAGE_OUT)].spef
read_sdc $env(SDC_LAYOUT)
foreach corner $env(CORNERS) {
    read_spef -corner $corner [file rootname $env(STAGE_OUT)].spef
}
source flow/report.tcl

# the stage's own figures: cells and area added, the leaves used and their slew
set added 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    if {![dict exists $released [$inst getName]]} {
        incr added
        set area [expr {$area + $cell_area}]
    } else {
        set was [[ord::get_db] findMaster [lindex [dict get $released [$inst getName]] 0]]
        set area [expr {$area + $cell_area - [$was getWidth] * [$was getHeight] / double([$block getDbUnitsPerMicron])**2}]
    }
}
set removed [llength [lmap name [dict keys $released] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
set handle [open $reports/${stage}_summary.txt a]
puts $handle "router_violations $violations"
puts $handle "repair_cells $repairs"
puts $handle "cells_added $added"
puts $handle "cells_removed $removed"
puts $handle "area_added_um2 [format %.2f $area]"
foreach group [read_table $reports/spare_plan.tsv] {
    set net [dict get $group clock]
    set slew 0.0
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    puts $handle "leaf $net group [dict get $group group] slew_ps_before [dict get $group slew_ps] slew_ps_after [format %.1f $slew]"
}
close $handle
