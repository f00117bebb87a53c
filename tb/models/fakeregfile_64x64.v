// Behavioural model of the fakeregfile_64x64 macro.
module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

reg [63:0] memory [0:63];
integer    index;

// READ PORT
always @(posedge rclk) begin
  if (ren_in) begin
    if (^raddr_in === 1'bx)
      rdata_out <= {64{1'bx}};
    else
      rdata_out <= memory[raddr_in];
  end
end

// WRITE PORT
// The read port samples the array ahead of this update, so a read of the
// word written on the same edge returns the old word.
always @(posedge wclk) begin
  if (wen_in !== 1'b0) begin
    if ((^waddr_in === 1'bx) || (wen_in === 1'bx)) begin
      for (index = 0; index < 64; index = index + 1)
        memory[index] <= {64{1'bx}};
    end else begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end
end

endmodule
