source $::env(FLOW_DIR)/setup.tcl
set part $::env(VIEWS_CHECK)
set views_dir $::env(VIEWS_DIR)
if {$part ni {abstract slow fast}} { error "VIEWS_CHECK must be abstract, slow or fast, not $part" }

set results {}
proc judge {passed text} {
  global results
  lappend results [list [expr {$passed ? "PASS" : "FAIL"}] $text]
}

# Up to five examples for a message.
proc examples {items} {
  if {![llength $items]} { return "" }
  return " ([join [lrange $items 0 4] {; }][expr {[llength $items] > 5 ? {; ...} : {}}])"
}

proc read_file {path} {
  if {![file exists $path]} { error "views_check: $path does not exist" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc finish {} {
  global results part
  set failures 0
  foreach item $results {
    lassign $item verdict text
    puts "$verdict $text"
    if {$verdict eq "FAIL"} { incr failures }
  }
  if {![llength $results]} {
    puts "views_check: FAIL nothing was judged ($part)"
    exit 1
  }
  if {$failures} {
    puts "views_check: FAIL $failures of [llength $results] items ($part)"
    exit 1
  }
  puts "views_check: PASS [llength $results] items ($part)"
  exit 0
}

proc pin_centre {shapes} {
  lassign [lindex $shapes 0] - x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# ABSTRACT AGAINST NETLIST AND PIN MAP
if {$part eq "abstract"} {
  # Netlist ports, buses expanded
  set ports {}
  set netlist [open $views_dir/nsb.v]
  set in_module 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+nsb\s*\(} $line]} { set in_module 1 }
    if {!$in_module} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
      set direction [string toupper $direction]
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
      }
    } elseif {[regexp {^\s*(wire|[A-Z][A-Za-z0-9_]*\s)} $line]} {
      break
    }
  }
  close $netlist
  judge [expr {[dict size $ports] > 0}] "netlist nsb.v declares [dict size $ports] ports"

  # LEF pins and obstructions
  set lef [read_file $views_dir/nsb.lef]
  if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $lef -> die_width die_height]} {
    error "views_check: the abstract has no SIZE"
  }
  set pins {}
  set obstructions {}
  set pin ""
  set in_obstruction 0
  set layer ""
  foreach line [split $lef \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      dict set pins $pin {direction "" use "" shapes {}}
      continue
    }
    if {$pin ne "" && [regexp {^  END (\S+)} $line]} {
      set pin ""
      continue
    }
    if {[regexp {^  OBS} $line]} {
      set in_obstruction 1
      continue
    }
    if {$in_obstruction && [regexp {^  END} $line]} {
      set in_obstruction 0
      continue
    }
    if {$pin ne "" && [regexp {^\s+DIRECTION (\S+) ;} $line -> value]} { dict set pins $pin direction $value }
    if {$pin ne "" && [regexp {^\s+USE (\S+) ;} $line -> value]} { dict set pins $pin use $value }
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set box [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      if {$pin ne ""} {
        dict with pins $pin { lappend shapes $box }
      } elseif {$in_obstruction} {
        lappend obstructions $box
      }
    }
  }

  # Names and directions
  set missing {}
  set wrong_direction {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name direction] ne $direction} {
      lappend wrong_direction "$name ([dict get $pins $name direction], netlist $direction)"
    }
  }
  set extra {}
  dict for {name pin} $pins {
    if {[dict get $pin use] eq "SIGNAL" && ![dict exists $ports $name]} { lappend extra $name }
  }
  judge [expr {![llength $missing]}] "every netlist port has a pin in the abstract: [llength $missing] missing[examples $missing]"
  judge [expr {![llength $extra]}] "every signal pin of the abstract is a netlist port: [llength $extra] extra[examples $extra]"
  judge [expr {![llength $wrong_direction]}] "pin directions match the netlist: [llength $wrong_direction] differ[examples $wrong_direction]"

  # Supply pins
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $name]} {
      judge 0 "supply pin $name in the abstract"
      continue
    }
    set layers [lsort -unique [lmap box [dict get $pins $name shapes] {lindex $box 0}]]
    set straps [llength [dict get $pins $name shapes]]
    judge [expr {[dict get $pins $name use] eq $use && $layers eq "M9" && $straps > 0}] \
      "supply pin $name: use [dict get $pins $name use], $straps shapes on [join $layers {, }] (expected $use on M9)"
  }

  # Sides and layers
  # West: clock, sync, resets and scan. South: doorbell, MSI-X, error and
  # AXI. North: the FIS ports. Pins on the west and east edges are on M4,
  # those on the north and south edges on M5.
  proc expected_side {name} {
    if {[regexp {^(clk_core|div_sync|rst_\w+|scan_\w+)(\[\d+\])?$} $name]} { return west }
    if {[regexp {^(db|msix|err|axi)_} $name]} { return south }
    if {[regexp {^fis_} $name]} { return north }
    return ""
  }
  array set side_layer {west M4 east M4 north M5 south M5}
  set tolerance 0.001
  set misplaced {}
  set wrong_layer {}
  set unknown {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} continue
    set expected [expected_side $name]
    if {$expected eq ""} {
      lappend unknown $name
      continue
    }
    set sides {}
    set layers {}
    foreach box [dict get $pins $name shapes] {
      lassign $box layer x1 y1 x2 y2
      lappend layers $layer
      if {$x1 <= $tolerance} { lappend sides west }
      if {$x2 >= $die_width - $tolerance} { lappend sides east }
      if {$y1 <= $tolerance} { lappend sides south }
      if {$y2 >= $die_height - $tolerance} { lappend sides north }
    }
    set sides [lsort -unique $sides]
    if {$sides ne $expected} { lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], expected $expected" }
    if {[lsort -unique $layers] ne $side_layer($expected)} { lappend wrong_layer "$name on [join [lsort -unique $layers] /]" }
    dict set pins $name centre [pin_centre [dict get $pins $name shapes]]
  }
  judge [expr {![llength $unknown]}] "every port is in the pin map: [llength $unknown] not[examples $unknown]"
  judge [expr {![llength $misplaced]}] "pins on their sides: [llength $misplaced] misplaced[examples $misplaced]"
  judge [expr {![llength $wrong_layer]}] "pins on M4 (west) and M5 (north, south): [llength $wrong_layer] on other layers[examples $wrong_layer]"

  # Order along the edges
  # FIS port p is data bits 32p to 32p+31 and bit p of the single-bit buses,
  # and the ports run west to east. The doorbell, MSI-X and error pins lie
  # west of the AXI pins, and the clock and sync pin within 3 um of the
  # west edge's middle.
  proc span {names coordinate} {
    global pins
    set values {}
    foreach name $names {
      if {[dict exists $pins $name centre]} { lappend values [lindex [dict get $pins $name centre] $coordinate] }
    }
    if {![llength $values]} { return {} }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set out_of_order {}
  set previous {}
  for {set port 0} {$port < 8} {incr port} {
    set names {}
    foreach bus {fis_tx_data fis_rx_data} {
      for {set bit [expr {32 * $port}]} {$bit < 32 * $port + 32} {incr bit} { lappend names "$bus\[$bit\]" }
    }
    foreach bus {fis_tx_last fis_tx_valid fis_tx_ready fis_rx_last fis_rx_valid fis_rx_ready} { lappend names "$bus\[$port\]" }
    set range [span $names 0]
    if {![llength $range]} {
      lappend out_of_order "port $port has no pins"
      continue
    }
    if {[llength $previous] && [lindex $range 0] <= [lindex $previous 1]} {
      lappend out_of_order [format "port %d starts at x %.3f, inside port %d (up to %.3f)" $port [lindex $range 0] [expr {$port - 1}] [lindex $previous 1]]
    }
    set previous $range
  }
  judge [expr {![llength $out_of_order]}] "FIS ports west to east in port order: [llength $out_of_order] out of order[examples $out_of_order]"

  set intake [span [lsearch -all -inline -regexp [dict keys $ports] {^(db|msix|err)_}] 0]
  set axi [span [lsearch -all -inline -regexp [dict keys $ports] {^axi_}] 0]
  judge [expr {[llength $intake] && [llength $axi] && [lindex $intake 1] < [lindex $axi 0]}] \
    "doorbell, MSI-X and error pins west of the AXI pins: x [join [lmap x $intake {format %.3f $x}] { to }] and [join [lmap x $axi {format %.3f $x}] { to }] um"
  set middle [expr {$die_height / 2.0}]
  set root [span {clk_core div_sync} 1]
  judge [expr {[llength $root] == 2 && abs([lindex $root 0] - $middle) <= 3.0 && abs([lindex $root 1] - $middle) <= 3.0}] \
    "clk_core and div_sync within 3 um of the west edge's middle ($middle um): y [join [lmap y $root {format %.3f $y}] { to }] um"

  # Obstructions
  # M1 to M7 carry the block's signals and must be obstructed over the
  # whole outline but the margin. M9 holds only the supply straps, which
  # an obstruction there would bury.
  set margin 2.16
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [lsearch -all -inline -index 0 $obstructions $layer]
    set covered 0
    foreach box $boxes {
      lassign $box - x1 y1 x2 y2
      if {$x1 <= $margin && $y1 <= $margin && $x2 >= $die_width - $margin && $y2 >= $die_height - $margin} { set covered 1 }
    }
    judge $covered "$layer obstructed over the core: [llength $boxes] rectangles"
  }
  set buried 0
  foreach box [lsearch -all -inline -index 0 $obstructions M9] {
    lassign $box - x1 y1 x2 y2
    foreach name {VDD VSS} {
      if {![dict exists $pins $name]} continue
      foreach strap [dict get $pins $name shapes] {
        lassign $strap - sx1 sy1 sx2 sy2
        if {$x1 < $sx2 && $sx1 < $x2 && $y1 < $sy2 && $sy1 < $y2} { incr buried }
      }
    }
  }
  judge [expr {$buried == 0}] "no M9 obstruction over a supply strap: $buried straps covered"
  finish
}

# MODEL AGAINST THE BLOCK
# The block's own timing at one corner: the views' netlist and SPEF with the
# functional SDC, divided clocks included, and no driving cell on the clock
# port, as the model is written. Setup and hold at an input are the data
# delay from the port less the capture clock's delay, plus the register's
# setup or hold time, at the worst endpoint. An output's arc is its latest
# arrival after the clk_core edge at the SDC's port load. Each model arc
# must lie within 2% or 2 ps of the block's value.
# write_timing_model leaves the SDC's derates and uncertainty out, so the
# model is compared with the block timed without derates. What the sign-off
# derates add at each port is written to the report for the integrator.
set corner $part
set tolerance_ps 2.0
set tolerance_pct 2.0
set checked_ports {db_valid axi_rvalid axi_arvalid fis_rx_data[0] fis_tx_valid[0]}

set sdc_text [read_file $::env(FUNC_SDC)]
set replaced [regsub {(\nset_driving_cell [^\n]*)\[all_inputs\]\n} $sdc_text "\\1\[all_inputs -no_clocks\]\n" sdc_text]
if {$replaced != 1} { error "views_check: no set_driving_cell on \[all_inputs\] in $::env(FUNC_SDC)" }
if {![regexp {\nset_load (\S+) \[all_outputs\]} $sdc_text -> output_load]} {
  error "views_check: no set_load on \[all_outputs\] in $::env(FUNC_SDC)"
}
set check_sdc $views_dir/check_$corner.sdc
set file [open $check_sdc w]
puts -nonewline $file $sdc_text
close $file

open_design $views_dir/nsb.v [list $corner]
set ::clock_tree_built 1
read_constraints $check_sdc
set_propagated_clock [all_clocks]
read_spef $views_dir/nsb_$corner.spef

# A driver that the SPEF leaves out counts only when its net has a load:
# unused SRAM outputs, ports and spare ties have none. A driver whose RC
# network misses one of its loads counts always.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "views_check: unreadable report_parasitic_annotation"
}
set loaded {}
set partial_drivers {}
set section ""
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
    continue
  }
  if {[string match "Found * unannotated drivers*" $line]} {
    set section unannotated
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} {
    lappend partial_drivers $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "views_check: unannotated driver $name is neither a pin nor a port"
  }
  if {![llength $net] || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} { lappend loaded $name }
}
judge [expr {![llength $loaded] && $partial == 0}] \
  "SPEF annotates every loaded net of the netlist at $corner: [llength $loaded] of $listed unannotated drivers have loads[examples $loaded], $partial drivers miss a load[examples $partial_drivers]"

# Liberty groups
# The body of the first group after start whose header matches the pattern
# (up to its opening brace), found by matching braces, and where it ends.
proc group_body {text pattern {start 0}} {
  if {![regexp -indices -start $start "$pattern\\s*\\\{" $text match]} { return {} }
  set depth 1
  set first [expr {[lindex $match 1] + 1}]
  for {set index $first} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} { return [list [string range $text $first [expr {$index - 1}]] $index] }
    }
  }
  error "views_check: unbalanced braces after $pattern"
}

proc numbers {text} { return [lmap value [split [string map {\" "" " " ""} $text] ,] {expr {double($value)}}] }

# The model's value of one arc to clk_core: timing type, then rise or fall.
# A table is interpolated linearly at the load.
proc model_arc {library pin type transition load} {
  regsub -all {[][\\.*+?(){}^$|]} $pin {\\&} name
  lassign [group_body $library "pin\\(\\s*\"?$name\"?\\s*\\)"] body
  if {$body eq ""} { return "" }
  set table_name [dict get {setup_rising {rise rise_constraint fall fall_constraint} hold_rising {rise rise_constraint fall fall_constraint}
    rising_edge {rise cell_rise fall cell_fall}} $type $transition]
  set start 0
  while {[llength [set found [group_body $body {timing\(\s*\)} $start]]]} {
    lassign $found timing start
    if {![regexp {timing_type\s*:\s*(\w+)\s*;} $timing -> found_type] || $found_type ne $type} continue
    if {![regexp {related_pin\s*:\s*"?clk_core"?\s*;} $timing]} continue
    lassign [group_body $timing "$table_name\\(\[^)\]*\\)"] table
    if {![regexp {values\s*\(([^)]*)\)} $table -> values]} { return "" }
    set values [numbers $values]
    if {![regexp {index_1\s*\(([^)]*)\)} $table -> index]} { return [lindex $values 0] }
    set index [numbers $index]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }
  return ""
}

# The block's own value, in ps, and the endpoint or launch register that
# sets it. An output's min side is its earliest arrival.
proc block_arc {port type transition side} {
  set key [expr {$type eq "rising_edge" ? "-${transition}_to" : "-${transition}_from"}]
  set ends [find_timing_paths $key [get_ports $port] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set where ""
  foreach end $ends {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] arrival]
    set last [get_property [lindex $points end] arrival]
    if {$type eq "rising_edge"} {
      # OpenSTA counts an arrival from the launching edge in the first
      # period, and every functional clock rises at time 0.
      set value $last
      set place [get_full_name [get_property $end startpoint]]
    } else {
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set margin [expr {[$end margin] * 1e12}]
      set delay [expr {$last - $first}]
      set value [expr {$type eq "setup_rising" ? $delay - $latency + $margin : $latency - $delay + $margin}]
      set place [get_full_name [get_property $end endpoint]]
    }
    set later [expr {$type ne "rising_edge" || $side eq "max"}]
    if {$worst eq "" || ($later ? $value > $worst : $value < $worst)} {
      set worst $value
      set where $place
    }
  }
  return [list $worst $where [llength $ends]]
}

# Arcs of the checked ports: port, timing type, transition and side.
set arcs {}
foreach port $checked_ports {
  if {![llength [get_ports -quiet $port]]} {
    judge 0 "port $port exists in the netlist"
    continue
  }
  if {[get_property [get_ports $port] direction] eq "input"} {
    set sides {setup_rising max hold_rising min}
  } else {
    set sides {rising_edge max rising_edge min}
  }
  foreach {type side} $sides {
    foreach transition {rise fall} { lappend arcs [list $port $type $transition $side] }
  }
}

foreach arc $arcs { set signoff($arc) [block_arc {*}$arc] }
unset_timing_derate
foreach arc $arcs { set underated($arc) [block_arc {*}$arc] }

set library [read_file $views_dir/nsb_$corner.lib]
if {![regexp {cell\s*\(\s*"?nsb"?\s*\)} $library]} { error "views_check: nsb_$corner.lib has no cell nsb" }
set report [open $views_dir/check_$corner.rpt w]
puts $report "timing model against the block at $corner, in ps"
puts $report "block: without derates, as the model is written; sign-off: with the SDC's derates"
puts $report ""
puts $report [format "%-16s %-12s %-5s %-4s %9s %9s %9s %9s  %s" port arc edge side model block sign-off derates "worst endpoint or launch"]
set largest {setup_rising 0.0 hold_rising 0.0 rising_edge 0.0}
foreach arc $arcs {
  lassign $arc port type transition side
  set model [model_arc $library $port $type $transition $output_load]
  lassign $underated($arc) block where count
  lassign $signoff($arc) derated
  set label "$corner $port $type $transition"
  set shown [lmap value [list $model $block $derated] {expr {$value eq "" ? "-" : [format %.1f $value]}}]
  set share [expr {$block eq "" || $derated eq "" ? "-" : [format %.1f [expr {abs($derated - $block)}]]}]
  puts $report [format "%-16s %-12s %-5s %-4s %9s %9s %9s %9s  %s" $port $type $transition $side {*}$shown $share $where]
  if {$share ne "-" && $share > [dict get $largest $type]} { dict set largest $type $share }

  # The model has one clock-to-output arc, written from the latest
  # arrival, so an output's earliest arrival is reported only.
  if {$type eq "rising_edge" && $side eq "min"} continue
  if {$model eq "" || $block eq ""} {
    judge 0 "$label: model [lindex $shown 0], block [lindex $shown 1] ([expr {$model eq {} ? {no arc in the model} : {no path in the block}}])"
    continue
  }
  set difference [expr {$model - $block}]
  set allowed [expr {max($tolerance_ps, abs($block) * $tolerance_pct / 100.0)}]
  judge [expr {abs($difference) <= $allowed}] [format "%s: model %.1f ps, block %.1f ps, difference %.1f (allowed %.1f) over %d paths, worst at %s" \
    $label $model $block $difference $allowed $count $where]
}
close $report
puts [format "note: the sign-off derates add up to %.1f ps to setup and %.1f ps to hold at the checked inputs, and move the checked outputs by up to %.1f ps (%s)" \
  [dict get $largest setup_rising] [dict get $largest hold_rising] [dict get $largest rising_edge] $views_dir/check_$corner.rpt]
finish
