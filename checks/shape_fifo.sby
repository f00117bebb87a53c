[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv nsb_host_fifo.v
read_verilog -sv sram_free.v
read_verilog -sv nsb_staging.v
hierarchy -top nsb_staging
proc
flatten
memory_map
expose w:u_read_shapes.fill
read_verilog -formal shape_fifo_check.sv
hierarchy -top shape_fifo_check
proc
flatten

[files]
source/rtl/nsb_host_fifo.v
source/rtl/nsb_staging.v
sram_free.v
shape_fifo_check.sv
