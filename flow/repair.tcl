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
repair_design

# setup at the slow corner with ideal clocks, while hold waits for the clock tree
repair_timing -setup

# legal places for the new cells and the lockup latches
detailed_placement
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
