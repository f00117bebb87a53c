// Behavioural model of the fakeram_256x128 macro.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

reg [127:0] memory [0:255];
integer     index;

// An unknown address or write strobe on an access spoils the whole array,
// as a real macro would, so four-state runs cannot hide it.
always @(posedge clk) begin
  if (ce_in) begin
    if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end else begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
end

endmodule
