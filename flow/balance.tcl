source $::env(FLOW_DIR)/setup.tcl

# DOMAIN BALANCE AT THE SLOW CORNER ALONE
# With both corners loaded, the clock unit's registers on the entry net read
# 110 ps later at the slow corner than in a session of their own (tree-4),
# and the balance then left them that much early.
open_design $build_dir/4_1_tree.odb {slow}
set_parasitics_estimates
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay chains are shortened first, and the taps of each root brought
# together. Then every root gate and the entry registers are brought to the
# latest main root's mean arrival by buffers ahead of them.
source $::env(FLOW_DIR)/clock_balance.tcl
trim_delay_chains
balance_taps
balance_root_gates
detailed_placement
check_placement -verbose
write_db $build_dir/4_1_balanced.odb
