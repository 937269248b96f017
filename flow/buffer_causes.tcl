source flow/open.tcl

set block [ord::get_db_block]
set out $env(CAUSES_OUT)
file mkdir [file dirname $out]

proc microns {dbu} {
    return [format %.1f [ord::dbu_to_microns $dbu]]
}

# blocks and the spine's macros, by kind
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set kind [expr {[[$inst getMaster] getName] eq "rpc_bank" ? "bank" : "macro"}]
        lappend blocks [list $kind [$inst getBBox]]
    }
}

proc overlaps {box other} {
    return [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
}

# the routes as the stage makes them, and what each net meets
foreach {layer share} $env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
global_route
estimate_parasitics -global_routing

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

proc describe {net} {
    global blocks
    set into {}
    set loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
        if {[$iterm isInputSignal]} {
            incr loads
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend into [expr {[[[$iterm getInst] getMaster] getName] eq "rpc_bank" ? "bank" : "macro"}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    set span 0
    if {[llength $xs]} {
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set over {}
    foreach guide [$net getGuides] {
        foreach item $blocks {
            lassign $item kind box
            if {[overlaps [$guide getBox] $box] && $kind ni $over} {
                lappend over $kind
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver_name [[lindex [$net getBTerms] 0] getName]
        set driver_cell port
    } else {
        set driver_name [[$driver getInst] getName]
        set driver_cell [[[$driver getInst] getMaster] getName]
    }
    return [list $driver_name $driver_cell $loads [microns $span] [lsort -unique $into] [lsort $over]]
}

set population {}
set described {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set facts [describe $net]
    dict set described [$net getName] $facts
    lassign $facts driver cell loads span into over
    set key "into=[join [concat $into -] ,] over=[join [concat $over -] ,]"
    dict incr population $key
}

# limits as the routes leave them
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set slew_before [regexp -all -line {^\S+.*\(VIOLATED\)} $limits]

# a trial command ahead of the repair
if {[info exists env(REPAIR_TRIAL)]} {
    eval $env(REPAIR_TRIAL)
}

# the repair, then each new buffer traced back to the net it was put on
with_output_to_variable repair_log {
    repair_design
}
puts $repair_log
set inserted {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend inserted $inst
    }
}
set buffers_on {}
foreach inst $inserted {
    set root ""
    set current $inst
    for {set depth 0} {$depth < 64} {incr depth} {
        set input ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} break
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && ![dict exists $before [[$driver getInst] getName]]} {
            set current [$driver getInst]
            continue
        }
        set root [$input getName]
        break
    }
    dict incr buffers_on $root
}

# by cause
set by_kind {}
set nets_of_kind {}
set lines {}
dict for {name count} $buffers_on {
    if {[dict exists $described $name]} {
        lassign [dict get $described $name] driver cell loads span into over
    } else {
        lassign {? ? 0 0 {} {}} driver cell loads span into over
    }
    set key "into=[join [concat $into -] ,] over=[join [concat $over -] ,]"
    dict incr by_kind $key $count
    dict incr nets_of_kind $key
    lappend lines [list $name $count $driver $cell $loads $span [join [concat $into -] ,] [join [concat $over -] ,]]
}

set handle [open $out w]
puts $handle "inserted_cells [llength $inserted]"
puts $handle "buffered_nets [dict size $buffers_on]"
puts $handle "slew_cap_fanout_violations_before $slew_before"
puts $handle ""
puts $handle "kind\tnets\tnets_buffered\tbuffers"
foreach key [lsort [dict keys $population]] {
    set buffered [expr {[dict exists $nets_of_kind $key] ? [dict get $nets_of_kind $key] : 0}]
    set count [expr {[dict exists $by_kind $key] ? [dict get $by_kind $key] : 0}]
    puts $handle "$key\t[dict get $population $key]\t$buffered\t$count"
}
puts $handle ""
puts $handle "net\tbuffers\tdriver\tdriver_cell\tloads\tspan_um\tinto\tover"
foreach line [lsort -index 1 -integer -decreasing $lines] {
    puts $handle [join $line "\t"]
}
close $handle
puts "wrote $out"
