# CLK_CORE
# The hand-off timing model relates every port to clk_core. clk_host and
# clk_sata are not declared here, because write_timing_model keeps only the
# arcs of clocks defined on a port. clk_core then reaches the divided
# domains' registers through the clock unit's gates with the same delays,
# so their ports get arcs from the clk_core edges that the gates pass.
# write_timing_model leaves derates and clock uncertainty out of every arc,
# so none are set here. The views check reports what the sign-off derates add.
create_clock -name clk_core -period 1111 [get_ports clk_core]

# MODE
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
# The clock port has no driving cell, because write_timing_model would add
# its delay to every arc and the chip's own clock driver is timed at the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
