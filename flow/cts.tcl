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
# the placement check (DPL-0006 in pass-5). The entry buffer is held too,
# since the builder otherwise moves it towards the registers of its own
# net, and the port then drives that wire (60 ps at SS in tree-4).
foreach pin $root_gate_pins { [$pin getInst] setPlacementStatus FIRM }
$entry setPlacementStatus FIRM

# UNGATED LEAVES
# Registers on a root net or on the entry net directly get a leaf buffer for
# each compact group, so that every register sits one leaf cell below the
# tree. BUFx4f has about the delay of the leaf gates' ICGx4.
set root_nets {}
foreach name {u_core_main_gate u_core_always_gate u_host_main_gate u_host_always_gate u_sata_main_gate u_sata_always_gate} {
  lappend root_nets [[[$block findInst u_clocks.$name.u_cell] findITerm GCLK] getNet]
}
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set leaf_count 0
foreach net [concat $root_nets [list $entry_net]] {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || ![string match SDF* [$master getName]]} continue
    lassign [[$pin getInst] getLocation] x y
    lappend sinks [list $pin $x $y]
  }
  if {[llength $sinks] == 0} continue
  foreach group [split_sink_group $sinks 20 30000] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set name clock_leaf_$leaf_count
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block ${name}_clk]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf_net
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    incr leaf_count
  }
}
puts "clock tree: $leaf_count leaf buffers for ungated registers"
detailed_placement

# TREES
# Only the entry and root nets are built, with the leaf gates and leaf
# buffers as sinks, so the builder adds nothing below them. Built on every clock net,
# it hung an H-tree of three BUFx16f behind each gate copy (9,006 buffers in
# pass-10) and 2,500 dummy loads for balance. Clusters of eight leaf cells
# within 30 um, each on a BUFx12, on M5 estimates.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set root_names [list [$entry_net getName]]
foreach net $root_nets { lappend root_names [$net getName] }
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -clk_nets $root_names \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets
foreach pin $root_gate_pins { $pin connect $entry_net }

# SRAM CLOCKS ON THE REGISTER TREE
# Each macro pin gets a buffer of its own beside the pin, fed from the
# cluster net nearest the pin, so that the macro takes the place of a leaf
# cell and the wire to its buffer stands in for the leaf stage. Fed from a
# register leaf net instead (pass-6), the pins arrived 80 ps after the
# registers at FF, and hold at the SRAM inputs failed by up to 70 ps.
proc cluster_nets {root_net} {
  set nets {}
  set work [list $root_net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set drives_leaves 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match clock_leaf_* [$inst getName]]} {
        set drives_leaves 1
      } elseif {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend work $out }
      }
    }
    if {$drives_leaves} { lappend nets $net }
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
  foreach net [cluster_nets [$block findNet $root_name]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no cluster net on $root_name for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts "clock tree: [[$pin getInst] getName] [[$pin getMTerm] getName] on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
  set sta_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [get_nets -of_objects $sta_pin] -load_pins [list $sta_pin] \
    -location [list [ord::dbu_to_microns [expr {$macro_x - 2000}]] [ord::dbu_to_microns $macro_y]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement

# SCAN ORDER BY LEAF
source $::env(FLOW_DIR)/scan_reorder.tcl
detailed_placement

write_db $build_dir/4_1_tree.odb
