source /opt/signoff/sdc.tcl

# CLK_CORE
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33.34 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_HOST AND CLK_SATA
# Each divided clock is the root clock passed by ICG cells in the clock unit on
# one core edge in two (host) or four (sata), so its high phase is a core high
# phase. The main and the always-on gate of a domain carry the one clock.
proc divided_clock_pins {domain} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clocks*u_${domain}_*_gate*]
  if {[llength $gates] != 2} {
    error "clock unit: expected the main and always-on $domain gates, found [llength $gates]"
  }
  return [get_pins -of_objects $gates -filter "direction == output"]
}

# clk_host passes one root pulse in two: edges 1, 2 and 5 of clk_core.
create_generated_clock -name clk_host -source [get_ports clk_core] -edges {1 2 5} [divided_clock_pins host]
set_clock_uncertainty -setup 66.67 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]

# clk_sata passes one root pulse in four: edges 1, 2 and 9 of clk_core.
create_generated_clock -name clk_sata -source [get_ports clk_core] -edges {1 2 9} [divided_clock_pins sata]
set_clock_uncertainty -setup 133.34 [get_clocks clk_sata]
set_clock_uncertainty -hold 8 [get_clocks clk_sata]

# MODE
# scan_mode low keeps every clock gate under its functional enable, so the
# divided clocks exist and scan_out stays constant.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects the functional D input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros ship with a typical view only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built.
proc port_budget {clock patterns input_max output_max} {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} { error "port budget: no port matches $pattern" }
  }
  set outside [at_mean_arrival $clock]
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_max $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_max $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Doorbell, MSI-X, fatal error, divider sync and core reset
port_budget clk_core {db_* msix_* err_* div_sync rst_core_n} 500 550

# AXI master and host reset
port_budget clk_host {axi_* rst_host_n} 1000 1100

# FIS streams and sata reset
port_budget clk_sata {fis_* rst_sata_n} 2200 2000

# Scan ports at 40% of the core period
port_budget clk_core {scan_*} 444.4 444.4
