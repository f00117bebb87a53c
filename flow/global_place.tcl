source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/2_floorplan.odb
read_flow_constraints
set_parasitics_estimates

# GLOBAL PLACEMENT
# Timing-driven placement takes most of this stage's time, so CI places for
# routability alone (GPL_TIMING_DRIVEN=0) and leaves timing to the full flow.
set placement_modes {-routability_driven}
if {$::env(GPL_TIMING_DRIVEN)} { lappend placement_modes -timing_driven }
global_placement {*}$placement_modes -density 0.62

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_mode gets its own.
buffer_ports -inputs -outputs
insert_buffer -net [get_nets scan_mode] -buffer_cell BUFx4_ASAP7_75t_L \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# New buffers and gates join the supply nets.
global_connect
write_db $build_dir/3_1_global.odb
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl
report_stage 3_1_global
