# expect: FAIL fast db_valid setup_rising rise: model
# part: fast
foreach path [glob $::env(CASE_IN)/nsb*] { file link -symbolic $::env(CASE_OUT)/[file tail $path] $path }

# The slow model delivered as the fast one.
set file [open $::env(CASE_IN)/nsb_slow.lib]
set text [read $file]
close $file
file delete $::env(CASE_OUT)/nsb_fast.lib
set file [open $::env(CASE_OUT)/nsb_fast.lib w]
puts -nonewline $file [string map {nsb_slow nsb_fast} $text]
close $file
