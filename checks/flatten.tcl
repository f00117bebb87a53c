set out_dir $::env(CHECKS_BUILD)
yosys read_verilog -lib tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeregfile_64x64.v
yosys read_verilog $out_dir/cell_models.v
yosys read_verilog $::env(NETLIST)
yosys hierarchy -check -top nsb

# Verilator stalls on the netlist's 190,000 cell instances, so the cells
# are flattened into one module here. The SRAMs stay instances.
yosys proc
yosys flatten
yosys opt_clean
yosys write_verilog -noattr $out_dir/nsb_flat.v
