# SLACK PER CLOCK
proc clock_slack {clock min_max corner} {
  set worst ""
  set total 0.0
  set paths [find_timing_paths -path_group $clock -path_delay $min_max -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq ""} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} { return {none 0} }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# STAGE SUMMARY
# Setup at the slow corner and hold at the fast one, by clock, with the
# worst paths, cell count, area, utilization and SLVT share.
# A stage reports the corners it has loaded: setup at slow, hold at fast.
proc report_stage {stage {corners {slow fast}}} {
  global build_dir
  file mkdir $build_dir/reports
  set block [ord::get_db_block]

  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set metrics [open $build_dir/reports/$stage.metrics w]
  puts $metrics "stage $stage"
  puts $metrics "cells $cells"
  puts $metrics [format "cell_area_um2 %.1f" $cell_area]
  puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / max(1, $cells)}]]
  puts $metrics "corners $corners"
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {"slow" in $corners} {
      lassign [clock_slack $clock max slow] wns tns
      puts $metrics "setup_wns_ps_$clock $wns"
      puts $metrics "setup_tns_ps_$clock $tns"
    }
    if {"fast" in $corners} {
      lassign [clock_slack $clock min fast] hold hold_tns
      puts $metrics "hold_wns_ps_$clock $hold"
      puts $metrics "hold_tns_ps_$clock $hold_tns"
    }
  }
  close $metrics

  set text [open $build_dir/reports/$stage.metrics]
  puts [read $text]
  close $text

  if {"slow" in $corners} {
    report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $build_dir/reports/$stage.setup.rpt
  }
  if {"fast" in $corners} {
    report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
      -digits 1 > $build_dir/reports/$stage.hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/$stage.drv.rpt
}
