source flow/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6
# the M6 straps are the block's supply pins, which the top joins from its M7 straps at every
# crossing, so they stand at 2.7 um, the M7 pitch, for twice the crossings of 5.4 um
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.35
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the word macros' supply pins are M4 bars 0.096 um tall across the macro, which the M5 straps
# over them take
# the M5 straps are kept at 0.12 um, where the vias onto the bars are arrays of the kit's single
# cut with M4 pads of one track. At 0.216 um the wide via rule fills the whole crossing with an
# M4 pad as tall as the bar, four times the minimum width, and the macros have no layout to
# merge it with, so every pad failed the rule on even multiples of the M4 width at the top.
set halo $env(MACRO_HALO)
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M4 pad height of every grid via
# a pad narrower than the rule's window whose height is an even multiple of the M4 minimum width
# stands alone in the GDS over a macro and fails there, so the grid is refused here
set m4 [[ord::get_db_tech] findLayer M4]
set track [$m4 getWidth]
foreach via [[ord::get_db_block] getVias] {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $m4} { continue }
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height % $track == 0 && ($height / $track) % 2 == 0} {
            error "grid via [$via getName] has an M4 pad $height nm tall, an even multiple of the M4 width"
        }
    }
}

write_db $env(STAGE_OUT)
