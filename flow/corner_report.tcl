source $::env(FLOW_DIR)/setup.tcl

# ONE-CORNER STAGE REPORT
# Reports a stage's database with one corner loaded, as sign-off reads it.
open_design $build_dir/$::env(REPORT_IN).odb [list $::env(REPORT_CORNER)]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics_estimates
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage $::env(REPORT_IN).$::env(REPORT_CORNER) [list $::env(REPORT_CORNER)]
