# SLOW ARRIVALS
# Latest rising arrival at the slow corner of each register clock pin, by
# clock, counted from the clock's own edge.
proc slow_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]} continue
    if {$path_clock ne $clock} continue
    if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
  }
  $paths finish
  if {$latest eq ""} { return "" }
  return [expr {($latest - [[sta::find_clock $clock] time rise]) * 1e12}]
}

proc mean_arrivals {clocks} {
  report_wns > /dev/null
  foreach clock $clocks {
    set sum($clock) 0.0
    set count($clock) 0
  }
  foreach pin [sta::all_registers -clock_pins] {
    foreach clock $clocks {
      set time [slow_arrival $pin $clock]
      if {$time eq ""} continue
      set sum($clock) [expr {$sum($clock) + $time}]
      incr count($clock)
    }
  }
  set means {}
  foreach clock $clocks { dict set means $clock [expr {$sum($clock) / max(1, $count($clock))}] }
  return $means
}

# DOMAIN BALANCE
# Each domain is {clock gate gate ...}. Buffers go one at a time between the
# entry net and the domain's root gates until the gates' clock pins have
# taken the delay that the domain lacks.
proc balance_domains {args} {
  set clocks [list clk_core {*}[lmap domain $args {lindex $domain 0}]]
  set means [mean_arrivals $clocks]
  puts "clock balance: mean arrivals before [dict map {clock time} $means {format %.1f $time}]"
  set core [dict get $means clk_core]
  foreach domain $args {
    set clock [lindex $domain 0]
    set lack [expr {$core - [dict get $means $clock]}]
    set pins [lmap gate [lrange $domain 1 end] {get_pins u_clocks.$gate.u_cell/CLK}]
    set probe [lindex $pins 0]
    set start [slow_arrival $probe clk_core]
    set added 0
    while {$lack > 10.0 && $added < 20} {
      set net [get_nets -of_objects $probe]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net -load_pins $pins \
        -location [lmap value [[sta::sta_to_db_inst [$probe instance]] getLocation] {ord::dbu_to_microns $value}] \
        -buffer_name ${clock}_balance -net_name ${clock}_balance
      incr added
      report_wns > /dev/null
      set now [slow_arrival $probe clk_core]
      if {[expr {$now - $start}] >= $lack - 5.0} break
    }
    puts "clock balance: $clock lacked [format %.1f $lack] ps, $added buffers added"
  }
  detailed_placement
  estimate_parasitics -placement
  set means [mean_arrivals $clocks]
  puts "clock balance: mean arrivals after [dict map {clock time} $means {format %.1f $time}]"
}
