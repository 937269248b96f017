source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set out [file dirname $env(STAGE_OUT)]

proc microns {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

# scan flops where the first placement put them, with the clock net of each
set table [open $out/scan_flops.tsv w]
puts $table "instance\tx\ty\tclock"
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set clock [[$inst findITerm CLK] getNet]
    puts $table "[$inst getName]\t[microns [expr {([$box xMin] + [$box xMax]) / 2}]]\t[microns [expr {([$box yMin] + [$box yMax]) / 2}]]\t[$clock getName]"
}
close $table

# scan ports
set table [open $out/scan_ports.tsv w]
puts $table "name\tx\ty"
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]] && ![string match scan_out* [$term getName]]} {
        continue
    }
    set box [$term getBBox]
    puts $table "[$term getName]\t[microns [expr {([$box xMin] + [$box xMax]) / 2}]]\t[microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
}
close $table

# order by placement
puts [exec $env(PYTHON) flow/scan_chains.py --design $env(DESIGN) --chains $env(SCAN_CHAINS) \
    --flops $out/scan_flops.tsv --ports $out/scan_ports.tsv \
    --json $out/scan_chains.json --stitch $out/scan_stitch.tsv]

# the net that a pin drives, made if the pin drives nothing yet
proc driven_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# stitch
# SDFHx1 has only QN, so every stage inverts, and the chain file says so for the test patterns
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set ends {}
set table [open $out/scan_stitch.tsv r]
while {[gets $table line] >= 0} {
    set words [split $line "\t"]
    switch [lindex $words 0] {
        chain {
            lassign [lrange $words 1 3] index scan_in scan_out
            set term [$block findBTerm $scan_in]
            set previous [$term getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block $scan_in]
                $term connect $previous
            }
            set last_flop ""
        }
        lockup {
            # DLLx1 is open while its clock is low, so it holds the bit of the flop before it
            # for half a period and the next branch may be clocked late without a hold miss
            lassign [lrange $words 1 2] name clock
            set source [$block findInst $last_flop]
            set latch [odb::dbInst_create $block $lockup_master $name]
            $latch setLocation {*}[$source getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [$block findNet $clock]
            set previous [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous
        }
        flop {
            set flop [$block findInst [lindex $words 1]]
            [$flop findITerm SI] connect $previous
            set previous [driven_net $block [$flop findITerm QN] "[$flop getName]_scan_q"]
            set last_flop [$flop getName]
            dict set ends $scan_out $last_flop
        }
    }
}
close $table

# chain ends, where the RTL ties each scan output low and the last flop of its chain takes it over
dict for {scan_out flop_name} $ends {
    set term [$block findBTerm $scan_out]
    set tie_net [$term getNet]
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {![string match TIELO* [[$inst getMaster] getName]]} {
                error "$scan_out is driven by [$inst getName], not by a tie cell"
            }
            odb::dbInst_destroy $inst
        }
        $term disconnect
        odb::dbNet_destroy $tie_net
    }
    $term connect [[[$block findInst $flop_name] findITerm QN] getNet]
}

# supplies of the lockup latches
global_connect

write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
