# figures of a stage behind the clock tree, once its parasitics are in: the stage's name is in stage
set reports [file dirname $env(STAGE_OUT)]/reports
file mkdir $reports

# slack at each corner, area and limits
set figures {}
foreach corner $env(CORNERS) {
    lappend figures "setup_worst_$corner [format %.1f [worst_slack -max -corner $corner]]"
    lappend figures "setup_tns_$corner [format %.1f [total_negative_slack -max -corner $corner]]"
    lappend figures "hold_worst_$corner [format %.1f [worst_slack -min -corner $corner]]"
    lappend figures "hold_tns_$corner [format %.1f [total_negative_slack -min -corner $corner]]"
}
with_output_to_variable area { report_design_area }
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area core_share
lappend figures "cell_area_um2 $cell_area" "core_share_pct $core_share"
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend figures "limit_violations [regexp -all {VIOLATED} $limits]"
puts [join $figures "\n"]

set handle [open $reports/${stage}_summary.txt w]
puts $handle [join $figures "\n"]
puts $handle $limits
close $handle

# clock latency and skew
with_output_to_variable clocks {
    report_clock_latency -include_internal_latency
    report_clock_skew -include_internal_latency
}
set handle [open $reports/${stage}_clocks.txt w]
puts $handle $clocks
close $handle

# the worst paths each way
with_output_to_variable paths {
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1
}
set handle [open $reports/${stage}_paths.txt w]
puts $handle $paths
close $handle
if {[info procs hook_failing_paths] ne ""} {
    hook_failing_paths $reports/${stage}_failing.tsv
}
