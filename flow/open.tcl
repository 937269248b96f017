# libraries, of one corner or, behind the clock tree, of the slow and the fast corner together
if {[info exists env(CORNERS)] && [llength $env(CORNERS)] > 1} {
    define_corners {*}$env(CORNERS)
    foreach corner $env(CORNERS) {
        foreach lib [concat $env(LIB_FILES_$corner) $env(MACRO_LIBS_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $env(LIB_FILES) $env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

if {[file extension $env(STAGE_IN)] eq ".v"} {
    read_lef $env(TECH_LEF)
    foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $env(STAGE_IN)
    link_design $env(DESIGN)
} else {
    read_db $env(STAGE_IN)
}

# once the tree stands, clocks are propagated and the port budgets count from its mean arrival
if {[info exists env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $env(SDC_LAYOUT)
source $env(PLATFORM_DIR)/setRC.tcl

# the platform's weak sizes, and flops or latches that no repair may bring in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL*}

# signal layers of the level, once the floorplan has made tracks
if {[ord::db_has_core_rows]} {
    set_routing_layers -signal M2-$env(ROUTING_LAYER_TOP) -clock M4-$env(ROUTING_LAYER_TOP)
}

# the platform estimates clock wires at 51 ohm/um, but the clock will run on M5 and above
set_wire_rc -clock -layer M5

# the tool's own procedures, which the later steps call where they exist
if {[file exists $env(PNR_HOOKS)]} {
    source $env(PNR_HOOKS)
}

# wire estimates from the extraction rules where the tool can make them so
if {[info procs hook_estimates] ne ""} {
    hook_estimates $env(PLATFORM_DIR)/rcx_patterns.rules
}
