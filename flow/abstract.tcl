source flow/open.tcl

set out $env(ABSTRACT_DIR)
if {[info exists env(PARASITICS)]} {
    read_spef $env(PARASITICS)
}

# only the routing layers of the level are closed, so the parent can cross it above them
if {$env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/$env(DESIGN).lef
} else {
    write_timing_model -library_name $env(DESIGN)_$env(VIEW) -cell_name $env(DESIGN) \
        $out/$env(DESIGN)_$env(VIEW).lib
}
