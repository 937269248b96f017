source flow/open.tcl

set block [ord::get_db_block]
set out $env(FIGURES_OUT)
file mkdir [file dirname $out]

# parasitics: extracted where the stage wrote them, else from its global routes or places
set spef [file rootname $env(STAGE_IN)].spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
    set parasitics global_routing
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# cells by kind, fill and taps apart
set counts {cells 0 buffers 0 inverters 0 fill 0 taps 0 blocks 0}
set standard_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts blocks
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts fill
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
    } else {
        dict incr counts cells
        set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight]}]
        if {[string match BUF* $name] || [string match HB* $name]} {
            dict incr counts buffers
        } elseif {[string match INV* $name]} {
            dict incr counts inverters
        }
    }
}

set figures [list "parasitics $parasitics"]
dict for {kind count} $counts {
    lappend figures "${kind} $count"
}
with_output_to_variable area { report_design_area }
regexp {Design area ([0-9.]+) um\^2} $area -> cell_area
lappend figures "cell_area_um2 $cell_area"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lappend figures "standard_cell_area_um2 [format %.1f [expr {$standard_area / double($dbu * $dbu)}]]"

# slack and power at each corner
foreach corner $env(CORNERS) {
    lappend figures "setup_worst_$corner [format %.1f [worst_slack -max -corner $corner]]"
    lappend figures "hold_worst_$corner [format %.1f [worst_slack -min -corner $corner]]"
    with_output_to_variable power { report_power -corner $corner -digits 6 }
    if {[regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
        lappend figures "power_mw_$corner [format %.2f [expr {$total * 1e3}]]"
        lappend figures "leakage_mw_$corner [format %.3f [expr {$leakage * 1e3}]]"
    }
}
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend figures "limit_violations [regexp -all {VIOLATED} $limits]"

set handle [open $out w]
puts $handle [join $figures "\n"]
close $handle
puts [join $figures "\n"]
