source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/net_names.tcl
set final_in 5_3_eco
if {[info exists ::env(FINAL_IN)]} { set final_in $::env(FINAL_IN) }
open_design $build_dir/$final_in.odb

# NET NAMES
# The repair on the global routes renames them first (net_names.tcl); this
# stage repeats it for a database that did not pass through that stage.
set block [ord::get_db_block]
puts "finish: [rename_nets_apart_from_cells $block] nets renamed apart from their cells"

# FILL
# Filler only: decap cells placed after routing can break spacing to the wires.
# Each threshold flavour needs its own filler beside its cells (DPL-0050).
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour}]]
global_connect
check_placement -verbose

# OUTPUTS
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# FINAL TIMING
# Parasitics from the kit's extraction rules, read for each corner.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }
source $::env(FLOW_DIR)/report.tcl
report_stage 6_final
