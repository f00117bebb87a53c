source $::env(FLOW_DIR)/setup.tcl

# SESSION
# One corner a session, because a generated clock's latency mixes corners
# when several are loaded.
set corner slow
if {[info exists ::env(CHECK_CORNER)]} { set corner $::env(CHECK_CORNER) }
if {$corner ni {slow fast}} { error "CHECK_CORNER must be slow or fast, not $corner" }
set database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set out_dir $build_dir/reports/clock
if {[info exists ::env(CHECK_OUT)]} { set out_dir $::env(CHECK_OUT) }
file mkdir $out_dir
open_design $database [list $corner]
set block [ord::get_db_block]

# LIMITS
# Figures of the specification, in ps.
array set insertion_limit {clk_core 350 clk_host 420 clk_sata 420}
set skew_limit 80
set pair_limit 20
set divided_clocks {clk_host clk_sata}
set functional_clocks {clk_core clk_host clk_sata}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the clocks exist, so that clock nets take the clock wire
# resistance. Defining clocks again would drop the estimates of clock nets.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  if {$routed} {
    set parasitics "extracted from the routed wires, read from $::env(CHECK_SPEF)"
  } else {
    set parasitics "read from $::env(CHECK_SPEF) on a database without wires"
  }
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted with the kit's rcx rules"
} else {
  set_parasitics_estimates
  estimate_parasitics -placement
  set parasitics "placement estimates (the database is not routed)"
}

sta::worst_slack_cmd max

# SINKS
# Register clock pins, then the SRAM clock pins that OpenSTA does not count
# as register pins (the regfile's write clock).
set sinks {}
set macro_count 0
foreach pin [sta::all_registers -clock_pins] {
  lappend sinks $pin
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { incr macro_count }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
    if {$pin ni $sinks} {
      lappend sinks $pin
      incr macro_count
    }
  }
}
set register_count [expr {[llength $sinks] - $macro_count}]

# ARRIVALS
# Late arrival of the rising clock edge at each sink, less the edge time, so
# a divided clock counts from the clk_core port edge that it passes.
set unclocked {}
set doubly_clocked {}
foreach clock $functional_clocks {
  set arrivals($clock) {}
  set edge_time($clock) [[sta::find_clock $clock] time rise]
}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    if {$clock ni $functional_clocks} continue
    set time [expr {([$path arrival] - $edge_time($clock)) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
  }
  $paths finish
  set name [get_full_name $pin]
  set instance [get_full_name [$pin instance]]
  if {[dict size $found] == 0} {
    lappend unclocked $name
    continue
  }
  if {[dict size $found] > 1} { lappend doubly_clocked $name }
  dict for {clock time} $found {
    lappend arrivals($clock) [list $time $name]
    set arrival_of($instance,$clock) $time
  }
}

# Every sink's arrival, for reading the tree
set arrival_file [open $out_dir/clock_arrivals_$corner.txt w]
foreach clock $functional_clocks {
  foreach item [lsort -real -index 0 $arrivals($clock)] {
    puts $arrival_file [format "%s %.1f %s" $clock {*}$item]
  }
}
close $arrival_file

# TREE STRUCTURE
# Walk the clock nets from the root port through buffers, inverters and clock
# gates. Every sink must be reached. Before the tree is built each root gate
# drives thousands of sinks, while the builder's clusters stay near 150, so
# a net with more than 500 loads is taken as having no tree below it.
set fanout_limit 500
set buffers 0
set gates 0
set reached 0
set other_loads {}
set largest_fanout 0
set largest_net ""
set work [list [[$block findBTerm clk_core] getNet]]
set visited {}
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      incr buffers
    } elseif {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      incr reached
      continue
    } else {
      lappend other_loads "[$inst getName] ($master)"
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
    }
  }
  if {$loads > $largest_fanout} {
    set largest_fanout $loads
    set largest_net [$net getName]
  }
}

# RESULTS
set results {}
proc judge {passed text} {
  global results
  lappend results [list [expr {$passed ? "PASS" : "FAIL"}] $text]
}
proc ps {value} { format %.1f $value }

judge [expr {$buffers > 0 && $largest_fanout <= $fanout_limit}] \
  "tree built: $buffers buffers, largest clock net fanout $largest_fanout on $largest_net (limit $fanout_limit)"
judge [expr {$reached == [llength $sinks]}] \
  "tree reaches every sink: $reached of [llength $sinks] from clk_core"
judge [expr {[llength $unclocked] == 0}] \
  "every sink clocked: [llength $unclocked] sinks without a functional clock"
judge [expr {[llength $doubly_clocked] == 0}] \
  "one clock a sink: [llength $doubly_clocked] sinks with two functional clocks"
judge [string match extracted* $parasitics] "extracted parasitics: $parasitics"

# SKEW REPORT
set report [open $out_dir/clock_skew_$corner.rpt w]
puts $report "clock skew report"
puts $report "database    $database"
puts $report "corner      $corner"
puts $report "parasitics  $parasitics"
puts $report "sinks       $register_count register clock pins, $macro_count macro clock pins"
puts $report "tree        $buffers buffers and inverters, $gates clock gates, largest fanout $largest_fanout ($largest_net)"
puts $report ""
puts $report [format "%-9s %7s %9s %9s %9s %9s  %s" clock sinks min_ps mean_ps max_ps skew_ps "latest sink"]
foreach clock $functional_clocks {
  set times [lsort -real -index 0 $arrivals($clock)]
  if {![llength $times]} {
    puts $report [format "%-9s %7d %9s %9s %9s %9s" $clock 0 - - - -]
    judge 0 "insertion $clock: no sinks"
    continue
  }
  set earliest [lindex $times 0 0]
  lassign [lindex $times end] latest latest_pin
  set sum 0.0
  foreach item $times { set sum [expr {$sum + [lindex $item 0]}] }
  set mean [expr {$sum / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  puts $report [format "%-9s %7d %9s %9s %9s %9s  %s" $clock [llength $times] \
    [ps $earliest] [ps $mean] [ps $latest] [ps $skew] $latest_pin]
  judge [expr {$latest <= $insertion_limit($clock)}] \
    "insertion $clock [ps $latest] ps (limit $insertion_limit($clock))"
  judge [expr {$skew <= $skew_limit}] "skew $clock [ps $skew] ps (limit $skew_limit)"
}
if {[llength $unclocked]} {
  puts $report ""
  puts $report "sinks without a functional clock"
  foreach name [lrange $unclocked 0 49] { puts $report "  $name" }
}
if {[llength $other_loads]} {
  puts $report ""
  puts $report "clock net loads that are neither sinks nor tree cells"
  foreach name [lrange $other_loads 0 49] { puts $report "  $name" }
}
set skew_results $results
set results {}

# CROSSINGS
# Setup and hold on every endpoint between two functional clocks. The worst
# setup and the worst hold path of each endpoint give its register pairs,
# whose launch and capture arrivals are compared.
set path_limit 1000000
proc register_name {pin} {
  if {[get_property $pin is_port]} { return [get_full_name $pin] }
  return [get_full_name [$pin instance]]
}
set pair_lines {}
set crossing_lines {}
set worst_lines {}
set skew_lines {}
foreach {from to} {clk_core clk_host clk_host clk_core clk_core clk_sata clk_sata clk_core clk_host clk_sata clk_sata clk_host} {
  set label "$from->$to"
  set port_paths {}
  set worst(max) ""
  set worst(min) ""
  set worst_at(max) "-"
  set worst_at(min) "-"
  set count(max) 0
  set count(min) 0
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count $path_limit -endpoint_path_count 1]
    set count($side) [llength $ends]
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      set start_pin [get_property $end startpoint]
      set end_pin [get_property $end endpoint]
      if {$worst($side) eq "" || $slack < $worst($side)} {
        set worst($side) $slack
        set worst_at($side) "[register_name $start_pin] -> [register_name $end_pin]"
      }
      if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
        dict set port_paths "[get_full_name $start_pin] [get_full_name $end_pin]" 1
        continue
      }
      set key "[get_full_name [$start_pin instance]] [get_full_name [$end_pin instance]]"
      dict set slacks($label) $key $side $slack
    }
  }

  set largest_difference ""
  set smallest_difference ""
  set worst_pair ""
  set pairs 0
  set unmatched 0
  if {[info exists slacks($label)]} {
    dict for {key values} $slacks($label) {
      lassign $key launch capture
      if {![info exists arrival_of($launch,$from)] || ![info exists arrival_of($capture,$to)]} {
        incr unmatched
        continue
      }
      incr pairs
      set launch_time $arrival_of($launch,$from)
      set capture_time $arrival_of($capture,$to)
      set difference [expr {$launch_time - $capture_time}]
      if {$largest_difference eq "" || abs($difference) > abs($largest_difference)} {
        set largest_difference $difference
        set worst_pair "$launch -> $capture"
      }
      if {$smallest_difference eq "" || abs($difference) < abs($smallest_difference)} { set smallest_difference $difference }
      set setup [expr {[dict exists $values max] ? [ps [dict get $values max]] : "-"}]
      set hold [expr {[dict exists $values min] ? [ps [dict get $values min]] : "-"}]
      lappend pair_lines [list [expr {abs($difference)}] \
        [format "%-18s %9s %9s %9s %9s %9s  %s -> %s" $label [ps $launch_time] [ps $capture_time] \
          [ps $difference] $setup $hold $launch $capture]]
    }
  }

  set setup_text [expr {$worst(max) eq "" ? "-" : [ps $worst(max)]}]
  set hold_text [expr {$worst(min) eq "" ? "-" : [ps $worst(min)]}]
  set difference_text [expr {$largest_difference eq "" ? "-" : [ps $largest_difference]}]
  lappend crossing_lines [format "%-18s %7d %7d %12s %12s %7d %7d %7d %15s" $label $count(max) $count(min) \
    $setup_text $hold_text [dict size $port_paths] $unmatched $pairs $difference_text]
  lappend worst_lines [format "%-18s %-6s %9s  %s" $label setup $setup_text $worst_at(max)]
  lappend worst_lines [format "%-18s %-6s %9s  %s" $label hold $hold_text $worst_at(min)]
  if {"clk_core" in [list $from $to] && ($from in $divided_clocks || $to in $divided_clocks)} {
    set smallest_text [expr {$smallest_difference eq "" ? "-" : [ps [expr {abs($smallest_difference)}]]}]
    set largest_text [expr {$largest_difference eq "" ? "-" : [ps [expr {abs($largest_difference)}]]}]
    lappend skew_lines [format "%-18s %7d %7d %11s %11s  %s" $label $pairs $unmatched $smallest_text $largest_text $worst_pair]
  }

  judge [expr {$worst(max) ne "" && $worst(max) >= 0}] "setup $label worst slack $setup_text ps over $count(max) endpoints"
  judge [expr {$worst(min) ne "" && $worst(min) >= 0}] "hold $label worst slack $hold_text ps over $count(min) endpoints"
  if {$from in $divided_clocks || $to in $divided_clocks} {
    if {$from eq "clk_core" || $to eq "clk_core"} {
      # A register that the arrival table lacks would hide its pair.
      set passed [expr {$pairs > 0 && $unmatched == 0 && abs($largest_difference) <= $skew_limit}]
      judge $passed "crossing skew $label $difference_text ps over $pairs register pairs, $unmatched unknown (limit $skew_limit) at $worst_pair"
      set passed [expr {$pairs > 0 && $unmatched == 0 && abs($largest_difference) <= $pair_limit}]
      judge $passed "pair balance $label $difference_text ps over $pairs register pairs, $unmatched unknown (limit $pair_limit) at $worst_pair"
    }
  }
}

# CROSSING SKEW
# The clk_core registers against the divided clock registers they pair with,
# which belongs in the skew report as well.
puts $report ""
puts $report "skew at crossing registers, launch against capture arrival"
puts $report [format "%-18s %7s %7s %11s %11s  %s" "launch->capture" pairs unknown least_ps largest_ps "largest pair"]
foreach line $skew_lines { puts $report $line }

# CROSSING REPORT
set report_crossing [open $out_dir/clock_crossing_$corner.rpt w]
puts $report_crossing "clock crossing report"
puts $report_crossing "database    $database"
puts $report_crossing "corner      $corner"
puts $report_crossing "parasitics  $parasitics"
puts $report_crossing ""
puts $report_crossing [format "%-18s %7s %7s %12s %12s %7s %7s %7s %15s" "launch->capture" setup hold setup_wns_ps hold_wns_ps ports unknown pairs max_imbalance_ps]
foreach line $crossing_lines { puts $report_crossing $line }
puts $report_crossing ""
puts $report_crossing "worst path of each pair, launch and capture register (or port)"
puts $report_crossing [format "%-18s %-6s %9s  %s" "launch->capture" check slack_ps "launch -> capture"]
foreach line $worst_lines { puts $report_crossing $line }
puts $report_crossing ""
puts $report_crossing "register pairs, largest imbalance first"
puts $report_crossing [format "%-18s %9s %9s %9s %9s %9s  %s" "launch->capture" launch_ps capture_ps diff_ps setup_ps hold_ps "launch -> capture register"]
foreach item [lsort -real -decreasing -index 0 $pair_lines] { puts $report_crossing [lindex $item 1] }
set crossing_results $results

# VERDICT
set failures 0
foreach {handle group} [list $report $skew_results $report_crossing $crossing_results] {
  puts $handle ""
  foreach item $group {
    lassign $item verdict text
    puts $handle "$verdict $text"
    puts "$verdict $text"
    if {$verdict eq "FAIL"} { incr failures }
  }
}
set total [expr {[llength $skew_results] + [llength $crossing_results]}]
foreach handle [list $report $report_crossing] {
  puts $handle ""
  if {$failures} {
    puts $handle "RESULT FAIL $failures of $total targets missed at $corner"
  } else {
    puts $handle "RESULT PASS $total targets met at $corner"
  }
  close $handle
}
puts "clock_report: $out_dir/clock_skew_$corner.rpt and clock_crossing_$corner.rpt"
if {$failures} {
  puts "clock_report: FAIL $failures of $total targets missed at $corner"
  exit 1
}
puts "clock_report: PASS $total targets met at $corner"
