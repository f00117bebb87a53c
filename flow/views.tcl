source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
open_design $::env(VIEWS_DB) [list $corner]
set block [ord::get_db_block]

# PARASITICS
# The kit has one set of extraction rules, so each corner's SPEF holds the
# same RC. A database without detailed routes (global routing, while the
# route is open) is written with the global-route estimate instead.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/nsb_$corner.spef
} else {
  puts "views: $::env(VIEWS_DB) has no detailed routes, so the SPEF holds the global-route estimate"
  set_parasitics_estimates
  estimate_parasitics -global_routing -spef_file $views_dir/nsb_$corner.spef
}

# TIMING MODEL
# The SPEF is read after the constraints, because a port load set later is
# timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $views_dir/nsb_$corner.spef
write_timing_model -library_name nsb_$corner -cell_name nsb $views_dir/nsb_$corner.lib

# NETLISTS AND ABSTRACT
# Neither depends on the corner, so the slow session writes them. The
# physical netlist keeps taps and fill with their supply pins, for LVS.
# The abstract obstructs every layer that holds a shape, which buries the
# M9 supply pins. The M9 and implant obstructions are taken out, so the
# straps stay reachable from above. M1 to M8 stay obstructed whole.
if {$corner eq "slow"} {
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/nsb.v
  write_verilog -include_pwr_gnd $views_dir/nsb_physical.v
  write_abstract_lef -bloat_occupied_layers $views_dir/nsb.lef

  set file [open $views_dir/nsb.lef]
  set text [read $file]
  close $file
  set removed [regsub -all {\n    LAYER (?!M[1-8] )\S+ ;(\n     RECT [^\n]*;)+} $text {} text]
  puts "views: $removed obstruction layers taken out of the abstract"
  set file [open $views_dir/nsb.lef w]
  puts -nonewline $file $text
  close $file
}
