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
# Each root gate's registers are brought to the mean arrival of the latest
# main root's registers by buffers ahead of that gate alone. The always-on
# gates' small trees need the most. The clock unit's own registers stay on
# the entry net.
proc balance_root_gates {} {
  lassign [mean_arrivals] means counts
  puts "clock balance: before, mean arrival by root [dict map {root time} $means {format %.1f $time}], sinks $counts"

  # The latest of the three main roots sets the target, since a balance
  # buffer can only delay a root. Held to the core root's mean, the divided
  # main roots stayed 22 to 27 ps after it in pass-7.
  set target 0.0
  foreach root {u_core_main_gate u_host_main_gate u_sata_main_gate} {
    set target [expr {max($target, [dict get $means $root])}]
  }

  # The clock unit's own registers hang on the entry net below the first
  # buffer of their tree. Buffers ahead of that buffer bring them to the
  # same mean, since they capture words and levels from every domain. This
  # comes first, while the entry net drives only the root gates and that tree.
  if {[dict exists $means entry]} {
    set loads {}
    set entry_net [get_nets -of_objects [get_pins u_clocks.u_core_main_gate.u_cell/CLK]]
    foreach pin [get_pins -of_objects $entry_net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {![string match u_clocks.u_*_gate.u_cell/* $name] && ![string match *_balance* $name]} { lappend loads $pin }
    }
    # The entry registers are measured themselves at each step, because the
    # group mean of mean_arrivals read 100 ps late on the leaf buffers of
    # tree-4 and the chain came out that much short.
    set registers {}
    set work [lmap load $loads {sta::sta_to_db_inst [$load instance]}]
    while {[llength $work]} {
      set inst [lindex $work 0]
      set work [lrange $work 1 end]
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      foreach pin [[$out getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        set load_inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "CLK" && [string match SDF* [[$load_inst getMaster] getName]]} {
          lappend registers [get_pins [$load_inst getName]/CLK]
        } elseif {[string match BUF* [[$load_inst getMaster] getName]]} {
          lappend work $load_inst
        }
      }
    }
    if {[llength $registers] == 0} { error "clock balance: no registers behind the entry net's leaf buffers" }
    set entry_mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {slow_arrival $pin}]] / [llength $registers]}]
    set lack [expr {$target - $entry_mean}]
    set first [lindex $loads 0]
    set start [slow_arrival $first]
    set location [lmap value [[sta::sta_to_db_inst [$first instance]] getLocation] {ord::dbu_to_microns $value}]
    set added 0
    while {$lack > 10.0 && $added < 24} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $first] -load_pins $loads \
        -location $location -buffer_name entry_balance -net_name entry_balanced
      incr added
      report_wns > /dev/null
      if {[slow_arrival $first] - $start >= $lack - 6.0} break
    }
    puts "clock balance: [llength $registers] entry registers at [format %.1f $entry_mean] ps lacked [format %.1f $lack] ps, $added buffers added"
  }
  # A root that lacks less than half of one buffer's delay (about 30 ps here)
  # is left early, since one buffer for 13 ps put the core root 20 ps late.
  dict for {root mean} $means {
    if {![string match u_*_gate $root]} continue
    set lack [expr {$target - $mean}]
    set pin [get_pins u_clocks.$root.u_cell/CLK]
    set start [slow_arrival $pin]
    set location [lmap value [[sta::sta_to_db_inst [$pin instance]] getLocation] {ord::dbu_to_microns $value}]
    set added 0
    while {$lack > 16.0 && $added < 24} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location $location -buffer_name ${root}_balance -net_name ${root}_balanced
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

# DELAY CHAINS
# The builder puts a chain of delay buffers ahead of the ungated registers of
# a clock to match its gated branches, and overestimates the gates' delay.
# With strong gates the registers behind a chain still arrived up to 45 ps
# after the same root's other sinks at the slow corner. Each chain is
# shortened by the number of its buffers that this excess amounts to.
proc chain_tail {net} {
  global chain_tail_of
  set name [$net getName]
  if {[info exists chain_tail_of($name)]} { return $chain_tail_of($name) }
  set tail ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match delaybuf_* [$inst getName]]} {
      set tail [$inst getName]
    } elseif {[string match BUF* $master]} {
      set tail [chain_tail [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master] && ![string match u_clocks.* [$inst getName]]} {
      set tail [chain_tail [[$inst findITerm CLK] getNet]]
    }
  }
  set chain_tail_of($name) $tail
  return $tail
}

proc chain_of {tail} {
  set block [ord::get_db_block]
  set chain [list $tail]
  set inst [$block findInst $tail]
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set chain [linsert $chain 0 [$inst getName]]
  }
  return $chain
}

proc trim_delay_chains {} {
  global tree_root_of chain_tail_of
  array unset tree_root_of
  array unset chain_tail_of
  report_wns > /dev/null
  set block [ord::get_db_block]
  set sum {}
  set count {}
  foreach pin [sta::all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set time [slow_arrival $pin]
    if {$time eq ""} continue
    set key [list [tree_root [$db_pin getNet]] [chain_tail [$db_pin getNet]]]
    dict incr count $key
    dict set sum $key [expr {[dict exists $sum $key] ? [dict get $sum $key] + $time : $time}]
  }
  set removed {}
  dict for {key total} $sum {
    lassign $key root tail
    if {$tail eq ""} continue
    set free [list $root ""]
    if {![dict exists $sum $free]} continue
    set excess [expr {$total / [dict get $count $key] - [dict get $sum $free] / [dict get $count $free]}]
    set chain [chain_of $tail]
    set head [$block findInst [lindex $chain 0]]
    set span [expr {[slow_arrival [get_pins $tail/Y]] - [slow_arrival [get_pins [$head getName]/A]]}]
    set step [expr {$span / [llength $chain]}]
    set cut [expr {max(0, min([llength $chain], int(floor($excess / $step + 0.5))))}]
    puts "clock balance: chain $tail of [llength $chain] buffers on $root, [dict get $count $key] sinks [format %.1f $excess] ps late, [format %.1f $step] ps a buffer, $cut removed"
    if {$cut > 0} { lappend removed {*}[lrange $chain 0 [expr {$cut - 1}]] }
  }
  # remove_buffers stopped in findPin on these chains, so each buffer's
  # loads are moved to its input net by odb instead.
  # Chains that branch share their first buffers, which go once.
  set block [ord::get_db_block]
  set removed [lsort -unique $removed]
  foreach name $removed {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach pin [$output_net getITerms] {
      if {[$pin getInst] eq $inst} continue
      $pin disconnect
      $pin connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  puts "clock balance: [llength $removed] delay buffers removed"
  estimate_parasitics -placement
}

# TAP BALANCE
# The builder gives a tap with many leaf cells one level more than a small
# one, and its registers arrived 40 to 60 ps later at the slow corner
# (tree-5). Within each root, the taps are brought to the latest tap's mean
# arrival by buffers ahead of them. A tap is the first cell below the trunk
# cells and the root gates.
proc tree_tap {net} {
  global tree_tap_of
  set name [$net getName]
  if {[info exists tree_tap_of($name)]} { return $tree_tap_of($name) }
  set tap ""
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set above [[[$inst findITerm A] getNet] getFirstOutput]
      if {$above ne "NULL" && [regexp {^(clock_trunk|u_clocks\.)} [[$above getInst] getName]]} {
        set tap [$inst getName]
      } else {
        set tap [tree_tap [[$inst findITerm A] getNet]]
      }
    } elseif {[string match ICG* $master] && ![string match u_clocks.* [$inst getName]]} {
      set tap [tree_tap [[$inst findITerm CLK] getNet]]
    }
  }
  set tree_tap_of($name) $tap
  return $tap
}

proc balance_taps {} {
  global tree_root_of tree_tap_of
  array unset tree_root_of
  array unset tree_tap_of
  report_wns > /dev/null
  set block [ord::get_db_block]
  set sum {}
  set count {}
  foreach pin [sta::all_registers -clock_pins] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [[[$db_pin getInst] getMaster] isBlock]} continue
    set tap [tree_tap [$db_pin getNet]]
    if {$tap eq ""} continue
    set time [slow_arrival $pin]
    if {$time eq ""} continue
    dict incr count $tap
    dict set sum $tap [expr {[dict exists $sum $tap] ? [dict get $sum $tap] + $time : $time}]
  }
  set taps_of {}
  set target {}
  dict for {tap total} $sum {
    set mean [expr {$total / [dict get $count $tap]}]
    set root [tree_root [[[$block findInst $tap] findITerm A] getNet]]
    dict lappend taps_of $root [list $tap $mean]
    if {![dict exists $target $root] || $mean > [dict get $target $root]} { dict set target $root $mean }
  }
  set added 0
  dict for {root taps} $taps_of {
    set means [lsort -real [lmap item $taps {lindex $item 1}]]
    puts "clock balance: $root, [llength $taps] taps from [format %.1f [lindex $means 0]] to [format %.1f [lindex $means end]] ps"
    foreach item $taps {
      lassign $item tap mean
      set lack [expr {[dict get $target $root] - $mean}]
      set pin [get_pins $tap/A]
      set output [get_pins $tap/Y]
      set start [slow_arrival $output]
      set location [lmap value [[$block findInst $tap] getLocation] {ord::dbu_to_microns $value}]
      set steps 0
      while {$lack > 10.0 && $steps < 8} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects $pin] -load_pins [list $pin] \
          -location $location -buffer_name ${tap}_balance -net_name ${tap}_balanced
        incr steps
        report_wns > /dev/null
        if {[slow_arrival $output] - $start >= $lack - 6.0} break
      }
      incr added $steps
    }
  }
  puts "clock balance: $added buffers ahead of taps"
  detailed_placement
  estimate_parasitics -placement
}
