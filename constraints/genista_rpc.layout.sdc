set mode layout
source constraints/genista_rpc.sdc

# the repair behind the tree sees the request and AXI inputs PORT_LATE ps late, because flat timing
# counts their budgets from the banks' mean clock arrival, which comes about 13 ps after the top's;
# the scan inputs, which feed the banks' first chain flops, SCAN_PORT_LATE ps late: with 15 ps, the
# sign-off's top view read scan_in[46] into u_bank1 17.9 ps more kindly than flat timing on the same
# extraction, which left that path +0.06 ps, and the flow's extraction about 10 ps more kindly again
if {[info exists ::clock_tree_built] && [info exists ::env(PORT_LATE)]} {
    set scan_late $::env(PORT_LATE)
    if {[info exists ::env(SCAN_PORT_LATE)]} {
        set scan_late $::env(SCAN_PORT_LATE)
    }
    foreach {ports delay late} [list $traversal_inputs $traversal_delay $::env(PORT_LATE) \
                                    $shader_inputs $shader_delay $::env(PORT_LATE) \
                                    $axi_inputs $axi_delay $::env(PORT_LATE) \
                                    $scan_inputs $scan_delay $scan_late] {
        set_input_delay {*}$outside -max [expr {$delay + $late}] $ports
    }
}
