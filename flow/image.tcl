# the level from its DEF, at the given um per pixel
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(STAGE_IN)

set arguments [list -resolution $env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false}]

# the whole level with a margin, which the viewer needs to be given
set box [[ord::get_db_block] getBBox]
set x0 [ord::dbu_to_microns [$box xMin]]
set y0 [ord::dbu_to_microns [$box yMin]]
set x1 [ord::dbu_to_microns [$box xMax]]
set y1 [ord::dbu_to_microns [$box yMax]]
set margin [expr {0.04 * max($x1 - $x0, $y1 - $y0)}]
set legend 0

# placement density of cells and macros together, for the placed level
if {[info exists env(DENSITY_BIN)] && $env(DENSITY_BIN) ne ""} {
    gui::set_heatmap Placement GridX $env(DENSITY_BIN)
    gui::set_heatmap Placement GridY $env(DENSITY_BIN)
    gui::set_heatmap Placement Alpha 190
    gui::set_heatmap Placement ShowLegend 1
    lappend arguments -display_option {{Heat Maps/Placement Density} true}

    # the legend is drawn over the top right corner, about 110 pixels wide, so the picture is
    # widened to the east to keep it off the layout
    set legend [expr {110 * $env(RESOLUTION)}]
}
if {[gui::enabled]} {
    lappend arguments -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {$legend > 0 || [gui::enabled]} {
    lappend arguments -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin + $legend}] [expr {$y1 + $margin}]]
}

# spare cells in a colour of their own, where the level has any and the viewer draws
if {[gui::enabled]} {
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            gui::highlight_inst [$inst getName] 3
            incr spares
        }
    }
    puts "image: $spares spare cells highlighted"
}

# the viewer only warns when it cannot write the picture
file delete -force $env(IMAGE)
save_image {*}$arguments $env(IMAGE)
if {![file exists $env(IMAGE)]} {
    error "no picture written to $env(IMAGE)"
}
