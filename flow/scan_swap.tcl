source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en port"
}

# flops that stay off the chains, the synchronizers and the TAP
set excluded $env(SCAN_EXCLUDE)
proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# every other flop becomes the mux-D scan flop of the same Vt, with SE on scan_en
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} $master -> vt]} {
        continue
    }
    set name [$inst getName]
    if {[excluded $name $excluded]} {
        incr kept
        continue
    }

    # the scan flop has two pins more, so it replaces the plain one under the same name
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# flops of other kinds, which have no scan twin, may only stand among the excluded ones
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match SDFH* [$master getName]]} {
        continue
    }
    if {[string match ICG* [$master getName]] || [excluded [$inst getName] $excluded]} {
        continue
    }
    error "[$inst getName] is a [$master getName], which has no scan twin"
}
# supplies of the new flops
global_connect
puts "scan flops: $swapped, left plain: $kept"

write_db $env(STAGE_OUT)
