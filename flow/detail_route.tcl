source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/5_2_repaired.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  error "5_2_repaired.odb holds no global routes"
}

source $::env(FLOW_DIR)/route_steps.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
route_in_steps $build_dir/reports/5_route_drc.rpt

# UNWIRED NETS
set block [ord::get_db_block]
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {$unwired < 20} { puts "detail route: [$net getName] has no wire" }
    incr unwired
  }
}
if {$unwired} {
  error "detail route: $unwired nets have no wire"
}
check_antennas -report_file $build_dir/reports/5_route_antenna.rpt

# The router can crash on exit once its memory is damaged (pass-11), so the
# database is written under another name and a line marks it complete.
global_connect
write_db $build_dir/5_route.written.odb
puts "detail route: database written"
