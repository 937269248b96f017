# libraries, design and one mode's constraints
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $env(STAGE_IN)
read_sdc $env(SDC_MODE)
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {[string trim $setup] ne ""} {
    puts $setup
    error "[file tail $env(SDC_MODE)] leaves ends unconstrained or unclocked"
}
