# expect: FAIL tree built
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Buffers on the clock nets are removed and their loads joined to their
# input net, which leaves the root gates and leaf gates driving their
# registers directly, as before the tree was built.
set work [list [[$block findBTerm clk_core] getNet]]
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  while {1} {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffers $inst }
    }
    if {![llength $buffers]} break
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output eq "NULL"} continue
      foreach load [$output getITerms] {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $output
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend work $gated }
  }
}
write_db $::env(CASE_OUT)
