source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/4_1_balanced.odb
set_parasitics_estimates

# FUNCTIONAL CONSTRAINTS ON THE BUILT TREE
# The SDC is read again so that port delays count from the mean register
# arrival (at_mean_arrival) now that the tree exists.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
# Setup at the slow corner. Hold is repaired in a session of its own with
# the fast corner alone (hold_repair.tcl), because with both corners loaded
# the divided clocks take the slow corner's latency up to their divider at
# the fast corner as well, and repair then chases hold misses that a
# one-corner analysis does not have (pass-4: -160 ps with both corners
# loaded against -79 ps with the fast corner alone, on the same database).
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
check_placement -verbose

write_db $build_dir/4_2_setup.odb
source $::env(FLOW_DIR)/report.tcl
report_stage 4_2_setup slow
report_clock_latency -clocks [all_clocks] -digits 1 > $build_dir/reports/4_cts.latency.rpt
