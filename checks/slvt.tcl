read_db $::env(CHECK_DB)
set limit_pct $::env(SLVT_LIMIT_PCT)

# CELLS BY THRESHOLD
# The share counts standard cells, as the specification states it, with
# taps, fill and decap left out. The suffix of the master names the Vt.
array set count {L 0 R 0 SL 0}
array set area {L 0.0 R 0.0 SL 0.0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set cell_area [expr {$area(L) + $area(R) + $area(SL)}]
if {[llength $unknown] || $cells == 0} {
  puts "SLVT FAIL [llength $unknown] cells of no known threshold: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}

foreach flavour {L R SL} {
  puts [format "%s_cells %d" [string tolower ${flavour}vt] $count($flavour)]
}
set share [expr {100.0 * $count(SL) / $cells}]
puts [format "standard_cells %d" $cells]
puts [format "slvt_share_pct %.2f" $share]
puts [format "slvt_area_share_pct %.2f" [expr {100.0 * $area(SL) / $cell_area}]]
if {$share > $limit_pct} {
  puts [format "SLVT FAIL %.2f%% of standard cells are SLVT, over %.1f%%" $share $limit_pct]
  exit 1
}
puts "SLVT PASS"
