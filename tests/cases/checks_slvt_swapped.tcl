# expect: SLVT FAIL
read_db $::env(CASE_IN)
set db [ord::get_db]

# Every second standard cell with an SLVT twin is swapped to it, which
# takes the share to about one half.
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [incr index] % 2} continue
  $inst swapMaster $twin
}
write_db $::env(CASE_OUT)
