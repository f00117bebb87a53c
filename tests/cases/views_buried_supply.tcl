# expect: FAIL no M9 obstruction over a supply strap
# part: abstract
foreach path [glob $::env(CASE_IN)/nsb*] { file link -symbolic $::env(CASE_OUT)/[file tail $path] $path }
set file [open $::env(CASE_IN)/nsb.lef]
set text [read $file]
close $file

# The tool's whole-layer M9 obstruction put back over the supply straps.
regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height
regsub {\n  OBS\n} $text "\n  OBS\n    LAYER M9 ;\n     RECT  0 0 $width $height ;\n" text

file delete $::env(CASE_OUT)/nsb.lef
set file [open $::env(CASE_OUT)/nsb.lef w]
puts -nonewline $file $text
close $file
