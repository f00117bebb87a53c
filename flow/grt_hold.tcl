source $::env(FLOW_DIR)/setup.tcl

# HOLD REPAIR ON THE GLOBAL ROUTES, AT THE FAST CORNER ALONE
# Pass-12 repaired hold on placement estimates only, where FF read -9 to
# -20 ps before the route, and sign-off then found -138.6 ps at 2,259
# endpoints on the routed wires. The builder's lower clock nets ran up to
# 1.7 times their estimated wire capacitance once routed (runs/pass-13.rst),
# and the global routes show the same late clock branches. One corner only,
# since with two OpenSTA gives the divided clocks the slow latency up to
# their divider at the fast corner too (hold_repair.tcl).
open_design $build_dir/5_1_repaired.odb {fast}
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_parasitics_estimates
set block [ord::get_db_block]
source $::env(FLOW_DIR)/report.tcl

# GLOBAL ROUTE
# Routes restored from a database leave pins uncovered (GRT-0304), so the
# global route runs again with the route stage's settings.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_signal_layer 0.12
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_stage 5_1_repaired_global fast

# REPAIR
# Repair on global-route parasitics reroutes the block at every buffer, and
# had placed none after 45 minutes on pass-12's database. Here the nets keep
# their global-route parasitics, read back as SPEF, and only the nets that
# the repair changes take placement estimates. With placement estimates on
# every data net, hold at FF read 13,546 failing endpoints on pass-12's
# database, against 5,641 on the global routes. Legalisation and the new
# routes moved a few endpoints again (-54.6 ps at two), so a second round
# starts from the new routes.
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set routed_spef $build_dir/5_2_global.spef
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing -spef_file $routed_spef
  if {[sta::worst_slack_cmd min] >= 0.0} break
  estimate_parasitics -placement
  read_spef $routed_spef
  global_route -start_incremental
  set before [llength [get_cells -quiet hold*]]
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[sta::worst_slack_cmd min] >= 0.0} break
    repair_timing -hold -hold_margin 10 -max_buffer_percent 30
  }
  puts "grt hold: round $round added [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers"
  detailed_placement
  global_route -end_incremental
}
file delete $routed_spef
check_placement -verbose
global_connect
write_db $build_dir/5_2_repaired.odb

# Hold on the new global routes
estimate_parasitics -global_routing
report_stage 5_2_repaired fast
