// Behavioural model of the fakeram7_64x256 macro.
module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

reg [255:0] memory [0:63];
integer     index;

// An unknown address or write strobe on an access spoils the whole array,
// as a real macro would, so four-state runs cannot hide it.
always @(posedge clk) begin
  if (ce_in) begin
    if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
      for (index = 0; index < 64; index = index + 1)
        memory[index] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
end

endmodule
