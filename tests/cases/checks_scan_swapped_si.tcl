# expect: SCAN FAIL 1 of 16 chains do not shift
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Flops 100 and 200 of chain 5 take each other's scan inputs, which cuts
# the flops between them out of the chain into a loop. Names are split on
# spaces, because the list holds escaped brackets.
set in [open $::env(CASE_CHAINS)]
while {[gets $in line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 1] == 5} { set members [lrange $fields 4 end] }
}
close $in
set first [$block findInst [lindex $members 100]]
set second [$block findInst [lindex $members 200]]
if {$first eq "NULL" || $second eq "NULL"} { error "flops of chain 5 not found" }
set first_si [[$first findITerm SI] getNet]
set second_si [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_si
[$second findITerm SI] connect $first_si
write_verilog $::env(CASE_OUT)
