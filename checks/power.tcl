source $::env(FLOW_DIR)/setup.tcl

# DESIGN AT THE TYPICAL CORNER
open_design $::env(POWER_DB) {typical}
read_constraints $::env(FUNC_SDC)
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  set_parasitics_estimates
  estimate_parasitics -placement
}

# ACTIVITY
# Pins that the file does not name take OpenSTA's propagated activity, so
# the share of annotated pins is printed and held to a floor.
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
if {[info exists ::env(POWER_CASE_TCL)] && $::env(POWER_CASE_TCL) ne ""} {
  source $::env(POWER_CASE_TCL)
}
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set pins 0
set annotated 0
foreach {- source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  incr pins $count
  if {$source eq "saif"} { incr annotated $count }
}
if {$pins == 0} {
  puts "POWER FAIL the activity annotation report was not read"
  exit 1
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "annotated_pins_pct %.1f" $annotated_pct]

# UNANNOTATED PINS
# The full list goes to a file, and the commonest cell pins among the first
# 50,000 are printed.
utl::redirectStringBegin
report_activity_annotation -report_unannotated
set listing [utl::redirectStringEnd]
set out [open $::env(BUILD_DIR)/[file rootname [file tail $::env(SAIF)]].unannotated.txt w]
array set kinds {}
set listed 0
foreach line [lrange [split [lindex [regexp -inline {Unannotated pins:\n(.*)} $listing] 1] \n] 0 end] {
  set name [string trim $line]
  if {$name eq ""} { continue }
  puts $out $name
  if {[incr listed] > 50000} { continue }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set kind "port"
  } else {
    set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  }
  if {![info exists kinds($kind)]} { set kinds($kind) 0 }
  incr kinds($kind)
}
close $out
foreach {kind count} [lrange [lsort -stride 2 -index 1 -integer -decreasing [array get kinds]] 0 23] {
  puts "unannotated $count $kind"
}

# STANDARD-CELL POWER
# report_power gives the total and the macro group. The target counts
# standard cells alone, so the 14 SRAM macros are taken out.
utl::teeStringBegin
report_power -digits 6
set report [utl::teeStringEnd]
if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro_w] ||
    ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total_w]} {
  puts "POWER FAIL the power report was not read"
  exit 1
}
puts [format "total_power_mw %.4f" [expr {$total_w * 1e3}]]
puts [format "macro_power_mw %.4f" [expr {$macro_w * 1e3}]]
puts [format "standard_cell_power_mw %.4f" [expr {($total_w - $macro_w) * 1e3}]]

# CONFIGURATION RAM
# Its clock keeps running while the block is idle, so its power is recorded
# beside the standard cells' (typical-only view, an estimate).
utl::teeStringBegin
report_power -instances [get_cells u_intake.u_config.u_macro] -digits 6
set report [utl::teeStringEnd]
if {![regexp -line {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+u_intake\.u_config\.u_macro\s*$} $report -> config_w]} {
  puts "POWER FAIL the configuration RAM's power was not read"
  exit 1
}
puts [format "config_ram_power_mw %.4f" [expr {$config_w * 1e3}]]
if {$annotated_pct < $::env(POWER_MIN_ANNOTATED_PCT)} {
  puts [format "POWER FAIL only %.1f%% of pins have activity from the run, under %s%%" $annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)]
  exit 1
}
