source $::env(FLOW_DIR)/setup.tcl

# SETUP AFTER HOLD REPAIR, AT THE SLOW CORNER ALONE
# Hold buffers were placed with the fast corner alone. This session repairs
# any setup path at the slow corner that they lengthened. Buffer removal is
# off, since this session cannot see hold and the hold buffers are plain
# buffers to it.
open_design $build_dir/$::env(REPAIR_IN).odb {slow}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics_estimates
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/$::env(REPAIR_OUT).odb
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage $::env(REPAIR_OUT) slow
