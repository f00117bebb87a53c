source $::env(FLOW_DIR)/setup.tcl
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
open_design $::env(VIEWS_DB) [list slow]

# CONSTRAINTS AS ROUTED
# The port budgets take their reference register from the routed tree, so
# the slow corner's SPEF is read first. The choice is made at SS, where the
# budgets bind.
read_spef $views_dir/nsb_slow.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/nsb_$mode.sdc
