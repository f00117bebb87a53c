# Each chain is stitched at global placement in a serpentine over the core,
# so neighbours in a chain often hang on different leaves of the finished
# tree, and the skew between leaves made 6,500 of pass-10's 15,500 hold
# buffers. Once the tree is built, every chain keeps its flops but visits
# them leaf by leaf, so that all but one shift hop per leaf stays on one
# clock net.
set block [ord::get_db_block]
set chain_count 16

proc scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Follow a scan input back through buffers to the flop or port behind it.
proc scan_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $net] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none $net] }
    set inst [$driver getInst]
    if {[scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} { return [list flop $inst] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return [list none $net] }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $net]
}

# CHAINS AS STITCHED
array set next_of {}
array set head_of {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} continue
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source
  if {$kind eq "flop"} {
    set next_of([$source getName]) $inst
  } elseif {$kind eq "port"} {
    set head_of([$source getName]) $inst
  } else {
    error "scan reorder: [$inst getName]/SI has no scan source"
  }
}

proc leaf_key {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Visit points greedily from a start point, nearest first.
proc nearest_order {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach item $items {
      set d [distance $here [lindex $item 1]]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

# Domains as the stitcher listed them
set chain_domain [dict create]
set in [open $build_dir/scan_chains.txt]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "chain"} { dict set chain_domain [lindex $line 1] [lindex $line 2] }
}
close $in

set report [open $build_dir/scan_chains.txt w]
set hops_before 0
set hops_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {![info exists head_of([$head_net getName])]} {
    error "scan reorder: scan_in\[$chain\] drives no scan flop"
  }
  set members {}
  set inst $head_of([$head_net getName])
  while {1} {
    lappend members $inst
    if {![info exists next_of([$inst getName])]} break
    set inst $next_of([$inst getName])
    if {[llength $members] > 100000} { error "scan reorder: chain $chain loops" }
  }
  set tail_gate [$block findInst scan_out_gate_$chain]
  if {$tail_gate eq "NULL"} { error "scan reorder: no scan_out_gate_$chain" }
  lassign [scan_source [[$tail_gate findITerm B] getNet]] kind last
  if {$kind ne "flop" || $last ne [lindex $members end]} {
    error "scan reorder: chain $chain does not end at scan_out_gate_$chain"
  }

  # Leaf groups, ordered from the chain's first flop, then the flops of
  # each group from the one nearest the group before.
  set groups [dict create]
  set previous_leaf ""
  foreach inst $members {
    set leaf [leaf_key $inst]
    if {$leaf ne $previous_leaf} { incr hops_before }
    set previous_leaf $leaf
    dict lappend groups $leaf [list $inst [$inst getLocation]]
  }
  set group_items {}
  dict for {leaf flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1 0]
      incr sum_y [lindex $flop 1 1]
    }
    set count [llength $flops]
    lappend group_items [list $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  }
  set here [[lindex $members 0] getLocation]
  set ordered {}
  foreach group [nearest_order $group_items $here] {
    foreach flop [nearest_order [dict get $groups [lindex $group 0]] $here] {
      lappend ordered [lindex $flop 0]
      set here [lindex $flop 1]
    }
    incr hops_after
  }
  if {[llength $ordered] != [llength $members]} {
    error "scan reorder: chain $chain lost flops"
  }

  # RESTITCH
  # The new first flop takes the net that fed the old one, so the port's
  # input buffer stays at the head of the chain.
  set previous_net [[[lindex $members 0] findITerm SI] getNet]
  foreach inst $ordered {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  set tail_pin [$tail_gate findITerm B]
  $tail_pin disconnect
  $tail_pin connect $previous_net
  puts $report "chain $chain [dict get $chain_domain $chain] [llength $ordered] [join [lmap inst $ordered {$inst getName}] { }]"
}
close $report

# Buffers that only fed scan inputs are left without loads.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan reorder: leaf changes along the chains $hops_before before, $hops_after after, $removed idle buffers removed"
