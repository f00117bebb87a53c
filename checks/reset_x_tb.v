`timescale 1ns/1ps
module reset_x_tb;

localparam RESET_CYCLES = 40;
localparam WATCH_FROM = 12;
localparam WATCH_CYCLES = 256;

reg          clk_core = 1'b0;
reg          div_sync = 1'b0;
reg          rst_core_n = 1'b1;
reg          rst_host_n = 1'b1;
reg          rst_sata_n = 1'b1;

wire         db_ready;
wire [10:0]  msix_vector;
wire         msix_valid;
wire         err_fatal;
wire [3:0]   err_code;
wire         axi_arvalid;
wire         axi_rready;
wire         axi_awvalid;
wire         axi_wvalid;
wire         axi_bready;
wire [7:0]   fis_tx_valid;
wire [7:0]   fis_rx_ready;
wire [15:0]  scan_out;

// DESIGN
// Every input is quiet and known. Registers start unknown, as Icarus
// leaves them, so a control flop without a reset stays X at the ports.
nsb dut (
  .clk_core     (clk_core),
  .div_sync     (div_sync),
  .rst_core_n   (rst_core_n),
  .rst_host_n   (rst_host_n),
  .rst_sata_n   (rst_sata_n),
  .scan_en      (1'b0),
  .scan_mode    (1'b0),
  .scan_in      (16'd0),
  .scan_out     (scan_out),
  .db_data      (64'd0),
  .db_last      (1'b0),
  .db_valid     (1'b0),
  .db_ready     (db_ready),
  .msix_vector  (msix_vector),
  .msix_valid   (msix_valid),
  .msix_ready   (1'b0),
  .err_fatal    (err_fatal),
  .err_code     (err_code),
  .axi_arid     (),
  .axi_araddr   (),
  .axi_arlen    (),
  .axi_arsize   (),
  .axi_arburst  (),
  .axi_arvalid  (axi_arvalid),
  .axi_arready  (1'b0),
  .axi_rid      (4'd0),
  .axi_rdata    (256'd0),
  .axi_rresp    (2'd0),
  .axi_rlast    (1'b0),
  .axi_rvalid   (1'b0),
  .axi_rready   (axi_rready),
  .axi_awid     (),
  .axi_awaddr   (),
  .axi_awlen    (),
  .axi_awsize   (),
  .axi_awburst  (),
  .axi_awvalid  (axi_awvalid),
  .axi_awready  (1'b0),
  .axi_wdata    (),
  .axi_wstrb    (),
  .axi_wlast    (),
  .axi_wvalid   (axi_wvalid),
  .axi_wready   (1'b0),
  .axi_bid      (4'd0),
  .axi_bresp    (2'd0),
  .axi_bvalid   (1'b0),
  .axi_bready   (axi_bready),
  .fis_tx_data  (),
  .fis_tx_last  (),
  .fis_tx_valid (fis_tx_valid),
  .fis_tx_ready (8'd0),
  .fis_rx_data  (256'd0),
  .fis_rx_last  (8'd0),
  .fis_rx_valid (8'd0),
  .fis_rx_ready (fis_rx_ready)
);

always #0.5555 clk_core = ~clk_core;

// CONTROL OUTPUTS BY DOMAIN
wire [6:0]  core_outputs = {db_ready, msix_valid, err_fatal, err_code};
wire [4:0]  host_outputs = {axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready};
wire [15:0] sata_outputs = {fis_tx_valid, fis_rx_ready};
wire [15:0] test_outputs = scan_out;

// A domain's outputs are watched at every edge from twelve core cycles
// into its first reset, by when three clk_sata edges have sampled it.
reg core_done = 1'b0;
reg host_done = 1'b0;
reg sata_done = 1'b0;
integer unknown_edges = 0;

task report_unknown;
  input [8*8-1:0] domain;
  input [31:0]    bits;
  begin
    unknown_edges = unknown_edges + 1;
    if (unknown_edges <= 8)
      $display("RESET X %0s outputs unknown at %.3f ns: %b", domain, $realtime, bits);
  end
endtask

always @(negedge clk_core) begin
  if (^test_outputs === 1'bx)
    report_unknown("scan", test_outputs);
  if (core_done && ^core_outputs === 1'bx)
    report_unknown("core", core_outputs);
  if (host_done && ^host_outputs === 1'bx)
    report_unknown("host", host_outputs);
  if (sata_done && ^sata_outputs === 1'bx)
    report_unknown("sata", sata_outputs);
end

task cycles;
  input integer count;
  integer index;
  begin
    for (index = 0; index < count; index = index + 1)
      @(posedge clk_core);
    #0.1;
  end
endtask

// SEQUENCE
// div_sync sets the divider phase, which takes no reset. Then each
// domain's reset is applied alone, for 40 core cycles.
initial begin
  cycles(4);
  div_sync = 1'b1;
  cycles(1);
  div_sync = 1'b0;
  cycles(4);

  rst_core_n = 1'b0;
  cycles(WATCH_FROM);
  core_done = 1'b1;
  cycles(RESET_CYCLES - WATCH_FROM);
  rst_core_n = 1'b1;

  rst_host_n = 1'b0;
  cycles(WATCH_FROM);
  host_done = 1'b1;
  cycles(RESET_CYCLES - WATCH_FROM);
  rst_host_n = 1'b1;

  rst_sata_n = 1'b0;
  cycles(WATCH_FROM);
  sata_done = 1'b1;
  cycles(RESET_CYCLES - WATCH_FROM);
  rst_sata_n = 1'b1;

  // A second round from the known state: no reset alone may bring an
  // unknown back on any domain.
  rst_core_n = 1'b0;
  cycles(RESET_CYCLES);
  rst_core_n = 1'b1;
  rst_host_n = 1'b0;
  cycles(RESET_CYCLES);
  rst_host_n = 1'b1;
  rst_sata_n = 1'b0;
  cycles(RESET_CYCLES);
  rst_sata_n = 1'b1;
  cycles(WATCH_CYCLES);

  if (unknown_edges != 0)
    $display("RESET X FAIL %0d edges with an unknown control output", unknown_edges);
  else
    $display("RESET X PASS every control output known after each reset alone");
  $finish;
end

endmodule
