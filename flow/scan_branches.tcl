# every chain passes from one clock branch to another only through a lockup latch clocked by the
# branch before it; a branch is the tree below one tap, a net that the tree was built from

# the chains in shift order, as the stitching wrote them
set chains {}
set handle [open [file dirname $env(STAGE_OUT)]/scan_stitch.tsv r]
while {[gets $handle line] >= 0} {
    set words [split $line "\t"]
    switch [lindex $words 0] {
        chain {
            lappend chains [lindex $words 1] {}
        }
        lockup - flop {
            lset chains end [concat [lindex $chains end] [list [lrange $words 0 1]]]
        }
    }
}
close $handle

# the tap above a clock pin, up through the tree's buffers and inverters
proc tap_of {block name taps} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan cell $name is not in the design"
    }
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getName] ni $taps} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

set crossings 0
set faults {}
foreach {index cells} $chains {
    set previous ""
    set latched ""
    foreach cell $cells {
        lassign $cell kind name
        set tap [tap_of $block $name $clock_taps]
        if {$tap eq ""} {
            lappend faults "$name hangs under no tap of the tree"
            continue
        }
        if {$kind eq "lockup"} {
            if {$tap ne $previous} {
                lappend faults "lockup $name is clocked from $tap, not from $previous before it"
            }
            set latched $tap
            continue
        }
        if {$previous ne "" && $tap ne $previous} {
            incr crossings
            if {$latched ne $previous} {
                lappend faults "chain $index passes from $previous to $tap at $name without a lockup latch"
            }
        }
        set previous $tap
        set latched ""
    }
}
puts "scan chains: [expr {[llength $chains] / 2}], branch crossings $crossings, taps $clock_taps"
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] "\n"]
    error "[llength $faults] chain faults against the clock tree"
}
