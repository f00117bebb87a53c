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
check_antennas -report_file $build_dir/reports/5_route_antenna.rpt

global_connect
write_db $build_dir/5_route.odb
