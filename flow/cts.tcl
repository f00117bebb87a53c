source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/3_place.odb
read_flow_constraints
set_parasitics_estimates

# CLOCK TREE
# One tree from clk_core through the clock unit's root gates and the leaf
# gates from synthesis. Clock wires are estimated on M5, where they route.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that port delays count from the mean register
# arrival (at_mean_arrival) now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner, then hold at both corners with a small margin.
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.005 -max_buffer_percent 30
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/4_cts.odb
source $::env(FLOW_DIR)/report.tcl
report_stage 4_cts
report_clock_skew > $build_dir/reports/4_cts.skew.rpt
