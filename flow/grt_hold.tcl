source $::env(FLOW_DIR)/setup.tcl

# HOLD REPAIR ON THE GLOBAL ROUTES, AT THE FAST CORNER ALONE
# Pass-12 repaired hold on placement estimates only, where FF read -9 to
# -20 ps before the route, and sign-off then found -138.6 ps at 2,259
# endpoints on the routed wires. The builder's lower clock nets ran up to
# 1.7 times their estimated wire capacitance once routed, and one of them
# took 112 ps against an estimate of 34 (runs/pass-13.rst). A session on
# pass-12's global routes read -137.0 ps, close to the routed figure, so
# hold is repaired here on those routes. One corner only, since with two
# OpenSTA gives the divided clocks the slow latency up to their divider at
# the fast corner too (hold_repair.tcl). Routes restored from the database
# leave pins uncovered (GRT-0304), so this session routes again with the
# route stage's settings from the same placement.
open_design $build_dir/5_1_repaired.odb {fast}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_signal_layer 0.12
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report.tcl
report_stage 5_1_repaired_before_hold fast

# Delay cells and margin as in hold_repair.tcl.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set before [llength [get_cells -quiet hold*]]
for {set round 0} {$round < 3} {incr round} {
  if {[sta::worst_slack_cmd min] >= 0.0} break
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
}
puts "grt hold: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers added on the global routes"
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage 5_2_repaired fast
write_db $build_dir/5_2_repaired.odb
