# libraries of one corner, every level's netlist, and the parasitics of each level
foreach library $env(CHECK_LIBS) {
    read_liberty $library
}
foreach netlist $env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $env(CHECK_TOP)

# the top's parasitics come as "-", and a block's go under its instance
# names hold dots, so a timer that keeps one divider for every file takes each file's own
set divider [expr {[info commands sta::set_path_divider] ne ""}]
foreach {instance spef} $env(CHECK_SPEFS) {
    if {$divider} {
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    }
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}
if {$divider} {
    sta::set_path_divider /
}

# a driver without a net or a load, such as an adder's unused carry output or an unread input, has
# no wire to annotate
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> listed names]} {
    error "no parasitic annotation report"
}
set unannotated 0
set unloaded 0
foreach name [split [string trim $names] "\n"] {
    set pattern [string map {[ \\[ ] \\]} [string trim $name]]
    set pin [get_pins -quiet $pattern]
    if {![llength $pin]} {
        # an input port that nothing reads
        set pin [get_ports -quiet $pattern]
    }
    set loads {}
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
    }
    if {[llength $pin] && ![llength $loads]} {
        incr unloaded
    } else {
        incr unannotated
    }
}
puts "FIGURE unannotated $unannotated"
puts "unannotated drivers without a load, left aside: $unloaded of $listed"
