# Flat synthesis gives one gate to each enable, and some gates clock several
# hundred registers spread over 300 um. The builder hangs a tree of three
# levels behind each such gate, and those branches set the skew (tree-3:
# clk_host 124 ps at SS, 79 ps with the copies). Each leaf gate is copied so
# that every copy clocks one compact group, found by halving the group at
# its median across the longer side. A gate whose group needs no split is
# moved to the centre of its registers as well. Until pass-14, 182 of 767
# gates kept the place that global placement gave them: 73 gates stood more
# than 10 um from their registers' centre and 11 more than 30 um, up to
# 89.5 um, and those wires gave 161 register clock pins more than 60 ps of
# slew at TT (runs/tree-6.rst).

proc split_sink_group {sinks max_sinks max_extent} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_sinks && $width + $height <= $max_extent} {
    return [list $sinks]
  }
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sink_group [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_extent] \
    [split_sink_group [lrange $sorted $half end] $max_sinks $max_extent]]
}

proc split_clock_gates {block keep_names max_sinks max_extent} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $keep_names} continue
    lappend gates $inst
  }

  set copies 0
  set split 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    foreach pin [$gated_net getITerms] {
      if {[$pin isOutputSignal]} continue
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $pin $x $y]
    }
    if {[llength $sinks] < 2} continue
    set groups [split_sink_group $sinks $max_sinks $max_extent]
    if {[llength $groups] > 1} { incr split }

    set master [$gate getMaster]
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]

      # The first group keeps the gate and its net
      if {$index == 0} {
        $gate setLocation $centre_x $centre_y
        incr index
        continue
      }
      set name [$gate getName]_copy_$index
      set copy [odb::dbInst_create $block $master $name]
      foreach pin [$gate getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name eq "GCLK"} continue
        set net [$pin getNet]
        if {$net ne "NULL"} { [$copy findITerm $pin_name] connect $net }
      }
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      $copy_net setSigType [$gated_net getSigType]
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $copy_net
      }
      $copy setLocation $centre_x $centre_y
      $copy setPlacementStatus PLACED
      incr copies
      incr index
    }
  }
  puts "clock gate split: $split of [llength $gates] leaf gates split, $copies copies added"
}
