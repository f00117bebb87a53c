# SLOW ARRIVALS
# Latest rising arrival at the slow corner of a clock pin, for its one
# functional clock, counted from that clock's own edge.
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  set clock ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
      set clock $path_clock
    }
  }
  $paths finish
  if {$latest eq ""} { return "" }
  return [expr {($latest - [[sta::find_clock $clock] time rise]) * 1e12}]
}

# TREE ROOT OF A SINK
# Walk up through tree buffers and leaf clock gates to the root gate or to
# the entry buffer, remembering each net's root on the way.
proc tree_root {net} {
  global tree_root_of
  set name [$net getName]
  if {[info exists tree_root_of($name)]} { return $tree_root_of($name) }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set root port
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_clocks\.(u_\w+_gate)\.u_cell$} [$inst getName] -> gate]} {
      set root $gate
    } elseif {[$inst getName] eq "clock_entry"} {
      set root entry
    } elseif {[string match BUF* $master]} {
      set root [tree_root [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set root [tree_root [[$inst findITerm CLK] getNet]]
    } else {
      set root other
    }
  }
  set tree_root_of($name) $root
  return $root
}

proc mean_arrivals {} {
  global tree_root_of
  array unset tree_root_of
  report_wns > /dev/null
  set sinks [sta::all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getName] in {clk wclk rclk}} { lappend sinks [get_pins [$inst getName]/[[$pin getMTerm] getName]] }
    }
  }
  set seen {}
  set sum {}
  set count {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [string match ICG* [[[$db_pin getInst] getMaster] getName]]} continue
    set time [slow_arrival $pin]
    if {$time eq ""} continue
    set root [tree_root [$db_pin getNet]]
    dict incr count $root
    dict set sum $root [expr {[dict exists $sum $root] ? [dict get $sum $root] + $time : $time}]
  }
  set means {}
  dict for {root total} $sum { dict set means $root [expr {$total / [dict get $count $root]}] }
  return [list $means $count]
}

# DOMAIN BALANCE
# Each root gate's registers are brought to the mean arrival of the
# registers under the entry buffer (clk_core's own), by buffers ahead of
# that gate alone. The always-on gates' small trees need the most.
proc balance_root_gates {} {
  lassign [mean_arrivals] means counts
  puts "clock balance: before, mean arrival by root [dict map {root time} $means {format %.1f $time}], sinks $counts"
  set core [dict get $means entry]
  dict for {root mean} $means {
    if {![string match u_*_gate $root]} continue
    set lack [expr {$core - $mean}]
    set pin [get_pins u_clocks.$root.u_cell/CLK]
    set start [slow_arrival $pin]
    set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {ord::dbu_to_microns $value}]
    set added 0
    while {$lack > 10.0 && $added < 24} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location $location -buffer_name ${root}_balance -net_name ${root}_balance
      incr added
      report_wns > /dev/null
      if {[slow_arrival $pin] - $start >= $lack - 6.0} break
    }
    puts "clock balance: $root lacked [format %.1f $lack] ps, $added buffers added"
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [mean_arrivals] means counts
  puts "clock balance: after, mean arrival by root [dict map {root time} $means {format %.1f $time}]"
}
