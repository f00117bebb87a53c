# expect: is not on VDD
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The configuration RAM loses its supply connection.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    [$inst findITerm VDD] disconnect
  }
}
write_db $::env(CASE_OUT)
