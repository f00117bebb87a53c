set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# CLOCK DOMAIN OF A CLOCK NET
# Walk up through the clock gates to the root port or a clock unit gate.
proc clock_domain {net} {
  global domain_of_net
  if {[info exists domain_of_net($net)]} { return $domain_of_net($net) }
  set domain ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk_core"} { set domain core }
  }
  foreach iterm [$net getITerms] {
    if {$domain ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master_name [[$driver getMaster] getName]
    if {[string match *u_clocks*u_host_*_gate* [$driver getName]]} {
      set domain host
    } elseif {[string match *u_clocks*u_sata_*_gate* [$driver getName]]} {
      set domain sata
    } elseif {[string match ICG* $master_name] || [string match BUF* $master_name]} {
      set input [expr {[string match ICG* $master_name] ? "CLK" : "A"}]
      set domain [clock_domain [[$driver findITerm $input] getNet]]
    }
  }
  if {$domain eq ""} {
    error "scan stitch: clock net [$net getName] reaches no known clock root"
  }
  set domain_of_net($net) $domain
  return $domain
}

# FLOPS BY DOMAIN
array set flops {core {} host {} sata {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lappend flops([clock_domain $clock_net]) $inst
}
set total 0
foreach domain {core host sata} { incr total [llength $flops($domain)] }

# CHAINS PER DOMAIN
# Each domain starts with one chain, and each further chain goes to the
# domain whose chains are then longest, which keeps the longest chain short.
array set chains {core 1 host 1 sata 1}
for {set given 3} {$given < $chain_count} {incr given} {
  set longest core
  foreach domain {host sata} {
    if {double([llength $flops($domain)]) / $chains($domain) > double([llength $flops($longest)]) / $chains($longest)} {
      set longest $domain
    }
  }
  incr chains($longest)
}

# PLACEMENT ORDER
# A serpentine over 10 um strips keeps each chain's hops short.
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set strip [expr {int([ord::dbu_to_microns $y] / 10.0)}]
  set along [expr {$strip % 2 ? -$x : $x}]
  return [list $strip $along]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set scan_mode_net [port_net scan_mode]
set and_master [$db findMaster $scan_and_cell]
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach domain {core host sata} {
  set keyed {}
  foreach inst $flops($domain) { lappend keyed [list [serpentine_key $inst] $inst] }
  set ordered {}
  foreach entry [lsort -command {apply {{a b} {
      set ka [lindex $a 0]
      set kb [lindex $b 0]
      if {[lindex $ka 0] != [lindex $kb 0]} { return [expr {[lindex $ka 0] - [lindex $kb 0]}] }
      return [expr {[lindex $ka 1] < [lindex $kb 1] ? -1 : [lindex $ka 1] > [lindex $kb 1]}]
    }}} $keyed] {
    lappend ordered [lindex $entry 1]
  }

  set count [llength $ordered]
  for {set part 0} {$part < $chains($domain)} {incr part} {
    set first [expr {$part * $count / $chains($domain)}]
    set last [expr {($part + 1) * $count / $chains($domain) - 1}]
    set members [lrange $ordered $first $last]

    # Head on scan_in, then each flop's SI from the QN before it. SDFH has
    # only QN, so every stage of a chain inverts.
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }

    # Tail through an AND with scan_mode, in place of the RTL's constant.
    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set old_driver [$iterm getInst]
      $iterm disconnect
      set driving 0
      foreach other [$old_driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set driving 1 }
      }
      if {!$driving} { odb::dbInst_destroy $old_driver }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $scan_mode_net
    [$gate findITerm B] connect $previous
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED

    puts $report "chain $chain $domain [llength $members] [join [lmap inst $members {$inst getName}] { }]"
    puts "scan stitch: chain $chain, $domain, [llength $members] flops"
    incr chain
  }
}
close $report
