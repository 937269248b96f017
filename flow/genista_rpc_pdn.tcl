source flow/open.tcl

# supplies, banks included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the spine's rails and straps as in the bank, then M7 to M9 over the whole die
# M8 and M9 carry only supplies, and the bumps feed the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# the M5 straps end on the last M6 strap under the north banks, so that strap keeps 0.44 um from
# their edge, where the wires into the banks' M5 pins turn
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.23
# the M7 straps feed the banks' M6 straps at every crossing, so they stand at half the pitch of
# M6, and M8 and M9, which carry nothing else, take most of a pitch twice M7's
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 vias at the kit's spacing, since the default arrays stand too close
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 vias at the kit's spacing, as for V6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the banks' supply pins are their M6 straps, which the M7 straps cross
set halo $env(MACRO_HALO)
define_pdn_grid -name banks -voltage_domains CORE -macro -cells rpc_bank -halo {0 0 0 0}
# V6 vias at the kit's spacing, as above
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

# the M4 supply bars of the ray table and line buffer, taken by the M5 straps over them
define_pdn_grid -name spine_macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid spine_macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(STAGE_OUT)
