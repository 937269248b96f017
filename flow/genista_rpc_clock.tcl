source flow/open.tcl

set block [ord::get_db_block]
set stage 8_cts

# the spare flops are free until the tree stands, since moving a dont_touch sink stops the stage
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_*_dff* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set master [[ord::get_db] findMaster $env(CLOCK_TRUNK_CELL)]
set step [ord::microns_to_dbu $env(CLOCK_TRUNK_STEP)]

proc microns {dbu} {
    return [format %.2f [ord::dbu_to_microns $dbu]]
}

# the banks' and the macros' clock pins come off the clock net: the banks hang on branches of
# their own, and the macros on the leaves of the register tree once it is built
set bank_clocks {}
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
    set inst_master [[$iterm getInst] getMaster]
    if {[$inst_master getName] eq "rpc_bank"} {
        lappend bank_clocks $iterm
    } elseif {[$inst_master isBlock]} {
        lappend macro_clocks $iterm
    }
}
foreach iterm [concat $bank_clocks $macro_clocks] {
    $iterm disconnect
}
if {[llength $bank_clocks] != 4} {
    error "expected four bank clock pins, found [llength $bank_clocks]"
}

# the registers move to the tap net of their own tree
set leaf_registers {}
set registers [odb::dbNet_create $block clock_registers]
$registers setSigType CLOCK
foreach iterm [$clock_net getITerms] {
    lappend leaf_registers [$iterm getInst]
    $iterm disconnect
    $iterm connect $registers
}

# spine, centre and the corner pin, all from the floorplan
set rows_bottom 1e12
set rows_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
    set rows_top [expr {max($rows_top, [$box yMax])}]
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {($rows_bottom + $rows_top) / 2}]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# count points evenly along a path of straight runs, the last at its end
proc along {points count} {
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 ne ""} {
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    set placed {}
    for {set index 1} {$index <= $count} {incr index} {
        set left [expr {double($length) * $index / $count}]
        foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
            if {$x1 eq ""} break
            set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $run} {
                set share [expr {$run ? $left / $run : 0}]
                lappend placed [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]
                break
            }
            set left [expr {$left - $run}]
        }
    }
    return $placed
}

proc path_length {points} {
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        if {$x1 ne ""} {
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    return $length
}

# a chain of buffers at the given places, from a net to a new net at its end
set clock_structure {}
proc buffer_chain {block master name from places} {
    set net $from
    set index 0
    foreach {x y} $places {
        incr index
        set buffer [odb::dbInst_create $block $master ${name}_buffer_$index]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend ::clock_structure $buffer $net
    }
    return $net
}

# trunk
# the corner pin's wire runs up over the south-west bank, where no buffer can stand, to the first
# row of the spine, then east along the spine's south edge and up its middle to the centre
set trunk_y [expr {$rows_bottom + 2 * $row_height}]
set path [list $pin_x $trunk_y $centre_x $trunk_y $centre_x $centre_y]
set count [expr {int(ceil(double([path_length $path]) / $step))}]
set trunk [concat [list $pin_x $trunk_y] [along $path $count]]
set centre [buffer_chain $block $master clock_trunk $clock_net $trunk]
puts "trunk: [microns [expr {$trunk_y - $pin_y + [path_length $path]}]] um from the pin to the centre, [expr {[llength $trunk] / 2}] buffers"

# four branches of one length from the centre to the banks' clock pins, up or down the middle of
# the spine and then along its edge, each with a buffer at the centre and one at its end
foreach iterm $bank_clocks {
    lassign [$iterm getAvgXY] found bank_x bank_y
    set edge_y [expr {$bank_y > $centre_y ? $rows_top - $row_height : $rows_bottom}]
    set path [list $centre_x $centre_y $centre_x $edge_y $bank_x $edge_y]
    set length [path_length $path]
    set count [expr {int(ceil(double($length) / $step))}]
    set places [concat [list $centre_x $centre_y] [along $path $count]]
    set name clock_[string map {u_ ""} [[$iterm getInst] getName]]
    $iterm connect [buffer_chain $block $master $name $centre $places]
    puts "$name: [microns $length] um and [microns [expr {abs($bank_y - $edge_y)}]] um into the pin, [expr {[llength $places] / 2}] buffers"
}

# the register tree's root at the centre
set root [buffer_chain $block $master clock_registers_root $centre [list $centre_x $centre_y]]
foreach iterm [$registers getITerms] {
    $iterm disconnect
    $iterm connect $root
}
odb::dbNet_destroy $registers
set registers $root

detailed_placement

# the register tree and the TAP's tree from tck, with their skew bounded
set tck [[$block findBTerm tck] getNet]
clock_tree_synthesis -clk_nets [list [$registers getName] [$tck getName]] -max_skew $env(CLOCK_SKEW)
foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
set clock_taps [list [$registers getName] [$tck getName]]

# balance
# the banks' registers lie behind their clock pins by the clock tree path of the banks' slow
# timing view, taken at its sharpest edge, since a branch's last buffer drives the pin, and the
# top's registers are brought to the same mean arrival at the slow corner by
# buffers ahead of the register tree's root, or, where the top is the later, ahead of each branch
set view [lsearch -inline $env(MACRO_LIBS_SS) *rpc_bank_SS.lib]
set handle [open $view r]
set text [read $handle]
close $handle
foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;[^\}]*cell_rise[^\}]*values\("([-0-9.]+)}]
    if {![regexp $pattern $text -> inside($side)]} {
        error "no $side clock tree path in $view"
    }
}
set bank_inside [expr {($inside(min) + $inside(max)) / 2}]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no arrival of core_clk at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    return [expr {$sum / [llength $pins]}]
}
set bank_pins [lmap iterm $bank_clocks { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
set register_pins [lmap inst $leaf_registers { get_pins [$inst getName]/CLK }]
# a gap under half of the last chain's delay is the closest that whole buffers reach, and another
# chain would only swap the sides, adding a buffer's delay to both trees on every round
set added 0
set step 0.0
set last_gap 0.0
while 1 {
    estimate_parasitics -placement
    set bank_mean [expr {[mean_arrival $bank_pins] + $bank_inside}]
    set top_mean [mean_arrival $register_pins]
    set gap [expr {$bank_mean - $top_mean}]
    if {$added} {
        set step [expr {abs($gap - $last_gap)}]
    }
    set last_gap $gap
    puts "banks' registers [format %.1f $bank_mean] ps, top's [format %.1f $top_mean] ps, gap [format %.1f $gap] ps"
    if {$added && (abs($gap) < $env(CLOCK_BALANCE) || abs($gap) < $step / 2) || $added >= 12} {
        break
    }
    incr added
    if {$gap > 0} {
        set heads [list clock_registers_root]
    } else {
        set heads [lmap iterm $bank_clocks { string cat clock_ [string map {u_ ""} [[$iterm getInst] getName]] }]
    }
    foreach head $heads {
        set input [[$block findInst ${head}_buffer_1] findITerm A]
        set from [$input getNet]
        lassign [[$input getInst] getLocation] x y
        set net [buffer_chain $block $master ${head}_delay_$added $from [list [expr {$x + [$master getWidth] / 2}] $y]]
        $input disconnect
        $input connect $net
    }
    detailed_placement
}

# the trunk and branches keep their cells, places and wide wires through every later step
create_ndr -name clock_trunk -width *2 -spacing *2
foreach {buffer net} $clock_structure {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [$buffer getName]
    $buffer setPlacementStatus FIRM
}

source flow/clock_repair.tcl
