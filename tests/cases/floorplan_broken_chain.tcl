# expect: scan chain 3 does not run
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The fifth flop of chain 3 loses its scan input.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
for {set hop 0} {$hop < 5} {incr hop} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
      break
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
write_db $::env(CASE_OUT)
