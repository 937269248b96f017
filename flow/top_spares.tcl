source flow/open.tcl
source flow/spare_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports [file dirname $env(STAGE_OUT)]/reports
file mkdir $reports

proc microns {dbu} {
    return [format %.2f [expr {$dbu / double([$::block getDefUnits])}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# every standard cell but taps, fill, decap, ties and spares is a logic cell
proc logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
        return 0
    }
    return [expr {![regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]}]
}

# room on the rows: taps and other fixed cells, macros with their keep-out, blockages
set halo [ord::microns_to_dbu $env(MACRO_HALO)]
set obstacles {}
set keep_outs {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        lappend obstacles [lindex $keep_outs end]
    } elseif {[$inst getPlacementStatus] in {FIXED LOCKED FIRM}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# logic cells where the first placement put them, and those of each denser region; cells that
# it left in a macro's keep-out are passed over, since legalization moves them to its edge
proc kept_out {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set logic {}
set regions $env(SPARE_REGIONS)
set region_points [lrepeat [llength $regions] {}]
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} {
        continue
    }
    set point [centre $inst]
    if {[kept_out {*}$point]} {
        continue
    }
    lappend logic {*}$point
    set name [$inst getName]
    for {set index 0} {$index < [llength $regions]} {incr index} {
        foreach pattern [lindex $regions $index] {
            if {[string match $pattern $name]} {
                lset region_points $index [concat [lindex $region_points $index] $point]
                break
            }
        }
    }
}
foreach patterns $regions points $region_points {
    if {![llength $points]} {
        error "no logic cell matches $patterns"
    }
}

set rows {}
set taken {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && [$box yMin] < $y1} {
            lappend spans [list $x0 $x1]
        }
    }
    dict set taken [$row getName] $spans
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
}
set rows_at {}
foreach row $rows {
    dict lappend rows_at [lindex $row 0] $row
}

# a group stands on two rows: half the gates and a flop on the lower row, the rest and the other
# flop on the upper one, so it spans about 4 um
set site_width [[[lindex $rows 0 4] getSite] getWidth]
set gate_kinds {}
set total 0
dict for {kind cell} $spare_kinds {
    if {![string match dff* $kind]} {
        set width [[$db findMaster ${cell}_ASAP7_75t_$spare_vt] getWidth]
        lappend gate_kinds $kind $width
        incr total $width
    }
}
set flop_width [[$db findMaster SDFHx1_ASAP7_75t_$spare_vt] getWidth]
set lower {}
set upper {}
set lower_width 0
foreach {kind width} $gate_kinds {
    if {$lower_width + $width <= $total / 2 + $site_width} {
        lappend lower $kind $width
        incr lower_width $width
    } else {
        lappend upper $kind $width
    }
}
set upper_width [expr {$total - $lower_width}]
# the lower row holds [x - flop, x + lower), the upper one [x, x + upper + flop)
set group_left [expr {-$flop_width}]
set group_right [expr {max($lower_width, $upper_width + $flop_width)}]
set group_middle [expr {($group_left + $group_right) / 2}]

proc free {spans x0 x1} {
    foreach span $spans {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# the free place nearest a site for a group: row pairs and site columns tried by their distance,
# first near the site and then farther, for a site in a macro's keep-out
proc group_place {x y} {
    foreach reach [list [ord::microns_to_dbu 10] [ord::microns_to_dbu 30]] {
        set place [group_place_within $x $y $reach]
        if {[llength $place]} {
            return $place
        }
    }
    error "no room for a spare group within [microns $reach] um of ([microns $x], [microns $y])"
}
proc group_place_within {x y reach} {
    set candidates {}
    set steps [expr {$reach / $::site_width}]
    foreach row $::rows {
        lassign $row bottom top left right lower_row
        if {abs($top - $y) > $reach || ![dict exists $::rows_at $top]} {
            continue
        }
        foreach upper [dict get $::rows_at $top] {
            lassign $upper - - upper_left upper_right upper_row
            set pair_left [expr {max($left, $upper_left)}]
            set pair_right [expr {min($right, $upper_right)}]
            set column [expr {round(($x - $::group_middle - $left) / $::site_width)}]
            for {set step -$steps} {$step <= $steps} {incr step} {
                set origin [expr {$left + ($column + $step) * $::site_width}]
                if {$origin + $::group_left < $pair_left || $origin + $::group_right > $pair_right} {
                    continue
                }
                lappend candidates [list [expr {abs($origin + $::group_middle - $x) + abs($top - $y)}] $lower_row $upper_row $origin]
            }
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance lower_row upper_row origin
        if {[free [dict get $::taken [$lower_row getName]] [expr {$origin + $::group_left}] [expr {$origin + $::lower_width}]]
            && [free [dict get $::taken [$upper_row getName]] $origin [expr {$origin + $::upper_width + $::flop_width}]]} {
            return [list $lower_row $upper_row $origin]
        }
    }
    return {}
}

proc put {inst row x status} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus $status
}

# the scan enable nets: scan_en and every net that its buffers drive, each with a load other than
# a buffer, and the place of its driver
set enables {}
set waiting [list [$block findNet scan_en]]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend waiting [[$inst findITerm Y] getNet]
        } else {
            incr loads
        }
    }
    if {!$loads} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend enables $net {*}[centre [$driver getInst]]
    } else {
        set box [[$block findBTerm scan_en] getBBox]
        lappend enables $net [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}

# one group at a site, its flops on the clock net that the tree is built from and on the nearest
# enable net; the group's centroid is returned
set clock_net [[$block findBTerm core_clk] getNet]
set groups {}
proc add_group {x y} {
    set index [expr {[llength $::groups] / 3}]
    lassign [group_place $x $y] lower_row upper_row origin
    set middle_x [expr {$origin + $::group_middle}]
    set middle_y [[$lower_row getBBox] yMax]

    set nearest ""
    set best 1e12
    foreach {net enable_x enable_y} $::enables {
        set distance [expr {hypot($enable_x - $middle_x, $enable_y - $middle_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    set cells [create_spare_group $::block $index $::clock_net $nearest]

    set x $origin
    foreach {kind width} $::lower {
        put [dict get $cells $kind] $lower_row $x FIRM
        incr x $width
    }
    set x $origin
    foreach {kind width} $::upper {
        put [dict get $cells $kind] $upper_row $x FIRM
        incr x $width
    }
    put [dict get $cells dff0] $lower_row [expr {$origin - $::flop_width}] PLACED
    put [dict get $cells dff1] $upper_row $x PLACED
    dict lappend ::taken [$lower_row getName] [list [expr {$origin - $::flop_width}] [expr {$origin + $::lower_width}]]
    dict lappend ::taken [$upper_row getName] [list $origin [expr {$x + $::flop_width}]]

    set sum_x 0.0
    set sum_y 0.0
    dict for {kind inst} $cells {
        lassign [centre $inst] cell_x cell_y
        set sum_x [expr {$sum_x + $cell_x}]
        set sum_y [expr {$sum_y + $cell_y}]
    }
    set centroid [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}]]
    lappend ::groups $index $cells [list [$nearest getName] {*}$centroid]
    return $centroid
}

# distance from each point to its nearest group, updated for a new group; the farthest is kept
proc nearer {points distances x y} {
    set ::farthest -1
    set ::farthest_distance -1
    set updated {}
    set index 0
    foreach {px py} $points distance $distances {
        set distance [expr {min($distance, hypot($px - $x, $py - $y))}]
        lappend updated $distance
        if {$distance > $::farthest_distance} {
            set ::farthest_distance $distance
            set ::farthest $index
        }
        incr index
    }
    return $updated
}

# groups on a hexagonal lattice of the radius over the logic cells' extent, each moved to the logic
# cell nearest its lattice point, and lattice points that no logic cell is nearest to dropped
set radius [ord::microns_to_dbu $env(SPARE_RADIUS)]
set x_min 1e12
set x_max -1e12
set y_min 1e12
set y_max -1e12
foreach {x y} $logic {
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
}
set pitch [expr {sqrt(3.0) * $radius}]
set row_pitch [expr {1.5 * $radius}]
set lattice_rows [expr {max(1, int(ceil(($y_max - $y_min - $radius) / $row_pitch)) + 1)}]
set columns [expr {max(1, int(ceil(($x_max - $x_min - $pitch) / $pitch)) + 1)}]
set lattice {}
for {set row 0} {$row < $lattice_rows} {incr row} {
    set y [expr {($y_min + $y_max) / 2 + ($row - ($lattice_rows - 1) / 2.0) * $row_pitch}]
    set count [expr {$columns + $row % 2}]
    for {set column 0} {$column < $count} {incr column} {
        lappend lattice [expr {($x_min + $x_max) / 2 + ($column - ($count - 1) / 2.0) * $pitch}] $y
    }
}
set nearest_cell [dict create]
foreach {x y} $logic {
    set best 1e12
    set index 0
    foreach {lattice_x lattice_y} $lattice {
        set distance [expr {hypot($x - $lattice_x, $y - $lattice_y)}]
        if {$distance < $best} {
            set best $distance
            set owner $index
        }
        incr index
    }
    if {![dict exists $nearest_cell $owner] || $best < [lindex [dict get $nearest_cell $owner] 0]} {
        dict set nearest_cell $owner [list $best $x $y]
    }
}
set distances [lrepeat [expr {[llength $logic] / 2}] 1e12]
foreach owner [lsort -integer [dict keys $nearest_cell]] {
    lassign [dict get $nearest_cell $owner] - x y
    set distances [nearer $logic $distances {*}[add_group $x $y]]
}
set on_lattice [expr {[llength $groups] / 3}]

# more groups at the logic cells farthest from a group, until none is beyond the radius
while {$::farthest_distance > $radius} {
    set site [lrange $logic [expr {2 * $::farthest}] [expr {2 * $::farthest + 1}]]
    set distances [nearer $logic $distances {*}[add_group {*}$site]]
}
set spread [expr {[llength $groups] / 3}]

# then a fixed number more in each region, at its cells farthest from a group
foreach points $region_points {
    set distances [lrepeat [expr {[llength $points] / 2}] 1e12]
    foreach {index cells enable} $groups {
        set distances [nearer $points $distances {*}[lrange $enable 1 2]]
    }
    for {set extra 0} {$extra < $env(SPARE_REGION_GROUPS)} {incr extra} {
        set site [lrange $points [expr {2 * $::farthest}] [expr {2 * $::farthest + 1}]]
        set distances [nearer $points $distances {*}[add_group {*}$site]]
    }
}
puts "spare groups: $on_lattice on the lattice, [expr {$spread - $on_lattice}] more for the radius,\
    [expr {[llength $groups] / 3 - $spread}] more in the regions"

# supplies of the spares
global_connect

# figures: groups, cells and area, and the logic cell farthest from the centroid of a group
set area 0
set logic_area 0
set table {}
foreach {index cells enable} $groups {
    lassign $enable net x y
    dict for {kind inst} $cells {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    lappend table [format "spare_g%02d\t%s\t%s\t%s" $index [microns $x] [microns $y] $net]
}
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} {
        continue
    }
    set master [$inst getMaster]
    incr logic_area [expr {[$master getWidth] * [$master getHeight]}]
    lassign [centre $inst] px py
    if {[kept_out $px $py]} {
        continue
    }
    set nearest 1e12
    foreach {index cells enable} $groups {
        lassign $enable - x y
        set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set dbu_area [expr {double([$block getDefUnits]) ** 2}]
set summary [list \
    "groups [expr {[llength $groups] / 3}]" \
    "cells [expr {[llength $groups] / 3 * [dict size $spare_kinds]}]" \
    "area_um2 [format %.2f [expr {$area / $dbu_area}]]" \
    "logic_area_um2 [format %.1f [expr {$logic_area / $dbu_area}]]" \
    "area_share_pct [format %.2f [expr {100.0 * $area / $logic_area}]]" \
    "worst_distance_um [microns $worst] ($worst_cell)"]
puts [join $summary \n]
set handle [open $reports/5_spares.txt w]
puts $handle [join $summary \n]
puts $handle "\ngroup\tx\ty\tscan_enable"
puts $handle [join $table \n]
close $handle
if {$worst > [ord::microns_to_dbu $env(SPARE_REACH)]} {
    error "$worst_cell lies [microns $worst] um from its nearest spare group, beyond $env(SPARE_REACH) um"
}

write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
