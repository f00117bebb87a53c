# CLOCK NETS FIRST IN THE GLOBAL ROUTE
# The staging banks leave M6 as the only free horizontal layer over the bank
# row. Routed together with the signals, the clock nets that cross the row
# are bent around the banks (a 98 um trunk took 208 um in pass-14), while
# routed alone they run straight (runs/route-6.rst). The clock nets are
# therefore routed alone first. Their gcell edges lose capacity, the whole
# block is routed, and the clock nets then take back their own routes, so
# that parasitics, repairs and the detailed router's guides all see the
# clock wires that are built.
#
# The global router cannot reroute part of the block after a route of some
# nets alone: an incremental route then stops in GlobalRouter::addDirtyNet
# on the first signal net that a placement change touches. The clock routes
# are therefore carried through a segment file.
proc global_route_clocks_first {work_dir congestion_report} {
  set block [ord::get_db_block]
  set clock_nets {}
  set other_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    } else {
      lappend other_nets $net
    }
  }

  # Clock nets alone
  # set_nets_to_route looks up every name and had not taken the 210,000
  # signal nets after three minutes, so the nets are added directly.
  foreach net $clock_nets { grt::add_net_to_route $net }
  global_route -congestion_iterations 30 -verbose
  set clock_file $work_dir/clock_routes.segments
  write_global_route_segments $clock_file
  set clock_routes [read_route_segments $clock_file]
  set clock_guides [dict create]
  foreach net $clock_nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set clock_guides $net $guides
  }

  # Capacity of the clock gcell edges
  # Each run of edges that the clock routes use takes one adjustment,
  # however many clock nets share it. With one adjustment per segment the
  # derated capacity of M2 and M4 rose instead of falling (runs/route-7.rst).
  set gcell 0
  dict for {name segments} $clock_routes {
    foreach segment $segments {
      lassign $segment x1 y1 layer1 x2 y2 layer2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$layer1 eq $layer2 && $length > 0 && ($gcell == 0 || $length < $gcell)} { set gcell $length }
    }
  }
  set offset [expr {$x1 % $gcell}]
  set edges [dict create]
  dict for {name segments} $clock_routes {
    foreach segment $segments {
      lassign $segment x1 y1 layer1 x2 y2 layer2
      if {$layer1 ne $layer2 || ($x1 == $x2 && $y1 == $y2)} continue
      if {$y1 == $y2} {
        set line "$layer1 y $y1"
        set first [expr {(min($x1, $x2) - $offset) / $gcell}]
        set last [expr {(max($x1, $x2) - $offset) / $gcell}]
      } else {
        set line "$layer1 x $x1"
        set first [expr {(min($y1, $y2) - $offset) / $gcell}]
        set last [expr {(max($y1, $y2) - $offset) / $gcell}]
      }
      for {set index $first} {$index < $last} {incr index} { dict set edges $line $index 1 }
    }
  }
  set tech [ord::get_db_tech]
  set regions 0
  dict for {line indices} $edges {
    lassign $line layer_name axis position
    set layer [$tech findLayer $layer_name]
    set share [expr {double([$layer getPitch]) / $gcell}]
    set level [grt::parse_layer_name $layer_name]
    set run {}
    foreach index [concat [lsort -integer [dict keys $indices]] end] {
      if {[llength $run] && ($index eq "end" || $index != [lindex $run end] + 1)} {
        set low [expr {[lindex $run 0] * $gcell + $offset - 10}]
        set high [expr {([lindex $run end] + 1) * $gcell + $offset + 10}]
        if {$axis eq "y"} {
          grt::add_region_adjustment $low [expr {$position - 10}] $high [expr {$position + 10}] $level $share
        } else {
          grt::add_region_adjustment [expr {$position - 10}] $low [expr {$position + 10}] $high $level $share
        }
        incr regions
        set run {}
      }
      if {$index ne "end"} { lappend run $index }
    }
  }
  puts "clock routes: [llength $clock_nets] clock nets on [dict size $edges] gcell lines, $regions capacity adjustments"

  # Whole block
  # The router adds to its list of nets, so this route takes the clock nets
  # as well. Their routes from it are replaced below.
  foreach net $other_nets { grt::add_net_to_route $net }
  global_route -congestion_iterations 30 -congestion_report_file $congestion_report -verbose

  # Clock nets take back their own routes
  set whole_file $work_dir/whole_routes.segments
  set merged_file $work_dir/merged_routes.segments
  write_global_route_segments $whole_file
  set in [open $whole_file]
  set out [open $merged_file w]
  set skip 0
  while {[gets $in line] >= 0} {
    if {$skip} {
      if {$line eq ")"} { set skip 0 }
      continue
    }
    if {$line ne "(" && $line ne ")" && [llength $line] == 1 && [dict exists $clock_routes $line]} {
      puts $out "$line\n("
      foreach segment [dict get $clock_routes $line] { puts $out $segment }
      puts $out ")"
      dict unset clock_routes $line
      set skip 1
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {[dict size $clock_routes]} {
    error "clock routes: [dict size $clock_routes] clock nets missing from the whole route"
  }
  read_global_route_segments $merged_file
  file delete $clock_file $whole_file $merged_file

  # The segments replace the routes in memory only. The detailed router
  # reads the guides in the database, so the clock nets get back the guides
  # of their own route as well.
  dict for {net guides} $clock_guides {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach item $guides {
      lassign $item layer via_layer x_low y_low x_high y_high congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
}

# Segments of each net from write_global_route_segments
proc read_route_segments {file_name} {
  set routes [dict create]
  set in [open $file_name]
  set name ""
  while {[gets $in line] >= 0} {
    if {$line eq "(" || $line eq ")"} continue
    if {[llength $line] == 1} {
      set name $line
      dict set routes $name {}
      continue
    }
    dict lappend routes $name $line
  }
  close $in
  return $routes
}
