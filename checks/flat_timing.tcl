source checks/flat_load.tcl

# the mode's own constraints
# the budgets in the SDC count from the tree's mean arrival once the tree is marked built
set ::clock_tree_built 1
set mode $env(CHECK_MODE)
source $env(CHECK_SDC)
set_propagated_clock [all_clocks]

foreach {side name} {max setup min hold} {
    puts "FIGURE ${name}_wns [sta::worst_slack -$side]"
    puts "FIGURE ${name}_tns [sta::total_negative_slack -$side]"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
