source flow/open.tcl

set block [ord::get_db_block]

# macros inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$macro getName] overlaps [$other getName]"
        }
    }
}

# every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are on no net"
}

# every end constrained, but the scan inputs that the chains join after this placement
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock
}
set faults [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$|/SI$|unconstrained endpoints\.$}]
if {[llength $faults]} {
    puts [join $faults "\n"]
    error "the layout constraints leave ends unconstrained or unclocked"
}

# a first placement, timed, on which the chains are then ordered
global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_design_area
write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
write_verilog [file rootname $env(STAGE_OUT)].v
