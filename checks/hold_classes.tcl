# Sort the hold buffers of a database by the path that they delay.
#   HOLD_DB     database after hold repair
#   HOLD_NAMES  instance names of the database before it (cell_kinds.tcl)
# Each chain of new delay cells is followed forward to the pins it feeds and
# back to the cell that drives it. A pin takes the first class that fits:
#   scan      a scan flop's SI pin
#   sram      a macro pin
#   crossing  driven by a register of another clock domain
#   register  any other register pin
#   other     anything else (ports, clock gates)
source $::env(FLOW_DIR)/setup.tcl

foreach variable {HOLD_DB HOLD_NAMES} {
  if {![file exists $::env($variable)]} {
    error "hold_classes: no file $::env($variable)"
  }
}
set old_names [dict create]
set in [open $::env(HOLD_NAMES)]
foreach name [split [read $in] \n] {
  if {$name ne ""} { dict set old_names $name 1 }
}
close $in
if {[dict size $old_names] == 0} {
  error "hold_classes: $::env(HOLD_NAMES) lists no cells"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_new_buffer {inst} {
  global old_names
  if {[dict exists $old_names [$inst getName]]} { return 0 }
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || [string match BUF* $master]}]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

# CLOCK DOMAIN OF A REGISTER
# Walk up the clock pin through buffers, inverters and gates to a root gate
# of the clock unit, whose name gives the domain.
proc clock_domain {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} { return none }
  set net [$pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set cell [$driver getInst]
    set name [$cell getName]
    foreach domain {core host sata} {
      if {[string match "u_clocks.u_${domain}_*" $name]} { return $domain }
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return $name
    }
  }
  return unknown
}

# Return the pins that a buffer chain feeds, and its driving cell.
proc chain_loads {inst} {
  set loads {}
  set work [list $inst]
  while {[llength $work]} {
    set cell [lindex $work 0]
    set work [lrange $work 1 end]
    set net [[$cell findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      if {[is_new_buffer $load]} {
        lappend work $load
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

proc chain_driver {inst} {
  set cell $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set cell [$driver getInst]
    if {![is_new_buffer $cell]} { return $cell }
  }
  return NULL
}

# CLASSES
array set buffers {}
array set pins {}
array set other_loads {}
set heads 0
set total 0
foreach inst [$block getInsts] {
  if {![is_new_buffer $inst]} continue
  incr total
  set master [[$inst getMaster] getName]
  set driver_net [[$inst findITerm A] getNet]
  set driver [expr {$driver_net eq "NULL" ? "NULL" : [$driver_net getFirstOutput]}]
  # Chains are counted once, from the buffer next to the original driver.
  if {$driver ne "NULL" && [is_new_buffer [$driver getInst]]} continue
  incr heads
  set source [chain_driver $inst]
  set source_domain none
  if {$source ne "NULL" && [is_register $source]} {
    set source_domain [clock_domain $source]
  }
  set chain_classes {}
  foreach pin [chain_loads $inst] {
    set load [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set class sram
    } elseif {[is_register $load] && $pin_name eq "SI"} {
      set class scan
    } elseif {[is_register $load]} {
      set load_domain [clock_domain $load]
      if {$source_domain ne "none" && $source_domain ne $load_domain} {
        set class crossing
      } else {
        set class register
      }
    } else {
      set class other
      incr other_loads([[$load getMaster] getName]/$pin_name)
    }
    incr pins($class)
    lappend chain_classes $class
  }
  set chain_class [lindex [lsort -unique $chain_classes] 0]
  if {[llength [lsort -unique $chain_classes]] > 1} { set chain_class mixed }
  if {$chain_class eq ""} { set chain_class unloaded }
  lappend chains($chain_class) $inst
}

# Buffers of each chain class, counted through the whole chain.
proc chain_size {inst} {
  set count 1
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 1 }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    if {[is_new_buffer [$pin getInst]]} { incr count [chain_size [$pin getInst]] }
  }
  return $count
}
if {$total == 0} {
  error "hold_classes: no new buffers in $::env(HOLD_DB)"
}
puts [format "hold buffers %d in %d chains" $total $heads]
foreach class [lsort [array names chains]] {
  set size 0
  foreach inst $chains($class) { incr size [chain_size $inst] }
  puts [format "hold class %-9s chains %6d buffers %6d" $class [llength $chains($class)] $size]
}
set ranked {}
foreach key [array names other_loads] { lappend ranked [list $other_loads($key) $key] }
foreach item [lrange [lsort -integer -decreasing -index 0 $ranked] 0 9] {
  puts [format "hold other load %-32s %6d" [lindex $item 1] [lindex $item 0]]
}
foreach class [lsort [array names pins]] {
  puts [format "hold pins %-9s %6d" $class $pins($class)]
}
