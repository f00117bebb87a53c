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

# HOLD CELLS
# The delay cells are barred with the other weak cells in setup.tcl, and a
# repair with plain buffers alone took 24,624 of them and still left -70 ps
# (pass-6). With HB2 to HB4 free, it took 18,649 and left -36.6 ps. Each
# round visits every failing endpoint once, so a second round follows.
# The margin is in the libraries' ps: until pass-12 it read 0.01, which
# left nothing for the change from estimates to routed wires.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
for {set round 0} {$round < 3} {incr round} {
  if {[sta::worst_slack_cmd min] >= 0.0} break
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
}
detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/$::env(REPAIR_OUT).odb
estimate_parasitics -placement
report_stage $::env(REPAIR_OUT) fast
