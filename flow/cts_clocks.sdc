# TREE ROOTS
# Used only while the trees are built. Each root gate output is a clock of
# its own, so the builder balances each domain alone and never adds delay
# ahead of the root gates. The functional SDC is read again after the tree.
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_core_main -period 1111 [get_pins u_clocks.u_core_main_gate.u_cell/GCLK]
create_clock -name clk_core_always -period 1111 [get_pins u_clocks.u_core_always_gate.u_cell/GCLK]
create_clock -name clk_host -period 2222 [get_pins u_clocks.u_host_main_gate.u_cell/GCLK]
create_clock -name clk_host_always -period 2222 [get_pins u_clocks.u_host_always_gate.u_cell/GCLK]
create_clock -name clk_sata -period 4444 [get_pins u_clocks.u_sata_main_gate.u_cell/GCLK]
create_clock -name clk_sata_always -period 4444 [get_pins u_clocks.u_sata_always_gate.u_cell/GCLK]
