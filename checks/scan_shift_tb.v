`timescale 1ns/1ps
module scan_shift_tb;

localparam CHAINS = 16;
localparam MAX_CYCLES = 16384;
localparam PATTERN_BITS = 1024;

reg         clk_core = 1'b0;
reg  [15:0] scan_in = 16'd0;
wire [15:0] scan_out;

// DESIGN IN SHIFT
// Functional inputs stay quiet and the resets released, so that only the
// chains move.
nsb dut (
  .clk_core     (clk_core),
  .div_sync     (1'b0),
  .rst_core_n   (1'b1),
  .rst_host_n   (1'b1),
  .rst_sata_n   (1'b1),
  .scan_en      (1'b1),
  .scan_mode    (1'b1),
  .scan_in      (scan_in),
  .scan_out     (scan_out),
  .db_data      (64'd0),
  .db_last      (1'b0),
  .db_valid     (1'b0),
  .db_ready     (),
  .msix_vector  (),
  .msix_valid   (),
  .msix_ready   (1'b0),
  .err_fatal    (),
  .err_code     (),
  .axi_arid     (),
  .axi_araddr   (),
  .axi_arlen    (),
  .axi_arsize   (),
  .axi_arburst  (),
  .axi_arvalid  (),
  .axi_arready  (1'b0),
  .axi_rid      (4'd0),
  .axi_rdata    (256'd0),
  .axi_rresp    (2'd0),
  .axi_rlast    (1'b0),
  .axi_rvalid   (1'b0),
  .axi_rready   (),
  .axi_awid     (),
  .axi_awaddr   (),
  .axi_awlen    (),
  .axi_awsize   (),
  .axi_awburst  (),
  .axi_awvalid  (),
  .axi_awready  (1'b0),
  .axi_wdata    (),
  .axi_wstrb    (),
  .axi_wlast    (),
  .axi_wvalid   (),
  .axi_wready   (1'b0),
  .axi_bid      (4'd0),
  .axi_bresp    (2'd0),
  .axi_bvalid   (1'b0),
  .axi_bready   (),
  .fis_tx_data  (),
  .fis_tx_last  (),
  .fis_tx_valid (),
  .fis_tx_ready (8'd0),
  .fis_rx_data  (256'd0),
  .fis_rx_last  (8'd0),
  .fis_rx_valid (8'd0),
  .fis_rx_ready ()
);

always #5 clk_core = ~clk_core;

// CHAIN LENGTHS
integer length [0:CHAINS-1];
integer longest;
integer chain;
integer cycle;
integer bit_index;
integer seed;
integer value;
reg [8*16-1:0] argument;

initial begin
  longest = 0;
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    $sformat(argument, "length_%0d=%%d", chain);
    if (!$value$plusargs(argument, value)) begin
      $display("SCAN FAIL no length given for chain %0d", chain);
      $finish;
    end
    length[chain] = value;
    if (length[chain] > longest)
      longest = length[chain];
  end
  if (longest + PATTERN_BITS > MAX_CYCLES) begin
    $display("SCAN FAIL chain of %0d flops is longer than the bench allows", longest);
    $finish;
  end
end

// PATTERN
// Alternating bits first, then pairs, then random bits, so that a stuck
// flop, a flop shared by two chains and a chain of the wrong length all
// show at scan_out.
reg [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];

initial begin
  seed = 32'h5ca9;
  for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (cycle < 64)
        stimulus[cycle][chain] = (cycle + chain) % 2;
      else if (cycle < 128)
        stimulus[cycle][chain] = (cycle / 2 + chain) % 2;
      else
        stimulus[cycle][chain] = $random(seed);
    end
  end
end

// SHIFT AND COMPARE
// Every SDFH stage inverts (QN only), so a chain of odd length returns
// its input inverted. A bit driven before edge k leaves the chain after
// edge k + length - 1 and is read at the next falling edge.
integer checked [0:CHAINS-1];
integer mismatches [0:CHAINS-1];
integer failed_chains;
integer total_cycles;
reg     expected;

initial begin
  #1;
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    checked[chain] = 0;
    mismatches[chain] = 0;
  end
  total_cycles = longest + PATTERN_BITS;

  for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
    @(negedge clk_core);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      bit_index = cycle - length[chain];
      if (bit_index >= 0) begin
        expected = stimulus[bit_index][chain] ^ length[chain][0];
        checked[chain] = checked[chain] + 1;
        if (scan_out[chain] !== expected) begin
          mismatches[chain] = mismatches[chain] + 1;
          if (mismatches[chain] <= 4)
            $display("chain %0d: bit %0d read %b at scan_out, expected %b", chain, bit_index, scan_out[chain], expected);
        end
      end
    end
    scan_in = stimulus[cycle];
  end

  // VERDICT
  failed_chains = 0;
  for (chain = 0; chain < CHAINS; chain = chain + 1) begin
    $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain], mismatches[chain]);
    if (mismatches[chain] != 0 || checked[chain] < PATTERN_BITS)
      failed_chains = failed_chains + 1;
  end
  if (failed_chains != 0)
    $display("SCAN FAIL %0d of %0d chains do not shift", failed_chains, CHAINS);
  else
    $display("SCAN PASS %0d chains shift", CHAINS);
  $finish;
end

endmodule
