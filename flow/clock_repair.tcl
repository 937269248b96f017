# behind a level's tree: the macros' clock pins, the constraints again, timing repair and legal
# places; the level's script leaves block, macro_clocks, leaf_registers and clock_taps

# macro clock pins
# each macro's clock pin gets a copy of the nearest leaf buffer of the register tree, fed from the
# same net, so that the macro is clocked with the registers around it
set leaves {}
foreach inst $leaf_registers {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set leaves [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
}
foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set distance 1e12
    dict for {name leaf} $leaves {
        lassign [$leaf getLocation] x y
        set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$length < $distance} {
            set distance $length
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the register tree for [[$iterm getInst] getName]"
    }
    # the database escapes the brackets of an instance name, and a backslash in a net name breaks
    # the parasitics' name map, so both go
    set name [string map {\\ "" . _ / _ [ _ ] _} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
    set copy [odb::dbInst_create $block [$nearest getMaster] clock_buffer_$name]
    $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $copy setPlacementStatus PLACED
    foreach input [$nearest getITerms] {
        if {[$input isInputSignal]} {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        }
    }
    set net [odb::dbNet_create $block clock_$name]
    $net setSigType CLOCK
    foreach output [$copy getITerms] {
        if {[$output isOutputSignal]} {
            $output connect $net
        }
    }
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a copy of [$nearest getName], [format %.1f [ord::dbu_to_microns $distance]] um away"
}
global_connect
detailed_placement

# constraints again, with the port budgets counted from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $env(SDC_LAYOUT)

# scan chains against the tree
source flow/scan_branches.tcl

# timing at both corners, then legal places for the new cells
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
detailed_placement
improve_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source flow/report.tcl
write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
write_verilog [file rootname $env(STAGE_OUT)].v
