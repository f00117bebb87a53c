source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/4_1_tree.odb
set_parasitics_estimates

# FUNCTIONAL CONSTRAINTS ON THE BUILT TREE
# The SDC is read again so that port delays count from the mean register
# arrival (at_mean_arrival) now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DOMAIN BALANCE
# Delay chains are shortened first. Then the divided domains are brought to
# the core domain's mean arrival at the slow corner by buffers ahead of their
# root gates.
source $::env(FLOW_DIR)/clock_balance.tcl
trim_delay_chains
balance_root_gates
estimate_parasitics -placement

# TIMING REPAIR
# Setup at the slow corner, then hold at both corners with a small margin.
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 0.01 -max_buffer_percent 30
detailed_placement
check_placement -verbose

global_connect
write_db $build_dir/4_cts.odb
source $::env(FLOW_DIR)/report.tcl
report_stage 4_cts
report_clock_latency -clocks [all_clocks] -digits 1 > $build_dir/reports/4_cts.latency.rpt
