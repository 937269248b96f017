# the ECO level from its final DEF, with the cells that the ECO added highlighted
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(STAGE_IN)
set block [ord::get_db_block]

set handle [open $env(ECO_CELLS) r]
set count 0
foreach line [split [read $handle] \n] {
    if {[regexp {^added (.+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco image: no cell $name"
        }
        gui::highlight_inst [$inst getName] 0
        incr count
    }
}
close $handle
puts "eco image: $count cells highlighted"

# highlights are drawn only by the graphical viewer, which needs the area named
set box [$block getBBox]
gui::fit
save_image -area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
    -resolution $env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $env(IMAGE)
