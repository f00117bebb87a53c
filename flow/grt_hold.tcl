source $::env(FLOW_DIR)/setup.tcl

# HOLD REPAIR WITH ROUTED CLOCK NETS, AT THE FAST CORNER ALONE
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
set routed_spef $build_dir/5_2_global.spef
estimate_parasitics -global_routing -spef_file $routed_spef
report_stage 5_1_repaired_global fast

# CLOCK NETS
# From the clock port through buffers, inverters and clock gates.
set clock_nets [dict create]
set work [list [[$block findBTerm clk_core] getNet]]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
    }
  }
}

# Keep the clock nets' global-route parasitics alone.
set clock_spef $build_dir/5_2_clock.spef
set in [open $routed_spef]
set out [open $clock_spef w]
set names [dict create]
set section header
set keep 1
set kept 0
while {[gets $in line] >= 0} {
  if {$section eq "header"} {
    if {[regexp {^\*D_NET (\S+)} $line -> id]} {
      set section nets
    } else {
      if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} { dict set names $id $name }
      puts $out $line
      continue
    }
  }
  if {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set name $id
    if {[dict exists $names $id]} { set name [dict get $names $id] }
    set keep [dict exists $clock_nets [string map {\\ {}} $name]]
    if {$keep} { incr kept }
  }
  if {$keep} { puts $out $line }
}
close $in
close $out
file delete $routed_spef
puts "grt hold: [dict size $clock_nets] clock nets, $kept written with their global-route parasitics"
if {$kept < [dict size $clock_nets] - 10} {
  error "grt hold: only $kept of [dict size $clock_nets] clock nets found in the global-route parasitics"
}

# REPAIR
# Data nets take placement estimates, which the repair updates at each
# buffer. Repair on global-route parasitics reroutes the block at every
# buffer and had placed none after 45 minutes on pass-12's database.
estimate_parasitics -placement
read_spef $clock_spef
report_stage 5_2_repaired_before_hold fast
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
global_route -start_incremental
set before [llength [get_cells -quiet hold*]]
for {set round 0} {$round < 3} {incr round} {
  if {[sta::worst_slack_cmd min] >= 0.0} break
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30
}
puts "grt hold: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers added"
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
write_db $build_dir/5_2_repaired.odb

# Hold on the new global routes
estimate_parasitics -global_routing
report_stage 5_2_repaired fast
