# expect: UTILIZATION FAIL starting utilization
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# The core loses its top tenth, with the rows there, so the starting
# utilization rises about six points.
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 10}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} { odb::dbRow_destroy $row }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
write_db $::env(CASE_OUT)
