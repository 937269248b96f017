# run flat.awvalid-1: the axi_awvalid register's paths in a flat timing session, with the same
# loading as the flat-timing check; run in place of its script, func mode at SS only:
#   python3 checks/flat_timing.py ARGUMENTS OF make -n flat-timing --modes func --corners SS \
#     --jobs 1 --script runs/scripts/flat_awvalid.tcl --out OUT
# on the top and on the ECO level (TOP_LEVEL=genista_rpc_eco1); the FIGURE lines other than
# setup_wns are placeholders, so its verdict line is no flat-timing verdict
source checks/flat_load.tcl
set ::clock_tree_built 1
set mode $env(CHECK_MODE)
source $env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "FIGURE setup_wns [sta::worst_slack -max]"
foreach figure {setup_tns hold_wns hold_tns unannotated} {
    puts "FIGURE $figure 0"
}
set register {u_control.u_engine.axi_awvalid$_SDFFE_PP0P_}
report_checks -path_delay max -through [get_pins $register/QN] -fields {cap slew fanout} -digits 1 \
    -group_path_count 3 -endpoint_path_count 3
report_net -digits 2 [get_nets -of_objects [get_pins $register/QN]]
report_net -digits 2 [get_nets -of_objects [get_pins rebuffer683/Y]]
# and the worst path of the whole session
report_checks -path_delay max -fields {cap slew fanout} -digits 1
