source flow/open.tcl

set block [ord::get_db_block]
set width $env(CORE_WIDTH)
set height $env(CORE_HEIGHT)
set margin $env(CORE_MARGIN)
set halo $env(MACRO_HALO)

# outline
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
# word k of every slot lives in macro k, and the four stand against the north edge, away from
# the pins, as two pairs (MY and R0, then MY and R0) whose pin edges face a logic column each
# the backs of the two inner macros touch, and the outer backs face the die edge
set macros [lsort -dictionary [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getName
}]]
if {[llength $macros] != 4} {
    error "expected four word macros, found [llength $macros]: $macros"
}
set master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set column [expr {($width - 4 * $macro_width) / 2}]
# snapped down to the macro's pin pitch on M4, so that place_macro keeps it inside the core
set pitch 0.048
set macro_y [expr {floor(($margin + $height - $macro_height) / $pitch) * $pitch}]
set macro_x [list \
    $margin \
    [expr {$margin + $macro_width + $column}] \
    [expr {$margin + 2 * $macro_width + $column}] \
    [expr {$margin + 3 * $macro_width + 2 * $column}]]
foreach name $macros x $macro_x orientation {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# pins
# every pin lies on the south edge, which faces the spine, in the order of the units that they
# serve there, from test and configuration in the west, toward the TAP and MBIST controller, to
# the traversal port, the allocation and pin requests, the line buses around the clock in the
# middle, the shader port and the sweep status
proc ports_like {block patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach term [$block getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend names [$term getName]
            }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}
set west [ports_like $block {scan_en scan_mode scan_in* scan_out* mbist_* core_rst_n cfg_*
    trv_req_valid trv_req_op* trv_req_slot* trv_req_word* trv_req_data* trv_req_credit
    trv_rsp_valid trv_rsp_status* trv_rsp_freed trv_rsp_slot* trv_rsp_ray* trv_rsp_data*
    alloc_* pin_*}]
set line_inputs [ports_like $block {refill_valid refill_slot* refill_last refill_data*}]
set line_outputs [ports_like $block {refill_ready refill_done refill_done_slot* spill_valid spill_ready spill_ray* spill_beat spill_last spill_data*}]
set east [ports_like $block {
    shd_req_valid shd_req_op* shd_req_slot* shd_req_word* shd_req_data* shd_req_credit
    shd_rsp_valid shd_rsp_status* shd_rsp_freed shd_rsp_slot* shd_rsp_ray* shd_rsp_data*
    sweep_*}]

# the clock in the middle, the refill bus to its west, and the spill bus and refill status to its east
set order [concat $west $line_inputs [list core_clk] $line_outputs $east]
set placed [llength $order]
set left_out [lmap term [$block getBTerms] {
    if {[$term getName] in $order} continue
    $term getName
}]
if {[llength $left_out] || [llength [lsort -unique $order]] != $placed} {
    error "the pin plan leaves out [llength $left_out] ports ($left_out) or names one twice"
}
set middle [lsearch $order core_clk]
set edge_x0 [expr {$margin + 1.0}]
set edge_x1 [expr {$margin + $width - 1.0}]
set center_x [expr {$margin + $width / 2}]
set step [expr {min(($center_x - $edge_x0) / $middle, ($edge_x1 - $center_x) / ($placed - 1 - $middle))}]
set layers $env(PIN_LAYERS)
set index 0
foreach name $order {
    set x [expr {$center_x + ($index - $middle) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$name eq "core_clk"} {
        set layer [lindex $layers end]
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

report_design_area
write_db $env(STAGE_OUT)
