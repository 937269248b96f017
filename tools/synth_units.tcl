# the level, as make passes it through the environment
set top $env(DESIGN)
set out $env(STAGE_DIR)
set_thread_count $env(THREADS)

# libraries, slow corner, every Vt
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
source $env(PLATFORM_DIR)/setRC.tcl

# cells that synthesis must not choose
# every flop is a DFFHQNx1, so that the scan swap finds a pin-compatible SDFHx1, and scan flops,
# lockup latches and clock gates come only from the layout scripts or the RTL's wrappers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* SDF* DHL* DLL*}
if {$top ne "genista_rpc"} {
    # only the reset synchronizer and the TAP at the top have asynchronous resets
    set_dont_use {DFFASRHQNx1_*}
}

# every module kept, with logic optimised across its borders and its cells grouped back into it,
# so that each unit's count is near its share of the flat netlist
set_keep_hierarchy -all -across

# sources, where at the top the bank's timing view stands for its RTL
read_rtl -top $top -ignore_assertions {*}$env(RTL_FILES)

# registers keep their names and their values, for the equivalence checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -per_port

read_sdc -read_dir /opt/signoff -read_dir [file dirname $env(SDC_FILE)] $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT)
report_results
report_cell_usage > $out/synth_units.txt
