source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/load_groups.tcl
source $::env(FLOW_DIR)/clock_routes.tcl

# REPAIR ON THE GLOBAL ROUTES, ONE STEP A SESSION
# Pass-12 repaired hold on placement estimates only, where FF read -9 to
# -20 ps before the route, and sign-off then found -138.6 ps at 2,259
# endpoints on the routed wires. The builder's lower clock nets ran up to
# 1.7 times their estimated wire capacitance once routed (runs/pass-13.rst),
# and the global routes show the same late clock branches, so hold is
# repaired here, on the global routes.
#
# OpenROAD's hold repair keeps a buffer off a path only if the setup slack
# that the session sees would go negative, so a session with the fast corner
# alone buffers paths that have no setup slack at SS. In pass-13 such a
# session left setup at -70.3 ps at SS. With both corners loaded, though,
# OpenSTA gives the divided clocks the slow latency up to their divider at
# the fast corner too (hold_repair.tcl), which is wrong only where the
# launch and the capture clock differ. The steps are therefore:
#   both    slow and fast corners: hold within each clock, with setup at SS
#           guarding every buffer, and slew at SS
#   fast    fast corner alone: hold on the crossings between clocks and
#           whatever the first step left
#   shift   fast corner alone, in the shift mode's constraints: hold on the
#           paths from input ports, which in pass-17 missed at FF in shift
#           by up to 20.0 ps at 131 endpoints while func was met by up to
#           13.5 ps more (runs/hold-1.rst)
#   slow    slow corner alone: setup and slew at SS, with no buffer
#           removed, then a buffer for each group of loads on the nets
#           still over the slew margin
#   report  fast corner alone: hold after the three steps, no change
set step $::env(GRT_STEP)
array set step_corners {both {slow fast} fast {fast} shift {fast} slow {slow} report {fast}}
if {![info exists step_corners($step)]} { error "GRT_STEP must be both, fast, shift, slow or report, not '$step'" }
set corners $step_corners($step)
proc read_step_constraints {} {
  if {$::step eq "shift"} {
    read_constraints $::env(SHIFT_SDC)
  } else {
    read_flow_constraints
  }
  set_propagated_clock [all_clocks]
}
open_design $build_dir/$::env(GRT_IN).odb $corners
set ::clock_tree_built 1
read_step_constraints
set_parasitics_estimates
set block [ord::get_db_block]
source $::env(FLOW_DIR)/report.tcl
puts "grt $step: [rename_nets_apart_from_cells $block] nets renamed apart from their cells"

# GLOBAL ROUTE
# Routes restored from a database leave pins uncovered (GRT-0304), so the
# global route runs again with the route stage's settings, clock nets first
# as in the route stage.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_signal_layer 0.12
global_route_clocks_first $build_dir $build_dir/reports/5_2_${step}_congestion.rpt

# GLOBAL-ROUTE PARASITICS THAT SURVIVE A REPAIR
# Repair on global-route parasitics reroutes the block at every buffer, and
# had placed none after 45 minutes on pass-12's database. Here every net
# keeps its global-route parasitics, written and read back as SPEF for each
# corner, and only the nets that a repair changes take placement estimates.
# With placement estimates on every data net, hold at FF read 13,546
# failing endpoints on pass-12's database, against 5,641 on the global routes.
proc keep_global_route_parasitics {} {
  global build_dir corners
  # With several corners loaded, OpenROAD writes one file a corner and
  # appends the corner's name.
  set base $build_dir/5_2_global
  estimate_parasitics -global_routing -spef_file $base.spef
  estimate_parasitics -placement
  foreach corner $corners {
    set spef [expr {[llength $corners] > 1 ? "${base}_$corner.spef" : "$base.spef"}]
    if {![file exists $spef]} { error "estimate_parasitics wrote no $spef" }
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# CONSTRAINTS AGAIN AFTER THE PARASITICS
# The port budgets count from the register whose clock arrival is nearest
# the mean when the SDC is read (at_mean_arrival). Read before the routes'
# parasitics, for the global route above, it chose that register on
# unloaded clock wires; sign-off reads its SDC after its SPEF. On pass-17's
# final database at FF, the reference read so arrived 13.4 ps later than
# sign-off's, and boundary inputs that miss hold at sign-off (-6.8 ps at 39
# endpoints) read as met. Read again here, the SDC gave sign-off's figures
# to the picosecond (runs/hold-1.rst).
keep_global_route_parasitics
read_step_constraints

# SIDE ROOTS
# The clock unit's entry registers and the always-on gates' registers part
# from the main trees at the clock entry buffer, so the 0.95 early derate
# acts on nearly their whole launch insertion. On pass-18's routed wires
# their paths into main tree registers lost about 15 ps of the 10 ps margin
# left here (runs/pass-18.rst). Their own clock cells and nets take an early
# derate of 0.91 in the hold steps, which adds about 11 ps of margin at FF
# to the paths they launch and none to other paths. The derate is these
# sessions' alone, never sign-off's.
source $::env(FLOW_DIR)/clock_balance.tcl
proc side_root_clock_network {} {
  global tree_root_of
  array unset tree_root_of
  set insts [dict create]
  set nets [dict create]
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
    set root [tree_root [$db_pin getNet]]
    if {$root ne "entry" && ![string match u_*_always_gate $root]} continue
    lappend registers $pin
    set net [get_nets -of_objects $pin]
    while {$net ne "" && ![dict exists $nets [get_full_name $net]]} {
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} break
      set inst [get_cells -of_objects $driver]
      if {[get_full_name $inst] eq "clock_entry"} break
      dict set nets [get_full_name $net] $net
      dict set insts [get_full_name $inst] $inst
      set input ""
      foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $candidate lib_pin_name] in {A CLK}} { set input $candidate }
      }
      if {$input eq ""} break
      set net [get_nets -of_objects $input]
    }
  }
  if {[llength $registers] == 0} { error "grt: no register below the entry or always-on roots" }
  return [list $registers [dict values $insts] [dict values $nets]]
}

proc worst_hold_from {pins} {
  set path [lindex [find_timing_paths -path_delay min -from $pins] 0]
  if {$path eq ""} { error "grt: no hold path from the side roots' registers" }
  return [get_property $path slack]
}

proc derate_side_roots {factor} {
  lassign [side_root_clock_network] registers insts nets
  set before [worst_hold_from $registers]
  set_timing_derate -early -clock -cell_delay $factor $insts
  set_timing_derate -early -clock -net_delay $factor $nets
  set after [worst_hold_from $registers]
  puts [format "grt %s: side roots, %d registers, %d clock cells and %d nets at early derate %.2f: worst hold from them %s ps, was %s" \
    $::step [llength $registers] [llength $insts] [llength $nets] $factor $after $before]
  if {$after >= $before} { error "grt: the side roots' derate left their worst hold at $after ps, was $before" }
}

proc hold_buffers {} { llength [get_cells -quiet hold*] }
proc worst_hold {} { sta::time_sta_ui [sta::worst_slack_cmd min] }
proc worst_setup {} { sta::time_sta_ui [sta::worst_slack_cmd max] }

unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# One repair round: parasitics from the global routes, the changes, then
# legalisation and new global routes for the nets that moved. In a trial on
# this pass's tree database, legalisation that was free to move every cell
# shifted registers and their clock wires, and a second round that had
# started from -11.3 ps at 33 endpoints ended at -24.9 ps. Cells that the
# round neither added nor resized are therefore locked while it legalises,
# so that only the new and resized cells move.
proc repair_round {round body} {
  set block [ord::get_db_block]
  keep_global_route_parasitics
  puts [format "grt %s: round %d before: setup %s ps, hold %s ps, %d hold buffers" \
    $::step $round [worst_setup] [worst_hold] [hold_buffers]]
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
  uplevel 1 $body
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  global_route -end_incremental
}

switch $step {
  both {
    # Crossings are left to the next step, which sees the fast corner's
    # latency of the divided clocks as sign-off does. This false path is
    # the session's alone, never sign-off's.
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    foreach launch $clocks {
      foreach capture $clocks {
        if {$launch ne $capture} {
          set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
      }
    }
    derate_side_roots 0.91
    for {set round 1} {$round <= 2} {incr round} {
      repair_round $round {
        repair_timing -hold -hold_margin 10 -max_buffer_percent 30
        # Sign-off's slew limit is the library's 320 ps. The delay cells'
        # weak outputs gave most of pass-13's 424 slew misses at SS.
        repair_design -slew_margin 20
      }
    }
  }
  fast {
    derate_side_roots 0.91
    for {set round 1} {$round <= 3} {incr round} {
      repair_round $round {
        if {[sta::worst_slack_cmd min] < 0.0} {
          repair_timing -hold -hold_margin 10 -max_buffer_percent 30
        }
      }
    }
  }
  shift {
    # Register to register paths are left to the func steps, whose setup at
    # SS guards each buffer; this session sees only the shift mode's setup
    # at 100 MHz. This false path is the session's alone, never sign-off's.
    set_false_path -hold -from [all_registers]
    for {set round 1} {$round <= 2} {incr round} {
      repair_round $round {
        if {[sta::worst_slack_cmd min] < 0.0} {
          repair_timing -hold -hold_margin 10 -max_buffer_percent 30
        }
      }
    }
  }
  slow {
    # Each chain reaches its scan_out port through an AND with scan_mode
    # (flow/scan_stitch.tcl). Sign-off holds scan_mode at 0 in func, where
    # the ports are constant, and times them at the 10 ns scan clock in
    # shift. The flow leaves scan_mode free (setup.tcl), so this session
    # would read them as clk_core outputs; their setup is cut here alone.
    set_false_path -setup -to [get_ports scan_out*]
    # The delay cells are not held with dont_touch: repair_design then stops
    # on a net whose load is one (RSZ-3006, pass-14). Buffer removal is off,
    # and a repair at SS alone touches only paths that miss setup there.
    # repair_design counts the slew misses on these routes but buffers by
    # its own Steiner estimate, and left 151 pins over 320 ps in pass-14's
    # 5_2_repaired. Every data net still over the route stage's margin is
    # then cut by the positions of its loads (load_groups.tcl).
    repair_round 1 {
      prepare_legaliser $block
      report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
      repair_design -slew_margin 20
      repair_timing -setup -skip_pin_swap -skip_buffer_removal -repair_tns 100
      split_slow_nets 256 40.0 BUFx6f_ASAP7_75t_R
    }
    # The nets that the first round changed had placement estimates there.
    repair_round 2 {
      split_slow_nets 256 40.0 BUFx6f_ASAP7_75t_R
      split_scan_enable_leaves $block 40.0 BUFx6f_ASAP7_75t_R scan_en
      split_scan_enable_leaves $block 40.0 BUFx6f_ASAP7_75t_R scan_mode
    }
  }
  report {}
}

if {$step ne "report"} {
  check_placement -verbose
  global_connect
  write_db $build_dir/$::env(GRT_OUT).odb
}

keep_global_route_parasitics
puts [format "grt %s: after: setup %s ps, hold %s ps, %d hold buffers" \
  $step [worst_setup] [worst_hold] [hold_buffers]]
# The first step's hold figures leave out the crossings.
if {$step eq "report"} {
  report_stage $::env(GRT_IN).fast $corners
} else {
  report_stage $::env(GRT_OUT) $corners
}
