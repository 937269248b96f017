# the mode files set mode, and timing_view for the timing views, which leave drivers and derates
# to the core; not view as in the bank, because the clock script sets a variable of that name
if {![info exists timing_view]} {
    set timing_view 0
}

# core_clk
if {$mode in {shift capture}} {
    set core_period 10000.0
} else {
    set core_period 909.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# tck
set tck_period 20000.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# on-chip variation
if {!$timing_view} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # the ray table and line buffer macros have one typical view for every corner, so their own
    # delays take 10%, while the banks' views are made for each corner and take the 5% above
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
}

# test controls
switch $mode {
    func {
        # no test mode, so the reset comes from the synchronizer
        set_case_analysis 0 [get_ports scan_mode]
        # every flop takes its functional input
        set_case_analysis 0 [get_ports scan_en]
        # the TAP is held in reset outside the tap mode, which times its paths and crossings
        set_case_analysis 0 [get_ports trst_n]
        # the MBIST controller is idle (QN high) and the ports own the macros
        set_case_analysis 1 [get_pins {u_mbist.mbist_active$*/QN}]
    }
    mbist {
        # no test mode
        set_case_analysis 0 [get_ports scan_mode]
        # every flop takes its functional input
        set_case_analysis 0 [get_ports scan_en]
        # the TAP in reset, as in the functional mode
        set_case_analysis 0 [get_ports trst_n]
        # the engines own the macros (QN low is a run)
        set_case_analysis 0 [get_pins {u_mbist.mbist_active$*/QN}]
    }
    tap {
        # no test mode
        set_case_analysis 0 [get_ports scan_mode]
        # every flop takes its functional input
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # test mode, with the reset from its pin
        set_case_analysis 1 [get_ports scan_mode]
        # every flop takes its scan input
        set_case_analysis 1 [get_ports scan_en]
        # the TAP is off the chains and held in reset
        set_case_analysis 0 [get_ports trst_n]
    }
    capture {
        # test mode, with the reset from its pin
        set_case_analysis 1 [get_ports scan_mode]
        # every flop takes its functional input
        set_case_analysis 0 [get_ports scan_en]
        # the TAP is off the chains and held in reset
        set_case_analysis 0 [get_ports trst_n]
    }
    layout {
        # the layout leaves the scan controls free, so that shift paths get their repairs
        # they change only on the 10 ns test clock, 11 core periods, and are timed on its edges
        set_multicycle_path -setup 11 -from [get_ports {scan_en scan_mode}]
        # the same edges for hold
        set_multicycle_path -hold 10 -from [get_ports {scan_en scan_mode}]
    }
}

# tck and core_clk
# the two clocks are asynchronous in every mode
# the MBIST request enters the core through a synchronizer and the status returns held through
# synchronizers, so each crossing is bounded by one core period, from clock source to clock
# source, and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# no hold check from tck to core_clk, as above
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# the same bound from core_clk to tck
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# no hold check from core_clk to tck
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# outside loads and drivers
set_load 4.0 [all_outputs]
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk tck}]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode in {shift capture}} {
    set test_delay [expr {0.40 * $core_period}]
    set traversal_delay $test_delay
    set shader_delay $test_delay
    set axi_delay $test_delay
} else {
    set traversal_delay 365.0
    set shader_delay 410.0
    set axi_delay 500.0
}

# traversal port, where the neighbour abuts
set traversal_inputs [get_ports {trv_req_valid trv_req_op* trv_req_handle* trv_req_word* trv_req_data* trv_rsp_ready}]
set traversal_outputs [get_ports {trv_req_ready trv_rsp_valid trv_rsp_op* trv_rsp_status* trv_rsp_handle* trv_rsp_data*}]
set_input_delay {*}$outside -max $traversal_delay $traversal_inputs
set_input_delay {*}$outside -min 0.0 $traversal_inputs
set_output_delay {*}$outside -max $traversal_delay $traversal_outputs
set_output_delay {*}$outside -min 0.0 $traversal_outputs

# shader port
set shader_inputs [get_ports {shd_req_valid shd_req_op* shd_req_handle* shd_req_word* shd_req_data* shd_rsp_ready}]
set shader_outputs [get_ports {shd_req_ready shd_rsp_valid shd_rsp_op* shd_rsp_status* shd_rsp_handle* shd_rsp_data*}]
set_input_delay {*}$outside -max $shader_delay $shader_inputs
set_input_delay {*}$outside -min 0.0 $shader_inputs
set_output_delay {*}$outside -max $shader_delay $shader_outputs
set_output_delay {*}$outside -min 0.0 $shader_outputs

# AXI4 master to L2, across the core
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp* axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_awvalid axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awlock axi_awcache* axi_awprot* axi_awqos* axi_awregion*
    axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready
    axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arlock axi_arcache* axi_arprot* axi_arqos* axi_arregion* axi_rready}]
set_input_delay {*}$outside -max $axi_delay $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max $axi_delay $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# scan, at 40% of the core_clk period
set scan_delay [expr {0.40 * $core_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# TAP, at 40% of the tck period from the tck pin, with tdo leaving on the falling edge
set tap_delay [expr {0.40 * $tck_period}]
set_input_delay -clock tck -max $tap_delay [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max $tap_delay [get_ports {tdo tdo_en}]
set_output_delay -clock tck -min 0.0 [get_ports {tdo tdo_en}]

# asynchronous inputs and the quiesce handshake
# quiesce_req enters through a synchronizer and quiesce_ack is sampled through the reset
# controller's own, so both are bounded by one core period and have no port budget
# the input gets a clock edge at zero only for the bound to count from
set_input_delay 0.0 -clock core_clk [get_ports quiesce_req]
set_max_delay $core_period -ignore_clock_latency -from [get_ports quiesce_req]
# quiesce_req has no hold check, as above
set_false_path -hold -from [get_ports quiesce_req]
# quiesce_ack leaves a register for another clock domain
set_max_delay $core_period -ignore_clock_latency -to [get_ports quiesce_ack]
# quiesce_ack has no hold check, as above
set_false_path -hold -to [get_ports quiesce_ack]

# trst_n clears the TAP whenever it comes, and its release is bounded by one tck period
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
# trst_n has no hold check, as above
set_false_path -hold -from [get_ports trst_n]

if {$mode eq "layout"} {
    # the layout times core_rst_n as data of core_clk, arriving with the mean clock edge, because
    # synthesis keeps the glitch-free shape of logic behind an asynchronous input, and a
    # glitch-free bypass multiplexer leaves a path from the pin that scan_mode does not close;
    # hold repair then also covers the synchronizer's removal check and the test modes' bypass
    # to every register
    set_input_delay {*}$outside -max 0.0 [get_ports core_rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
} elseif {$mode in {shift capture}} {
    # in test mode the reset passes the synchronizer to every register, as data of the test clock
    set_input_delay {*}$outside -max $test_delay [get_ports core_rst_n]
    set_input_delay {*}$outside -min 0.0 [get_ports core_rst_n]
} else {
    # core_rst_n is asserted asynchronously and released through the synchronizer, so it is
    # bounded by one core period to the synchronizer and has no hold check
    set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
    # core_rst_n has no hold check, as above
    set_false_path -hold -from [get_ports core_rst_n]
}
