source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/3_1_global.odb
read_flow_constraints
set_parasitics_estimates
estimate_parasitics -placement

# ELECTRICAL AND TIMING REPAIR
# Setup is repaired at the slow corner. Hold waits for the clock tree.
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100

# DETAILED PLACEMENT
detailed_placement

# SCAN ENABLE LEAVES
source $::env(FLOW_DIR)/load_groups.tcl
split_scan_enable_leaves [ord::get_db_block] 40.0 BUFx6f_ASAP7_75t_R
split_scan_enable_leaves [ord::get_db_block] 40.0 BUFx6f_ASAP7_75t_R scan_mode
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build_dir/3_place.odb
source $::env(FLOW_DIR)/report.tcl
report_stage 3_place
