read_db $env(STAGE_IN)
set block [ord::get_db_block]

# cells with master, place and connections, then the ports
set out [open $env(DUMP_OUT) w]
foreach inst [$block getInsts] {
    set location [$inst getLocation]
    puts $out "I [$inst getName] [[$inst getMaster] getName] [lindex $location 0] [lindex $location 1] [$inst getPlacementStatus] [$inst getOrient]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            puts $out "P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType] [$net getSigType]"
        }
    }
}
foreach bterm [$block getBTerms] {
    puts $out "B [$bterm getName] [[$bterm getNet] getName] [$bterm getIoType]"
}
close $out
