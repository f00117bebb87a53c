// Single-port 64 x 256 SRAM on the fakeram7_64x256 macro.
module nsb_sram_64x256 (
  input          clock,
  input          enable,
  input          write,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);

fakeram7_64x256 u_macro (
  .clk     (clock),
  .ce_in   (enable),
  .we_in   (write),
  .addr_in (address),
  .wd_in   (write_data),
  .rd_out  (read_data)
);

endmodule
