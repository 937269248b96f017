# the mode files set mode, and view for the timing views, which leave drivers and derates to the top
if {![info exists view]} {
    set view 0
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

# on-chip variation
if {!$view} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # the macros' Liberty is one typical view for every corner, so their own delays take 10%
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# test controls
# the bank has no clock gates and no reset of its own, so scan_mode reaches nothing in it
switch $mode {
    func {
        # every flop takes its functional input
        set_case_analysis 0 [get_ports scan_en]
        # the MBIST collar owns the macros while its start flag or its engine runs, so in the
        # functional mode all three are low (QN high) and the ports own the macros
        set_case_analysis 1 [get_pins {u_mbist.start$*/QN u_mbist.u_engine.running$*/QN u_mbist.u_engine.finishing$*/QN}]
    }
    mbist {
        # every flop takes its functional input, and the collar's select stays free so that its
        # own paths and the macro inputs from both sides are timed at speed
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # every flop takes its scan input
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # every flop takes its functional input
        set_case_analysis 0 [get_ports scan_en]
    }
    layout {
        # the layout leaves scan_en free, so that shift paths get their repairs
        # it changes only on the 10 ns test clock, 11 core periods, and is timed on its edges
        set_multicycle_path -setup 11 -from [get_ports scan_en]
        # the same edges for hold
        set_multicycle_path -hold 10 -from [get_ports scan_en]
    }
}

# outside loads and drivers, as at the top's ports
set_load 4.0 [all_outputs]
if {!$view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
}

# port budgets
# every functional input is registered at the pins and every output leaves a register, so the
# bank keeps 30% of the period on each side and the top's crossbars get the other 70%
# the reset and the scan ports reach registers all over the bank, and at the top they run to and
# from the southwest corner, so the two sides share their period equally
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outside_delay [expr {0.70 * $core_period}]
set test_delay [expr {0.50 * $core_period}]

# requests from the ports
set request_inputs [get_ports {trv_req_valid trv_req_op* trv_req_slot* trv_req_word* trv_req_data* shd_req_valid shd_req_op* shd_req_slot* shd_req_word* shd_req_data*}]
set_input_delay {*}$outside -max $outside_delay $request_inputs
set_input_delay {*}$outside -min 0.0 $request_inputs

# responses and credits to the ports
set response_outputs [get_ports {trv_req_credit trv_rsp_* shd_req_credit shd_rsp_*}]
set_output_delay {*}$outside -max $outside_delay $response_outputs
set_output_delay {*}$outside -min 0.0 $response_outputs

# allocation and pins, to and from the activation unit
set control_inputs [get_ports {alloc_claim alloc_ray* alloc_refill alloc_wait pin_req_*}]
set_input_delay {*}$outside -max $outside_delay $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set control_outputs [get_ports {alloc_valid alloc_slot* pin_rsp_*}]
set_output_delay {*}$outside -max $outside_delay $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# spill and refill, to and from the spill engine
set line_inputs [get_ports {spill_ready refill_valid refill_slot* refill_data* refill_last}]
set_input_delay {*}$outside -max $outside_delay $line_inputs
set_input_delay {*}$outside -min 0.0 $line_inputs
set line_outputs [get_ports {spill_valid spill_ray* spill_beat spill_data* spill_last refill_ready refill_done refill_done_slot*}]
set_output_delay {*}$outside -max $outside_delay $line_outputs
set_output_delay {*}$outside -min 0.0 $line_outputs

# configuration and sweep status
set config_inputs [get_ports {cfg_low_water* cfg_spill_enable cfg_quiesce}]
set_input_delay {*}$outside -max $outside_delay $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set sweep_outputs [get_ports {sweep_busy sweep_exhausted}]
set_output_delay {*}$outside -max $outside_delay $sweep_outputs
set_output_delay {*}$outside -min 0.0 $sweep_outputs

# MBIST
set_input_delay {*}$outside -max $outside_delay [get_ports mbist_start]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
set_output_delay {*}$outside -max $outside_delay [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {mbist_done mbist_fail*}]

# reset and scan
set test_inputs [get_ports {core_rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max $test_delay $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
