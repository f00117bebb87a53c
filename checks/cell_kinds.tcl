# Count the cells of one database by kind, and the cells that are new
# against the previous stage's list of instance names.
#   CELL_DB       database or netlist (.odb, or .v read with the kit's LEFs)
#   CELL_STAGE    label for the output lines
#   CELL_NAMES    file to write this stage's instance names to
#   CELL_PREVIOUS names file of the previous stage (optional)
source $::env(FLOW_DIR)/setup.tcl

set input $::env(CELL_DB)
if {![file exists $input]} {
  error "cell_kinds: no file $input"
}
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_verilog $input
  link_design $design_top
}
set block [ord::get_db_block]

# KINDS
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  foreach {kind pattern} {
    scan_flop SDF*
    flop DFF*
    latch DHL*
    latch DLL*
    clock_gate ICG*
    tie TIE*
    hold_buffer HB*
    buffer BUF*
    inverter INV*
    tap TAPCELL*
    fill FILLER*
    fill DECAP*
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  return logic
}

# Repair and tree cells carry the name of the step that made them.
proc cell_origin {name} {
  set leaf [lindex [split $name /] end]
  foreach {origin pattern} {
    hold {hold[0-9]*}
    tree {clkbuf_*}
    tree {clkload*}
    tree {cts_*}
    tree {clock_entry*}
    tree {clock_trunk*}
    tree {clock_tap*}
    tree {*_balance*}
    tree {sram_clock_buffer*}
    tree {*_copy_*}
    scan {scan_*}
    port {input[0-9]*}
    port {output[0-9]*}
    repair {rebuffer[0-9]*}
    repair {split[0-9]*}
    repair {wire[0-9]*}
    repair {max_cap[0-9]*}
    repair {max_length[0-9]*}
    repair {load_slew[0-9]*}
    repair {gate_clone*}
    repair {clone[0-9]*}
    repair {place[0-9]*}
    tie {*_tie*}
    tap {TAP_*}
    tap {PHY_*}
  } {
    if {[string match $pattern $leaf]} { return $origin }
  }
  return netlist
}

set previous {}
if {[info exists ::env(CELL_PREVIOUS)] && $::env(CELL_PREVIOUS) ne ""} {
  set in [open $::env(CELL_PREVIOUS)]
  foreach name [split [read $in] \n] {
    if {$name ne ""} { dict set previous $name 1 }
  }
  close $in
}
set have_previous [expr {[dict size $previous] > 0}]

# COUNT
array set all {}
array set new {}
array set new_origin {}
array set area {}
set total 0
set names [open $::env(CELL_NAMES) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  set name [$inst getName]
  puts $names $name
  incr total
  incr all($kind)
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area($kind) [expr {[info exists area($kind)] ? $area($kind) + $cell_area : $cell_area}]
  if {$have_previous && ![dict exists $previous $name]} {
    incr new($kind)
    incr new_origin([cell_origin $name])
  }
}
close $names
if {$total == 0} {
  error "cell_kinds: $input holds no cells"
}

set stage $::env(CELL_STAGE)
foreach kind [lsort [array names all]] {
  set added [expr {[info exists new($kind)] ? $new($kind) : 0}]
  puts [format "cells %s %s %d area %.1f new %d" $stage $kind $all($kind) $area($kind) $added]
}
puts [format "cells %s total %d" $stage $total]
if {$have_previous} {
  set removed 0
  dict for {name unused} $previous {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  foreach origin [lsort [array names new_origin]] {
    puts [format "origin %s %s %d" $stage $origin $new_origin($origin)]
  }
  puts [format "removed %s %d" $stage $removed]
}
