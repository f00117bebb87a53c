// Integrated clock gate on the ASAP7 ICG cell, with the test enable for scan.
module nsb_clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);

ICGx2_ASAP7_75t_L u_cell (
  .CLK  (clock),
  .ENA  (enable),
  .SE   (test_enable),
  .GCLK (gated_clock)
);

endmodule
