source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/route_steps.tcl

# ONE CORNER A SESSION
# Hold is repaired at the fast corner alone and setup at the slow corner
# alone, for the divided clocks' latency (hold_repair.tcl).
set corner $::env(ECO_CORNER)
set stage $::env(ECO_OUT)
open_design $build_dir/$::env(ECO_IN).odb [list $corner]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Repair sizes its buffers from the layer resistance even when the
# parasitics are extracted, and stops without it (RSZ-0089).
set_parasitics_estimates

# EXTRACTED PARASITICS
proc extract_routes {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X
extract_routes $build_dir/$stage.before.spef
report_stage $stage.before $corner

if {$corner eq "fast"} {
  set min_max min
} else {
  set min_max max
}
if {[sta::worst_slack_cmd $min_max] >= 0.0} {
  # The extractor has rewritten the wires in memory and dropped the
  # router's patches, so the input database is copied, not written.
  puts "eco: no $min_max violation at the $corner corner, database unchanged"
  file copy -force $build_dir/$::env(ECO_IN).odb $build_dir/$stage.odb
  exit
}

# CELLS AND NET PINS BEFORE REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# REPAIR
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_signal_layer 0.12
global_route -start_incremental
if {$corner eq "fast"} {
  unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
    HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
  # The new nets are timed without wires until they are routed, so hold is
  # repaired to 2 ps.
  repair_timing -hold -hold_margin 2 -max_buffer_percent 30
} else {
  repair_timing -setup -skip_pin_swap -repair_tns 100
}

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that repair left as they were are locked, so that the legalizer
# moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO REROUTE
# Every net on a new, moved or resized cell, and every net whose pins changed.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set changed [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
set rerouted 0
dict for {name net} $changed {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, $rerouted nets to reroute"

# ROUTE
# The router does not start from kept wires. On the arbiter alone its first
# row left over 200,000 violations beside them and the session crashed in
# the connectivity check, and the rows that rip up near markers never routed
# the new nets (runs/eco-1.rst). Every signal wire is therefore destroyed
# and the whole schedule runs again from the global routes.
if {$rerouted > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_in_steps $build_dir/reports/$stage.drc.rpt
  check_antennas -report_file $build_dir/reports/$stage.antenna.rpt
}
global_connect
write_db $build_dir/$stage.odb

# TIMING AFTER
extract_routes $build_dir/$stage.spef
report_stage $stage $corner
