# spare groups for metal-only changes, created unplaced; each stage that uses this places them

# cell of each spare, by name within its group, at the smallest size that synthesis may use
set spare_kinds {
    dff0 SDFHx1 dff1 SDFHx1
    inv0 INVx1 inv1 INVx1 buf0 BUFx2
    nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
    aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 ao22 AO22x1 xor2 XOR2x1
    tiehi TIEHIx1 tielo TIELOx1
}
set spare_vt R

# group INDEX as spare_gINDEX_KIND: gate inputs on the group's ties in turn, low first, outputs
# open; flops with D low, SE and CLK on the nets given, SI and QN left for the chain stitching
proc create_spare_group {block index clock_net scan_enable_net} {
    set db [ord::get_db]
    set prefix [format "spare_g%02d" $index]
    set cells {}
    dict for {kind cell} $::spare_kinds {
        set master [$db findMaster ${cell}_ASAP7_75t_$::spare_vt]
        if {$master eq "NULL"} {
            error "no master ${cell}_ASAP7_75t_$::spare_vt"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        if {$inst eq "NULL"} {
            error "${prefix}_$kind exists already"
        }
        dict set cells $kind $inst
    }

    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    [[dict get $cells tiehi] findITerm H] connect $high
    [[dict get $cells tielo] findITerm L] connect $low

    set level 0
    dict for {kind inst} $cells {
        if {[string match tie* $kind]} {
            continue
        }
        if {[string match dff* $kind]} {
            [$inst findITerm D] connect $low
            [$inst findITerm SE] connect $scan_enable_net
            [$inst findITerm CLK] connect $clock_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [expr {$level ? $high : $low}]
                set level [expr {!$level}]
            }
        }
        $inst setDoNotTouch 1
    }
    foreach kind {tiehi tielo} {
        [dict get $cells $kind] setDoNotTouch 1
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    return $cells
}
