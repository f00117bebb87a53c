// Two-port 64 x 64 register file on the fakeregfile_64x64 macro, both ports on one clock.
module nsb_rf_64x64 (
  input         clock,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);

// A read of the word written on the same edge returns the old word, so
// callers that need the new value must forward it themselves.
fakeregfile_64x64 u_macro (
  .rclk      (clock),
  .ren_in    (read_enable),
  .raddr_in  (read_address),
  .rdata_out (read_data),
  .wclk      (clock),
  .wen_in    (write_enable),
  .waddr_in  (write_address),
  .wdata_in  (write_data),
  .wmask_in  ({64{1'b1}})
);

endmodule
