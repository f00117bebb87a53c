source $::env(FLOW_DIR)/setup.tcl
open_design $build_dir/3_place.odb
read_sdc $::env(FLOW_DIR)/cts_clocks.sdc
set_parasitics_estimates
set block [ord::get_db_block]

# CLOCK ENTRY
# A strong buffer beside the port drives the root gates and the clock
# unit's trunk, so the port's driving cell sees one short net.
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
# The six root gates sit beside the entry buffer, and each drives a trunk
# of its own, so that a closed gate stops its trunk too. They are FIRM, so
# that no later step moves them: in pass-4 the builder moved them 70 to
# 200 um from the entry, and the entry
# net then reached them over unbuffered wires of 100 to 165 ps at FF, which
# the balance at SS did not follow (runs/pass-4.rst). The trunk is a long
# load, so the strongest gate is taken.
set root_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set offset 3000
set root_gates {}
foreach name {u_core_main_gate u_core_always_gate u_host_main_gate u_host_always_gate u_sata_main_gate u_sata_always_gate} {
  set gate [$block findInst u_clocks.$name.u_cell]
  $gate swapMaster $root_master
  $gate setLocation [expr {$entry_x + $offset}] [expr {$entry_y - 3000}]
  $gate setPlacementStatus PLACED
  incr offset 3000
  lappend root_gates $gate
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
foreach gate $root_gates { $gate setPlacementStatus FIRM }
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

# TRUNKS
# Each root gate drives a trunk of two BUFx24, about 90 um apart, to the
# centre of the core, where its H-tree starts. The clock unit's own
# registers get a trunk from the entry net and a tap at its end.
source $::env(FLOW_DIR)/clock_trunk.tcl
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set unit_leaves {}
foreach pin [$entry_net getITerms] {
  if {![$pin isOutputSignal] && [$pin getInst] ni $root_gates} { lappend unit_leaves $pin }
}
set unit_x [expr {$centre_x - 12000}]
set unit_trunk [clock_trunk $block BUFx24_ASAP7_75t_SL clock_trunk_unit $entry_net $entry_x $entry_y $unit_x $centre_y 2]
set unit_tap [clock_buffer $block BUFx16f_ASAP7_75t_SL clock_tap_unit $unit_trunk $unit_x [expr {$centre_y - 1080}]]
foreach pin $unit_leaves {
  $pin disconnect
  $pin connect $unit_tap
}
set clock_tap_nets [list [$unit_tap getName]]

# H-TREES
# Each trunk ends in an H-tree of its own over the whole core, four levels
# deep, so that every tap of every domain is the same wire length from the
# entry. Taps stand at the centres of boxes of 97 x 61 um.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach gate $root_gates {
  set root_net [[$gate findITerm GCLK] getNet]
  set leaves [clock_leaves $root_net]
  if {![llength $leaves]} continue
  set name clock_trunk_[string map {u_ "" _gate ""} [lindex [split [$gate getName] .] 1]]
  lassign [$gate getLocation] gate_x gate_y
  set trunk [clock_trunk $block BUFx24_ASAP7_75t_SL ${name}_trunk $root_net $gate_x $gate_y $centre_x $centre_y 2]
  foreach {box box_leaves} [clock_halves $core_box $leaves] suffix {0 1} {
    if {[llength $box_leaves]} {
      clock_branch $block ${name}_$suffix $trunk $box $box_leaves 1 4 {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    }
  }
}
puts "clock tree: [llength $clock_tap_nets] taps"
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]] || [string match clock_tap* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# TREES
# The builder clusters the leaf cells under each tap, eight within 30 um on
# a BUFx12, on M5 estimates. Only the tap nets are listed, because the
# builder otherwise buffers the trunk and the H-trees again.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -clk_nets $clock_tap_nets \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets

# The builder puts a root buffer of its own beside each tap, so a tap that
# drives only that buffer is taken out. Taps with one leaf are not built.
set removed 0
foreach name $clock_tap_nets {
  set tap_net [$block findNet $name]
  set tap [[$tap_net getFirstOutput] getInst]
  set loads {}
  foreach pin [$tap_net getITerms] {
    if {![$pin isOutputSignal]} { lappend loads $pin }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} continue
  set input_net [[$tap findITerm A] getNet]
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $input_net
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $tap_net
  incr removed
}
puts "clock tree: $removed taps replaced by the builder's root buffers"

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
