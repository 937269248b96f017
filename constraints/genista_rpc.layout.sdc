set mode layout
source constraints/genista_rpc.sdc

# the repair behind the tree sees the request, AXI and scan inputs PORT_LATE ps late, because flat
# timing counts their budgets from the banks' mean clock arrival, which comes about 13 ps after the
# top's; a scan input that feeds a bank's first flop missed flat setup by 16.3 ps without it
if {[info exists ::clock_tree_built] && [info exists ::env(PORT_LATE)]} {
    foreach {ports delay} [list $traversal_inputs $traversal_delay $shader_inputs $shader_delay $axi_inputs $axi_delay \
                       $scan_inputs $scan_delay] {
        set_input_delay {*}$outside -max [expr {$delay + $::env(PORT_LATE)}] $ports
    }
}
