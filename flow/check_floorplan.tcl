source $::env(FLOW_DIR)/setup.tcl
open_design $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  if {[llength $failures] <= 100} { puts "FAIL $message" }
}

proc microns {value} { return [ord::dbu_to_microns $value] }

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# UTILIZATION AND ASPECT
# The floorplan sizes the core to 53% of cells and macros. Global placement
# adds port and repair buffers, so the placed design may lie up to 4 points
# above that, and rounding to rows may take it 2 points either way.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 51.0 || $utilization > 57.0} {
  fail [format "utilization %.1f%% outside 51 to 57%%" $utilization]
}
set aspect [expr {$core_width / $core_height}]
puts [format "aspect %.3f" $aspect]
if {abs($aspect - 1.6) > 0.05} {
  fail [format "aspect %.3f, not 1.6 within 0.05" $aspect]
}

# MACROS: COUNT, LEGALITY AND ORIENTATION
# Expected orientation by role: the left macro of each pair is MY and the
# right one R0, so that both pin edges face the channel; CFG and QP are MY,
# with their pins turned away from the west edge.
set expected_orient {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {u_bank_(\d+)} $name -> index] || [regexp {(?:tag_context|prp_entries)_(\d+)} $name -> index]} {
    dict set expected_orient $name [expr {$index % 2 ? "R0" : "MY"}]
  } elseif {$master_name in {fakeram7_64x256 fakeregfile_64x64}} {
    dict set expected_orient $name MY
  } else {
    fail "macro $name has no role in the floorplan"
  }
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, expected 14"
}

set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[dict exists $expected_orient $name] && [$inst getOrient] ne [dict get $expected_orient $name]} {
    fail "macro $name is [$inst getOrient], expected [dict get $expected_orient $name]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
  if {[string match *u_bank_* $name] && [$box yMax] != [$core yMax]} {
    fail "staging macro $name is not flush with the north core edge"
  }
}

# HALOS AND KEEP-OUTS
# No row may reach into a 2 um halo around a macro, and no row piece may be
# shorter than 14 um, since such a piece gets no tap.
set halo [ord::microns_to_dbu 1.9]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[microns [$row_box dx]] < 14.0} {
    fail "row [$row getName] is [format %.2f [microns [$row_box dx]]] um long, under 14 um"
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
    }
  }
}

# PIN SIDES
# West: clock, sync, resets and scan. South: doorbell, MSI-X, error and AXI.
# North: the FIS ports, port 0 westmost.
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set sides {
  clk_core west div_sync west rst_* west scan_* west
  db_* south msix_* south err_* south axi_* south
  fis_* north
}
set port_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set expected $side; break }
  }
  set side [pin_side $bterm]
  if {$expected eq ""} {
    fail "pin $name belongs to no interface"
  } elseif {$side ne $expected} {
    fail "pin $name is on the $side edge, expected $expected"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[scan $layer M%d level] == 1 && $level > 7} {
        fail "pin $name is on $layer, above M7"
      }
    }
  }

  # FIS port p is bits [32p+31:32p] and bit p.
  if {[regexp {^fis_\w+\\?\[(\d+)\\?\]$} $name -> bit]} {
    set port [expr {[string match fis_*_data* $name] ? $bit / 32 : $bit}]
    set x [microns [[$bterm getBBox] xCenter]]
    if {![dict exists $port_span $port]} { dict set port_span $port [list $x $x] }
    lassign [dict get $port_span $port] low high
    dict set port_span $port [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
  }
}
for {set port 0} {$port < 7} {incr port} {
  if {![dict exists $port_span $port] || ![dict exists $port_span [expr {$port + 1}]]} {
    fail "FIS port $port or [expr {$port + 1}] has no pins"
    continue
  }
  if {[lindex [dict get $port_span $port] 1] > [lindex [dict get $port_span [expr {$port + 1}]] 0]} {
    fail "FIS port $port is not west of port [expr {$port + 1}]"
  }
}

# ROUTING LAYERS
if {$max_signal_layer ne "M7" || $min_signal_layer ne "M2"} {
  fail "flow routes signals on $min_signal_layer to $max_signal_layer, not M2 to M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    if {[scan [[$shape getTechLayer] getName] M%d level] == 1 && $level > 7} {
      fail "net [$net getName] is routed on M$level"
      break
    }
  }
}

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and both nets form a
# grid that reaches each of them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
# Before detailed placement the cells sit off the rows, so only the grid
# itself is checked then.
set legal 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set row_y [expr {([lindex [$inst getLocation] 1] - [$core yMin]) % [$master getHeight]}]
  if {$row_y != 0} { set legal 0; break }
}
foreach supply {VDD VSS} {
  set scope [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $supply {*}$scope} result] || $result == 0} {
    fail "supply $supply does not reach every instance: $result"
  }
}

# SCAN CHAINS
# Follow each chain from scan_in through SI and QN to the AND gate on
# scan_out, passing the port and hold buffers on the way.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return NULL }
  return [$bterm getNet]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc reaches_port {net port} {
  for {set hop 0} {$hop < 8 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

set on_chain 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  set ended 0
  set steps 0
  while {$net ne "NULL" && !$ended && [incr steps] < 1000000} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
        break
      } elseif {[[$inst getMaster] getName] eq $scan_and_cell && $pin eq "B"} {
        set ended [reaches_port [[$inst findITerm Y] getNet] "scan_out\[$chain\]"]
        break
      } elseif {[is_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {!$ended || $length == 0} {
    fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  lappend lengths $length
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan chains: [llength $lengths], lengths $lengths"
if {$on_chain != $scan_flops} {
  fail "$on_chain flops on the 16 chains, of $scan_flops scan flops"
}
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double($on_chain) / 16}]
if {$longest > 1.25 * $mean} {
  fail [format "the longest scan chain has %d flops, over 1.25 times the mean of %.0f" $longest $mean]
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all targets met"
