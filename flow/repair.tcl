source flow/open.tcl

set block [ord::get_db_block]
set reports [file dirname $env(STAGE_OUT)]/reports
file mkdir $reports

# every end constrained, the scan inputs now too
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock
}
if {[string trim $report] ne ""} {
    puts $report
    error "the layout constraints leave ends unconstrained or unclocked"
}

# buffers at the ports, then limits of slew, load and fanout, which give scan_en its tree
estimate_parasitics -placement
buffer_ports -inputs -outputs

# the ports' buffers stay, because a later timing repair may take one out, and every port that
# switches must meet a buffer; they may still be moved, and the nets on either side repaired
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {core_clk tck}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# spare flops keep their size from here on, as the spare gates do; the clock stage frees them
# while it moves the sinks and builds the tree, which stops on a dont_touch sink
foreach inst [$block getInsts] {
    if {[string match spare_*_dff* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# the pins on these die edges lie over a block, where no buffer can stand, so each of their buffers
# stands at the nearest row straight across from its pin; drawn toward its load, a buffer there
# lengthened the wire over the block until its input slew broke the limit
set edge_buffers {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$term getBPins]] == 0} {
        continue
    }
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set die [$block getDieArea]
    set gaps [dict create south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    if {$edge ni $env(EDGE_BUFFER_SIDES)} {
        continue
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$box yMin]]
        }
    }
    if {$best eq ""} {
        error "no row across from the pin [$term getName]"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setLocation $x [lindex $best 1]
            $inst setPlacementStatus PLACED
            lappend edge_buffers $inst
        }
    }
}
puts "[llength $edge_buffers] port buffers placed across from their pins on: $env(EDGE_BUFFER_SIDES)"
repair_design

# setup at the slow corner with ideal clocks, while hold waits for the clock tree
repair_timing -setup

# legal places for the new cells and the lockup latches
detailed_placement
foreach inst $edge_buffers {
    $inst setPlacementStatus FIRM
}
improve_placement
check_placement -verbose

# supplies of the new cells
global_connect

# timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set handle [open $reports/7_place_summary.txt w]
puts $handle $summary
close $handle
with_output_to_variable paths {
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1
}
set handle [open $reports/7_place_paths.txt w]
puts $handle $paths
close $handle
if {[info procs hook_failing_paths] ne ""} {
    hook_failing_paths $reports/7_place_failing.tsv
}

write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
write_verilog [file rootname $env(STAGE_OUT)].v
