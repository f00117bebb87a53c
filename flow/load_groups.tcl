# LOAD GROUPS
# A group holds the loads of one net that lie within a span (half perimeter,
# um) and gets a buffer of its own. repair_design places its buffers by its
# own Steiner estimate, which on pass-14's database read no pin over 320 ps
# where the global routes read 161 and the routed wires 248 (runs/slew-1.rst),
# so these nets are cut by the positions of their loads instead.

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc points_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Halve a list of {pin x y} along its longer side until each part fits.
proc split_points {points span} {
  if {[llength $points] < 2 || [points_span $points] <= $span} { return [list $points] }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_points [lrange $sorted $half end] $span]
}

# insert_buffer legalises each new buffer on the detailed placer's grid. A
# trial session in which the placer had not yet run stopped there with a
# floating-point exception (pointOffMacro), so a session without a placement
# step runs the placer once first, with every cell locked.
proc prepare_legaliser {block} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  detailed_placement
  foreach inst $placed { $inst setPlacementStatus PLACED }
}

proc load_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    # The database escapes the brackets of hierarchical names, STA does not.
    set pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    lappend points [list $pin {*}[inst_centre $inst]]
  }
  return $points
}

# One buffer for each group, at the group's centre. With repeat set, a
# group that lies farther than the span from the driver gets a chain of
# buffers along the way instead, one for every two spans and at least one
# halfway, so that a long wire is cut. Returns the number of buffers.
proc buffer_groups {net groups buffer span name repeat} {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [inst_centre [$iterm getInst]] }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  lassign $driver driver_x driver_y
  set net_name [string map {\\ {}} [$net getName]]
  set added 0
  foreach group $groups {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]

    # Stops from the loads back towards the driver.
    set stops [list [list $x $y]]
    if {$repeat && $distance > $span} {
      set count [expr {max(1, int(ceil($distance / (2.0 * $span))) - 1)}]
      set stops {}
      for {set stop $count} {$stop >= 1} {incr stop -1} {
        set share [expr {double($stop) / ($count + 1)}]
        lappend stops [list [expr {$driver_x + $share * ($x - $driver_x)}] [expr {$driver_y + $share * ($y - $driver_y)}]]
      }
    }

    set pins [get_pins [lmap point $group {lindex $point 0}]]
    foreach stop $stops {
      if {[llength $pins] > 1} {
        insert_buffer -net $net_name -load_pins $pins -buffer_cell $buffer -location $stop \
          -buffer_name $name -net_name ${name}_net
      } else {
        insert_buffer -load_pins $pins -buffer_cell $buffer -location $stop \
          -buffer_name $name -net_name ${name}_net
      }
      set output [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
      set pins [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
      incr added
    }
  }
  return $added
}

# SCAN ENABLE LEAVES
# Timing-driven global placement buffers scan_en as a chain of BUFx16f up to
# 69 deep, each taking the SE pins along its Steiner tree for as long as the
# estimated slew allows. On the routed wires of pass-14 and pass-16, leaves
# whose pins spanned less than 40 um stayed under 231 ps, leaves of 40 to
# 50 um reached 303 ps and wider ones 437 ps. Each leaf wider than the span
# is cut into groups. scan_mode's leaves feed the clock gates' SE pins and
# are cut by the same span: one that the repairs left at 59 gates read
# 320.04 ps on pass-18's routed wires, over the 320 ps limit.
proc scan_enable_leaves {block port} {
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set feeds_scan 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        set feeds_scan 1
      }
    }
    if {$feeds_scan} { lappend leaves $net }
  }
  return $leaves
}

proc split_scan_enable_leaves {block span buffer {port scan_en}} {
  set split 0
  set added 0
  foreach net [scan_enable_leaves $block $port] {
    set groups [split_points [load_points $net] $span]
    if {[llength $groups] < 2} continue
    incr added [buffer_groups $net $groups $buffer $span ${port}_leaf 0]
    incr split
  }
  puts "scan enable: $split leaves of $port wider than $span um split with $added $buffer"
  return $added
}

# SLOW NETS ON THE GLOBAL ROUTES
# Every data net with a pin over the limit on the parasitics loaded now is
# cut into groups. Clock nets are left to the tree.
proc slow_nets {limit} {
  set_max_transition $limit [current_design]
  set file [file join $::build_dir slow_nets.rpt]
  report_check_types -max_slew -violators > $file
  set in [open $file]
  set report [read $in]
  close $in
  set_max_transition 320 [current_design]
  set nets [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} continue
    set clocked 0
    foreach iterm [$db_net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set clocked 1 }
    }
    if {!$clocked} { dict set nets [$db_net getName] $db_net }
  }
  dict values $nets
}

proc split_slow_nets {limit span buffer} {
  set added 0
  set nets [slow_nets $limit]
  foreach net $nets {
    incr added [buffer_groups $net [split_points [load_points $net] $span] $buffer $span slew_split 1]
  }
  puts "slow nets: [llength $nets] nets over $limit ps split with $added $buffer"
  return $added
}
