# expect: FAIL slow db_valid hold_rising rise: model
# part: slow
foreach path [glob $::env(CASE_IN)/nsb*] { file link -symbolic $::env(CASE_OUT)/[file tail $path] $path }
set file [open $::env(CASE_IN)/nsb_slow.lib]
set text [read $file]
close $file

# The slow model as written with the SDC's driving cell on clk_core: the
# 25 ps of the driver come into every capture and launch, so setup arcs
# fall by 25 ps, and hold and clock-to-output arcs rise by 25 ps.
proc shift_values {group offset} {
  regexp {values\("([^"]*)"\)} $group -> values
  set shifted [join [lmap value [split [string map {" " ""} $values] ,] {format %.5f [expr {$value + $offset}]}] ", "]
  return [string map [list $values $shifted] $group]
}
set pieces {}
set start 0
while {[regexp -indices -start $start {timing_type : (setup_rising|hold_rising|rising_edge);} $text match type]} {
  set type [string range $text {*}$type]
  set end [string first "\n      \}" $text [lindex $match 1]]
  set group [string range $text [lindex $match 0] $end]
  set offset [expr {$type eq "setup_rising" ? -25.0 : 25.0}]
  set shifted [regsub -all -- {(rise_constraint|fall_constraint|cell_rise|cell_fall)\([^)]*\) \{[^\}]*\}} $group "\[shift_values {&} $offset\]"]
  lappend pieces [string range $text $start [expr {[lindex $match 0] - 1}]] [subst -novariables $shifted]
  set start [expr {$end + 1}]
}
lappend pieces [string range $text $start end]

file delete $::env(CASE_OUT)/nsb_slow.lib
set file [open $::env(CASE_OUT)/nsb_slow.lib w]
puts -nonewline $file [join $pieces ""]
close $file
