# expect: FAIL every netlist port has a pin in the abstract: 1 missing (db_ready)
# part: abstract
foreach path [glob $::env(CASE_IN)/nsb*] { file link -symbolic $::env(CASE_OUT)/[file tail $path] $path }
set file [open $::env(CASE_IN)/nsb.lef]
set text [read $file]
close $file

# The doorbell ready pin left out of the abstract.
regsub {\n  PIN db_ready\n.*?\n  END db_ready} $text {} text

file delete $::env(CASE_OUT)/nsb.lef
set file [open $::env(CASE_OUT)/nsb.lef w]
puts -nonewline $file $text
close $file
