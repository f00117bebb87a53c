source $::env(FLOW_DIR)/setup.tcl
set corner $::env(VIEW_CORNER)
open_design $build_dir/6_final.odb [list $corner]
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/views/nsb_$corner.spef
read_spef $build_dir/views/nsb_$corner.spef

# TIMING MODEL
write_timing_model -library_name nsb_$corner -cell_name nsb $build_dir/views/nsb_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# These do not depend on the corner, so the slow session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/nsb.lef
  write_verilog $build_dir/views/nsb.v
  write_sdc $build_dir/views/nsb_func.sdc
}
