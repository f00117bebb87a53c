# expect: overlap
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The second tag context pushed onto the first.
foreach inst [$block getInsts] {
  if {[string match *tag_context_0* [$inst getName]] && [[$inst getMaster] isBlock]} { set first $inst }
  if {[string match *tag_context_1* [$inst getName]] && [[$inst getMaster] isBlock]} { set second $inst }
}
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
write_db $::env(CASE_OUT)
