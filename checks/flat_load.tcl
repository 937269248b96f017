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

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
}
puts "FIGURE unannotated $unannotated"
