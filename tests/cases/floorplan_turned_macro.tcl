# expect: expected R0
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Staging bank 1 turned to face away from its channel.
foreach inst [$block getInsts] {
  if {[string match *u_bank_1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(CASE_OUT)
