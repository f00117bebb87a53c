source $::env(FLOW_DIR)/setup.tcl

# HOLD REPAIR AT THE FAST CORNER ALONE
# With the slow and the fast corner in one session, OpenSTA gives the divided
# clocks the slow corner's latency up to their divider at the fast corner too,
# so hold at FF reads up to 80 ps worse than sign-off's one-corner analysis
# (pass-4) and repair buffers paths that do not fail. Setup is seen here at
# the fast corner only; the next session checks and repairs it at the slow one.
open_design $build_dir/$::env(REPAIR_IN).odb {fast}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics_estimates
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage $::env(REPAIR_IN)_before_hold fast

repair_timing -hold -hold_margin 0.01 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/$::env(REPAIR_OUT).odb
estimate_parasitics -placement
report_stage $::env(REPAIR_OUT) fast
