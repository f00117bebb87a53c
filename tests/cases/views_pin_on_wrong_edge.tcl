# expect: FAIL pins on their sides: 1 misplaced (fis_tx_valid\[3\] on south, expected north)
# part: abstract
foreach path [glob $::env(CASE_IN)/nsb*] { file link -symbolic $::env(CASE_OUT)/[file tail $path] $path }
set file [open $::env(CASE_IN)/nsb.lef]
set text [read $file]
close $file

# The valid of FIS port 3 moved from the north edge to the south edge.
regexp {\n  PIN fis_tx_valid\[3\]\n.*?\n  END fis_tx_valid\[3\]} $text pin
regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin rect x1 y1 x2 y2
set moved [string map [list $rect "RECT  $x1 0 $x2 [expr {$y2 - $y1}] ;"] $pin]
set text [string map [list $pin $moved] $text]

file delete $::env(CASE_OUT)/nsb.lef
set file [open $::env(CASE_OUT)/nsb.lef w]
puts -nonewline $file $text
close $file
