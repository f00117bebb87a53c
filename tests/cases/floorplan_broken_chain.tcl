# expect: scan chain 3 does not run
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The fifth flop of chain 3 loses its scan input. The walk passes the
# port buffer ahead of the first flop.
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set hops 0
while {$hops < 5} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
      set next [[$inst findITerm QN] getNet]
      incr hops
      break
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
[$flop findITerm SI] disconnect
write_db $::env(CASE_OUT)
