# CLOCK BUFFERS
proc clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Equal steps from a driver to a point, the last cell at the point
proc clock_trunk {block master name net from_x from_y to_x to_y stages} {
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}]
    set y [expr {$from_y + ($to_y - $from_y) * $stage / double($stages)}]
    set net [clock_buffer $block $master ${name}_$stage $net $x $y]
  }
  return $net
}

# BRANCHES
# The box is halved across its longer side at each level. A branch gets a
# buffer at the centre of its box, and at the last level that buffer is the
# tap, which takes the leaf cells of its box. Boxes without leaf cells get
# no branch. Each leaf is a list of pin, x and y.
proc clock_branch {block name net box leaves depth tap_depth masters} {
  lassign $box x0 y0 x1 y1
  set master [lindex $masters [expr {min($depth, [llength $masters]) - 1}]]
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  if {$depth == $tap_depth} {
    set out [clock_buffer $block $master [string map {clock_trunk clock_tap} $name] $net $centre_x $centre_y]
    foreach leaf $leaves {
      set pin [lindex $leaf 0]
      $pin disconnect
      $pin connect $out
    }
    lappend ::clock_tap_nets [$out getName]
    return
  }
  set out [clock_buffer $block $master $name $net $centre_x $centre_y]
  foreach {child child_leaves} [clock_halves $box $leaves] suffix {0 1} {
    if {[llength $child_leaves]} {
      clock_branch $block ${name}_$suffix $out $child $child_leaves [expr {$depth + 1}] $tap_depth $masters
    }
  }
}

proc clock_halves {box leaves} {
  lassign $box x0 y0 x1 y1
  set low {}
  set high {}
  if {$x1 - $x0 >= $y1 - $y0} {
    set cut [expr {($x0 + $x1) / 2}]
    set boxes [list [list $x0 $y0 $cut $y1] [list $cut $y0 $x1 $y1]]
    set axis 1
  } else {
    set cut [expr {($y0 + $y1) / 2}]
    set boxes [list [list $x0 $y0 $x1 $cut] [list $x0 $cut $x1 $y1]]
    set axis 2
  }
  foreach leaf $leaves {
    if {[lindex $leaf $axis] < $cut} { lappend low $leaf } else { lappend high $leaf }
  }
  return [list [lindex $boxes 0] $low [lindex $boxes 1] $high]
}

# Every load of a net but its driver, with the location of its cell.
proc clock_leaves {net} {
  set leaves {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    lappend leaves [list $pin $x $y]
  }
  return $leaves
}
