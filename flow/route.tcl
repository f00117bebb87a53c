source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics_estimates

# GLOBAL ROUTE
# Signals on M2 to M7, clocks from M4. Lower layers keep room for pin access.
# At 0.2 above M3 the first pass ended with 4 overflows on M4 and M6 after
# 30 rounds (GRT-0116), at 32% usage overall.
source $::env(FLOW_DIR)/clock_routes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_signal_layer 0.12
global_route_clocks_first $build_dir $build_dir/reports/5_congestion.rpt
write_db $build_dir/5_1_grt.odb

# REPAIR ON ROUTED ESTIMATES
# No buffer removal, since the hold buffers are in place by now.
estimate_parasitics -global_routing
# Sign-off's slew limit is the library's 320 ps. Pass-12 met it here and
# missed it at 417 pins on the routed wires (up to 387 ps at SS), so the
# repair keeps a fifth in hand.
repair_design -slew_margin 20
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
# The global route follows the cells that legalisation moves only when it
# is told of them before: until pass-12 the two steps stood the other way.
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas -iterations 5
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
report_stage 5_1_grt slow
write_db $build_dir/5_1_repaired.odb
