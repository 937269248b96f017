source checks/flat_load.tcl

# the budgets in the SDC count from the tree's mean arrival once the tree is marked built
set ::clock_tree_built 1
set mode $env(CHECK_MODE)
source $env(CHECK_SDC)
set_propagated_clock [all_clocks]

# latency of every flop of the clock from its pin, midway between the early and late derates
set clock [get_clocks $env(CHECK_CLOCK)]
set earliest ""
set latest ""
set count 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        puts "FIGURE unclocked [get_full_name $pin]"
        continue
    }
    set latency [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency [get_full_name $pin]]
    }
    incr count
}
puts "FIGURE registers $count"
puts "FIGURE earliest [lindex $earliest 0] [lindex $earliest 1]"
puts "FIGURE latest [lindex $latest 0] [lindex $latest 1]"
report_clock_latency -clock $clock
