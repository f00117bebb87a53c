source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_parasitics_estimates

# EDITS
# Each ECO is a script under eco/, applied in name order to the final
# database. Routing is then completed incrementally.
set edits [lsort [glob -nocomplain eco/*.tcl]]
foreach edit $edits {
  puts "eco: $edit"
  source $edit
}
if {[llength $edits]} {
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
  global_connect
}

write_db $build_dir/7_eco.odb
