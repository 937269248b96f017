foreach lib [concat $env(LIB_FILES) $env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $env(STAGE_IN)
set block [ord::get_db_block]

# taps and other cells without a timing view carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $env(NETLIST)

# copy for the check, without the outputs that the reference leaves out
# Only the ports go; the nets behind them and the flops that drive them stay in the netlist.
set removed 0
foreach term [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$term getName] {} port
    if {$port in $env(LEFT_OUT_PORTS)} {
        odb::dbBTerm_destroy $term
        incr removed
    }
}
if {$removed == 0 && [llength $env(LEFT_OUT_PORTS)] > 0} {
    error "none of the ports $env(LEFT_OUT_PORTS) is in the design"
}
puts "ports left out of the checked copy: $removed"
write_verilog -remove_cells $physical_only $env(CHECKED_NETLIST)
