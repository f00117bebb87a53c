source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/3_place.odb
read_sdc $::env(FLOW_DIR)/cts_clocks.sdc
set_parasitics_estimates
set block [ord::get_db_block]

# CLOCK ENTRY
# A strong buffer beside the port drives the root gates and the core tree,
# so the port's driving cell sees one short net.
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[$block findBTerm clk_core] getBBox]
set entry_x [expr {[[$block getCoreArea] xMin] + 2000}]
set entry_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clock_entry]
set entry_net [odb::dbNet_create $block clk_core_entry]
$entry_net setSigType CLOCK
foreach it [$port_net getITerms] {
  $it disconnect
  $it connect $entry_net
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $entry_net
$entry setLocation $entry_x [expr {$entry_y - 3000}]
$entry setPlacementStatus PLACED

# CLOCK GATES
# The builder balances gated branches at the slow corner, where a weak LVT
# gate with a slow output edge made it add a chain of twelve SLVT buffers
# ahead of the ungated registers. At the fast corner that chain arrived
# 150 ps after the gated branches. Strong SLVT gates scale with the buffers.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICGx*_ASAP7_75t_L [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
  }
}

# GATE COPIES
source $::env(FLOW_DIR)/clock_gate_split.tcl
set root_gate_names {}
foreach name {u_core_main_gate u_core_always_gate u_host_main_gate u_host_always_gate u_sata_main_gate u_sata_always_gate} {
  lappend root_gate_names u_clocks.$name.u_cell
}
split_clock_gates $block $root_gate_names 20 30000

# ROOT GATES
# The six root gates sit beside the entry buffer. Their clock pins leave
# the net while the trees are built and return afterwards. They are FIRM,
# because the builder otherwise moves each gate towards the centre of its
# tree: in pass-4 it moved them 70 to 200 um from the entry, and the entry
# net then reached them over unbuffered wires of 100 to 165 ps at FF, which
# the balance at SS did not follow (runs/pass-4.rst).
set offset 3000
set root_gate_pins {}
foreach name {u_core_main_gate u_core_always_gate u_host_main_gate u_host_always_gate u_sata_main_gate u_sata_always_gate} {
  set gate [$block findInst u_clocks.$name.u_cell]
  $gate setLocation [expr {$entry_x + $offset}] [expr {$entry_y - 3000}]
  $gate setPlacementStatus PLACED
  incr offset 2000
  set pin [$gate findITerm CLK]
  lappend root_gate_pins $pin
  $pin disconnect
}

# SRAM CLOCKS
# The builder gives macros a tree of their own, which arrives far from the
# registers'. Their clock pins join the register tree after it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk wclk rclk}} continue
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
detailed_placement

# Legalized first, then held, because a FIRM cell off the site grid fails
# the placement check (DPL-0006 in pass-5).
foreach pin $root_gate_pins { [$pin getInst] setPlacementStatus FIRM }

# TREES
# SLVT buffers on M5 estimates. Clusters of 20 sinks within 30 um keep the
# leaf delay even (pass-1's clusters of 30 within 50 um had leaves of 76 ps
# at FF beside ones of 25).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets
foreach pin $root_gate_pins { $pin connect $entry_net }

# SRAM CLOCKS ON THE REGISTER TREE
# Each macro pin gets a buffer of its own beside the pin, fed from the net
# that drives the register leaf nearest the pin, so that the wire to the
# buffer stands in for the leaf stage. Fed from the leaf itself (pass-6),
# the pins arrived 80 ps after the registers at FF, and hold at the SRAM
# inputs still failed by up to 70 ps after repair.
proc register_leaf_nets {root_net} {
  set nets {}
  set work [list $root_net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set clocks_registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set master [[[$pin getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[[$pin getInst] findITerm Y] getNet]
        if {$out ne "NULL"} { lappend work $out }
      } elseif {[string match SDFH* $master]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} { lappend nets $net }
  }
  return $nets
}
foreach item $sram_pins {
  lassign $item pin root_name
  set pin_box [$pin getBBox]
  set macro_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set macro_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach net [register_leaf_nets [$block findNet $root_name]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set source_net $best
  if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
    set source_net [[$leaf_buffer findITerm A] getNet]
  }
  $pin connect $source_net
  puts "clock tree: [[$pin getInst] getName] [[$pin getMTerm] getName] beside [$leaf_buffer getName] on [$source_net getName], [ord::dbu_to_microns $best_distance] um"
  set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets -of_objects $sta_pin] -load_pins [list $sta_pin] \
    -location [list [ord::dbu_to_microns [expr {$macro_x - 2000}]] [ord::dbu_to_microns $macro_y]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement

write_db $build_dir/4_1_tree.odb
