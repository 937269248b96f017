source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set margin $env(CORE_MARGIN)
set channel $env(CHANNEL)
set spine $env(SPINE_HEIGHT)
set halo $env(MACRO_HALO)

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc on_grid {value step {round ceil}} {
    if {$round eq "ceil"} {
        return [expr {ceil($value / $step - 1e-6) * $step}]
    }
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc instances_of {block master} {
    return [lsort -dictionary [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
}

# outline
# the banks stand in a 2x2 array at the corners of the core, with the plain channel between the
# columns and the spine between the rows, and the outline follows from the bank's abstract
set bank_master [$db findMaster rpc_bank]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set core_width [on_grid [expr {2 * $bank_width + $channel}] 0.054 floor]
set core_height [on_grid [expr {2 * $bank_height + $spine}] 0.27]
set die_x [expr {$core_width + 2 * $margin}]
set die_y [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# banks
# the north row is placed as drawn and the south row mirrored about the horizontal axis, so
# that every bank's pin edge faces the spine
# a bank's pins lie on its own M3 and M5 tracks, so its origin keeps to the common pitch of the
# two (0.144 um) and the pins meet the top's tracks
set pin_pitch 0.144
set west [on_grid $margin $pin_pitch]
set east [on_grid [expr {$margin + $core_width - $bank_width}] $pin_pitch floor]
set north [expr {$margin + $core_height - $bank_height}]
set south $margin
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} x [list $west $east $west $east] y [list $north $north $south $south] \
        orientation {R0 R0 MX MX} {
    if {[$block findInst $name] eq "NULL"} {
        error "no bank $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
set spine_bottom [expr {$south + $bank_height}]
set spine_top $north
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# rows only in the spine, since the banks cover the rest and the channel between them stays plain
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] < $spine_bottom + $halo || [microns [$box yMax]] > $spine_top - $halo} {
        odb::dbRow_destroy $row
    }
}

# line buffer
# the two halves of the line buffer (the low half holds beat 0) face each other across the spill
# engine near the east end of the spine, where the AXI nets and the east banks' shader pins end,
# so that the busiest cuts at the centre run through open rows
set line_buffer [instances_of $block fakeram7_64x256]
set line_buffer [concat [lsearch -all -inline $line_buffer *low*] [lsearch -all -inline $line_buffer *high*]]
if {[llength $line_buffer] != 2} {
    error "expected two line buffer macros, found $line_buffer"
}
set lb_master [$db findMaster fakeram7_64x256]
set lb_width [microns [$lb_master getWidth]]
set lb_height [microns [$lb_master getHeight]]
set column $env(LINE_BUFFER_COLUMN)
set lb_centre $env(LINE_BUFFER_X)
set lb_y [on_grid [expr {$spine_middle - $lb_height / 2}] 0.048]
set lb_west [expr {$lb_centre - $column / 2 - $lb_width}]
set lb_east [expr {$lb_centre + $column / 2}]
foreach name $line_buffer x [list $lb_west $lb_east] orientation {MY R0} {
    place_macro -macro_name $name -location [list $x $lb_y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ray table
# the four ray table macros stand near the west end in two columns that face the activation
# unit's logic between them
set ray_table [instances_of $block fakeregfile_128x64]
if {[llength $ray_table] != 4} {
    error "expected four ray table macros, found $ray_table"
}
set rt_master [$db findMaster fakeregfile_128x64]
set rt_width [microns [$rt_master getWidth]]
set rt_height [microns [$rt_master getHeight]]
set rt_column $env(RAY_TABLE_COLUMN)
set rt_west $env(RAY_TABLE_X)
set rt_x [list $rt_west [expr {$rt_west + $rt_width + $rt_column}]]
set rt_y [list [on_grid [expr {$spine_middle + $halo / 2}] 0.048] [on_grid [expr {$spine_middle - $halo / 2 - $rt_height}] 0.048]]
foreach name $ray_table x [list {*}$rt_x {*}$rt_x] y [list [lindex $rt_y 0] [lindex $rt_y 0] [lindex $rt_y 1] [lindex $rt_y 1]] \
        orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# the spine macros are placed by absolute settings, so they must stay in the spine with their halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rpc_bank"} continue
    set box [$inst getBBox]
    if {[microns [$box xMin]] - $halo < $margin || [microns [$box xMax]] + $halo > $margin + $core_width
            || [microns [$box yMin]] - $halo < $spine_bottom || [microns [$box yMax]] + $halo > $spine_top} {
        error "[$inst getName] and its halo leave the spine"
    }
}

# pins
proc ports_like {block patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach term [$block getBTerms] {
            if {[string match $pattern [$term getName]] && [$term getSigType] eq "SIGNAL"} {
                lappend names [$term getName]
            }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# lays names out along a stretch of one edge, alternating between the layers given
proc spread {names layers from to fixed across} {
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        if {$across eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $along $fixed] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $fixed $along] -force_to_die_boundary
        }
        incr index
    }
}

# the port registers stand at the spine's north edge under their pins, which lie on M7 over the
# north banks, the traversal port over u_bank0 and the shader port over u_bank1
set traversal [ports_like $block {trv_req_* trv_rsp_*}]
set shader [ports_like $block {shd_req_* shd_rsp_*}]
spread $traversal M7 [expr {$west + 4}] [expr {$west + $bank_width - 4}] $die_y x
spread $shader M7 [expr {$east + 4}] [expr {$east + $bank_width - 4}] $die_y x

# AXI at the east end of the spine, on M4 and M6, beside the AXI registers
set axi [ports_like $block {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
spread $axi {M4 M6} [expr {$spine_bottom + 2}] [expr {$spine_top - 2}] $die_x y

# clock, reset, TAP, scan and quiesce at the southwest corner, where the core's clock spine
# arrives, the clock first, and they reach the spine over u_bank2 on M7
set corner [ports_like $block {core_clk core_rst_n tck trst_n tms tdi tdo tdo_en quiesce_req quiesce_ack scan_en scan_mode scan_in* scan_out*}]
spread $corner M7 [expr {$margin + 0.5}] [expr {$margin + 0.5 + 0.256 * [llength $corner]}] 0 x

# every signal port placed
set left_out [lmap term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [llength [$term getBPins]]} continue
    $term getName
}]
if {[llength $left_out]} {
    error "the pin plan leaves out [llength $left_out] ports: [lrange $left_out 0 9]"
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $env(STAGE_OUT)
