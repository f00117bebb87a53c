read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set target_pct $::env(UTILIZATION_TARGET_PCT)
set tolerance_pct $::env(UTILIZATION_TOLERANCE_PCT)

proc microns {value} { return [ord::dbu_to_microns $value] }

# AREAS
# Utilization is standard cells and macros over the core, as the
# specification sizes the core. Taps, fill and decap are not counted.
proc area_figures {block} {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $core_area $cell_area $macro_area]
}

lassign [area_figures $block] core_area cell_area macro_area
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core_area_um2 %.1f" $core_area]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "macro_area_um2 %.1f" $macro_area]
puts [format "utilization_pct %.2f" $utilization]
puts [format "free_area_utilization_pct %.2f" $free_utilization]

# STARTING UTILIZATION
# The target holds for the floorplan, where the core is sized from the
# netlist after the scan swap. Later stages add buffers and the clock
# tree, so they are held only to the same core.
set failed 0
set floorplan_db $::env(FLOORPLAN_DB)
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
lassign [area_figures [[$floorplan getChip] getBlock]] start_core start_cells start_macros
set start_utilization [expr {100.0 * ($start_cells + $start_macros) / $start_core}]
puts [format "starting_utilization_pct %.2f" $start_utilization]
if {abs($start_utilization - $target_pct) > $tolerance_pct} {
  puts [format "UTILIZATION FAIL starting utilization %.2f%% is not %.1f%% within %.1f points" $start_utilization $target_pct $tolerance_pct]
  set failed 1
}
if {abs($start_core - $core_area) > 0.01} {
  puts [format "UTILIZATION FAIL core of %.1f um2 differs from the floorplan's %.1f um2" $core_area $start_core]
  set failed 1
}
if {$failed} { exit 1 }
puts "UTILIZATION PASS"
