# CLK_CORE
# The hand-off timing model relates every port to clk_core. clk_host and
# clk_sata are not declared here, because write_timing_model keeps only the
# arcs of clocks defined on a port. clk_core then reaches the divided
# domains' registers through the clock unit's gates with the same delays,
# so their ports get arcs from the clk_core edges that the gates pass.
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.34 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship with a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]

# PORT ELECTRICAL
# The clock port has no driving cell, because write_timing_model would add
# its delay to every arc and the chip's own clock driver is timed at the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
