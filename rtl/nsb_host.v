// Host side of the bridge on clk_host, grouping the AXI master, the PRP walker and the staging rings.
module nsb_host (
    input           clock,
    input           reset,
    input           core_reset,
    input           sata_reset,

    // AXI4 MASTER
    output [3:0]    axi_arid,
    output [63:0]   axi_araddr,
    output [7:0]    axi_arlen,
    output [2:0]    axi_arsize,
    output [1:0]    axi_arburst,
    output          axi_arvalid,
    input           axi_arready,
    input  [3:0]    axi_rid,
    input  [255:0]  axi_rdata,
    input  [1:0]    axi_rresp,
    input           axi_rlast,
    input           axi_rvalid,
    output          axi_rready,
    output [3:0]    axi_awid,
    output [63:0]   axi_awaddr,
    output [7:0]    axi_awlen,
    output [2:0]    axi_awsize,
    output [1:0]    axi_awburst,
    output          axi_awvalid,
    input           axi_awready,
    output [255:0]  axi_wdata,
    output [31:0]   axi_wstrb,
    output          axi_wlast,
    output          axi_wvalid,
    input           axi_wready,
    input  [3:0]    axi_bid,
    input  [1:0]    axi_bresp,
    input           axi_bvalid,
    output          axi_bready,

    // CORE SIDE
    input           fetch_valid,
    output          fetch_ready,
    input  [57:0]   fetch_data,
    output          fetch_return_valid,
    input           fetch_return_ready,
    output [219:0]  fetch_return_data,
    input           cqe_valid,
    output          cqe_ready,
    input  [187:0]  cqe_data,
    output          cqe_response_valid,
    input           cqe_response_ready,
    output [0:0]    cqe_response_data,
    input           context_valid,
    output          context_ready,
    input  [157:0]  context_data,

    // PORT SIDE
    input  [7:0]    phase_valid,
    output [7:0]    phase_ready,
    input  [255:0]  phase_data,
    input  [7:0]    rx_row_valid,
    output [7:0]    rx_row_ready,
    input  [1023:0] rx_row_data,
    output [7:0]    tx_row_valid,
    input  [7:0]    tx_row_ready,
    output [1023:0] tx_row_data,
    output          done_valid,
    input           done_ready,
    output [9:0]    done_data,

    output          busy
);

    // SATA RESET FLAG
    reg sata_dropped;

    always @(posedge clock) begin
        if (reset) begin
            sata_dropped <= 1'b0;
        end else begin
            sata_dropped <= sata_reset;
        end
    end

    // CORE RESET FLAG
    reg core_reset_seen;

    always @(posedge clock) begin
        if (reset) begin
            core_reset_seen <= 1'b0;
        end else begin
            core_reset_seen <= core_reset;
        end
    end

    // WALKER TO AXI
    wire         walker_ar_valid;
    wire         walker_ar_ready;
    wire [3:0]   walker_ar_id;
    wire [58:0]  walker_ar_address;
    wire [3:0]   walker_ar_length;
    wire         walker_r_valid;
    wire         walker_r_ready;
    wire [3:0]   walker_r_id;
    wire [255:0] walker_r_data;
    wire         walker_r_error;
    wire         walker_r_last;
    wire         walker_aw_valid;
    wire         walker_aw_ready;
    wire [2:0]   walker_aw_port;
    wire [58:0]  walker_aw_address;
    wire [3:0]   walker_aw_length;
    wire         walker_w_valid;
    wire         walker_w_ready;
    wire [255:0] walker_w_data;
    wire [1:0]   walker_w_halves;
    wire         walker_w_last;
    wire         walker_b_valid;
    wire [2:0]   walker_b_port;
    wire         walker_b_error;

    // WALKER TO STAGING
    wire         write_valid;
    wire         write_ready;
    wire [2:0]   write_port;
    wire         write_low;
    wire         write_high;
    wire [255:0] write_data;
    wire         read_valid;
    wire         read_ready;
    wire [2:0]   read_port;
    wire         read_low;
    wire         read_high;
    wire         read_return_valid;
    wire [255:0] read_return_data;
    wire [63:0]  rx_write_pointers;
    wire [63:0]  tx_read_pointers;

    wire axi_busy;
    wire walker_busy;
    wire staging_busy;

    nsb_axi u_axi (
        .clock              (clock),
        .reset              (reset),
        .core_reset         (core_reset_seen),
        .axi_arid           (axi_arid),
        .axi_araddr         (axi_araddr),
        .axi_arlen          (axi_arlen),
        .axi_arsize         (axi_arsize),
        .axi_arburst        (axi_arburst),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_rid            (axi_rid),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_rlast          (axi_rlast),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_awid           (axi_awid),
        .axi_awaddr         (axi_awaddr),
        .axi_awlen          (axi_awlen),
        .axi_awsize         (axi_awsize),
        .axi_awburst        (axi_awburst),
        .axi_awvalid        (axi_awvalid),
        .axi_awready        (axi_awready),
        .axi_wdata          (axi_wdata),
        .axi_wstrb          (axi_wstrb),
        .axi_wlast          (axi_wlast),
        .axi_wvalid         (axi_wvalid),
        .axi_wready         (axi_wready),
        .axi_bid            (axi_bid),
        .axi_bresp          (axi_bresp),
        .axi_bvalid         (axi_bvalid),
        .axi_bready         (axi_bready),
        .fetch_valid        (fetch_valid),
        .fetch_ready        (fetch_ready),
        .fetch_data         (fetch_data),
        .fetch_return_valid (fetch_return_valid),
        .fetch_return_ready (fetch_return_ready),
        .fetch_return_data  (fetch_return_data),
        .cqe_valid          (cqe_valid),
        .cqe_ready          (cqe_ready),
        .cqe_data           (cqe_data),
        .cqe_response_valid (cqe_response_valid),
        .cqe_response_ready (cqe_response_ready),
        .cqe_response_data  (cqe_response_data),
        .walker_ar_valid    (walker_ar_valid),
        .walker_ar_ready    (walker_ar_ready),
        .walker_ar_id       (walker_ar_id),
        .walker_ar_address  (walker_ar_address),
        .walker_ar_length   (walker_ar_length),
        .walker_r_valid     (walker_r_valid),
        .walker_r_ready     (walker_r_ready),
        .walker_r_id        (walker_r_id),
        .walker_r_data      (walker_r_data),
        .walker_r_error     (walker_r_error),
        .walker_r_last      (walker_r_last),
        .walker_aw_valid    (walker_aw_valid),
        .walker_aw_ready    (walker_aw_ready),
        .walker_aw_port     (walker_aw_port),
        .walker_aw_address  (walker_aw_address),
        .walker_aw_length   (walker_aw_length),
        .walker_w_valid     (walker_w_valid),
        .walker_w_ready     (walker_w_ready),
        .walker_w_data      (walker_w_data),
        .walker_w_halves    (walker_w_halves),
        .walker_w_last      (walker_w_last),
        .walker_b_valid     (walker_b_valid),
        .walker_b_port      (walker_b_port),
        .walker_b_error     (walker_b_error),
        .busy               (axi_busy)
    );

    nsb_prp u_prp (
        .clock              (clock),
        .reset              (reset),
        .drop               (sata_dropped),
        .context_valid      (context_valid),
        .context_ready      (context_ready),
        .context_data       (context_data),
        .phase_valid        (phase_valid),
        .phase_ready        (phase_ready),
        .phase_data         (phase_data),
        .walker_ar_valid    (walker_ar_valid),
        .walker_ar_ready    (walker_ar_ready),
        .walker_ar_id       (walker_ar_id),
        .walker_ar_address  (walker_ar_address),
        .walker_ar_length   (walker_ar_length),
        .walker_r_valid     (walker_r_valid),
        .walker_r_ready     (walker_r_ready),
        .walker_r_id        (walker_r_id),
        .walker_r_data      (walker_r_data),
        .walker_r_error     (walker_r_error),
        .walker_r_last      (walker_r_last),
        .walker_aw_valid    (walker_aw_valid),
        .walker_aw_ready    (walker_aw_ready),
        .walker_aw_port     (walker_aw_port),
        .walker_aw_address  (walker_aw_address),
        .walker_aw_length   (walker_aw_length),
        .walker_w_valid     (walker_w_valid),
        .walker_w_ready     (walker_w_ready),
        .walker_w_data      (walker_w_data),
        .walker_w_halves    (walker_w_halves),
        .walker_w_last      (walker_w_last),
        .walker_b_valid     (walker_b_valid),
        .walker_b_port      (walker_b_port),
        .walker_b_error     (walker_b_error),
        .write_valid        (write_valid),
        .write_ready        (write_ready),
        .write_port         (write_port),
        .write_low          (write_low),
        .write_high         (write_high),
        .write_data         (write_data),
        .read_valid         (read_valid),
        .read_ready         (read_ready),
        .read_port          (read_port),
        .read_low           (read_low),
        .read_high          (read_high),
        .read_return_valid  (read_return_valid),
        .read_return_data   (read_return_data),
        .rx_write_pointers  (rx_write_pointers),
        .tx_read_pointers   (tx_read_pointers),
        .done_valid         (done_valid),
        .done_ready         (done_ready),
        .done_data          (done_data),
        .busy               (walker_busy)
    );

    nsb_staging u_staging (
        .clock              (clock),
        .reset              (reset),
        .drop               (sata_dropped),
        .rx_row_valid       (rx_row_valid),
        .rx_row_ready       (rx_row_ready),
        .rx_row_data        (rx_row_data),
        .tx_row_valid       (tx_row_valid),
        .tx_row_ready       (tx_row_ready),
        .tx_row_data        (tx_row_data),
        .write_valid        (write_valid),
        .write_ready        (write_ready),
        .write_port         (write_port),
        .write_low          (write_low),
        .write_high         (write_high),
        .write_data         (write_data),
        .read_valid         (read_valid),
        .read_ready         (read_ready),
        .read_port          (read_port),
        .read_low           (read_low),
        .read_high          (read_high),
        .read_return_valid  (read_return_valid),
        .read_return_data   (read_return_data),
        .rx_write_pointers  (rx_write_pointers),
        .tx_read_pointers   (tx_read_pointers),
        .busy               (staging_busy)
    );

    // BUSY
    reg busy_flag;

    always @(posedge clock) begin
        if (reset) begin
            busy_flag <= 1'b0;
        end else begin
            busy_flag <= axi_busy | walker_busy | staging_busy | (sata_dropped != sata_reset);
        end
    end

    assign busy = busy_flag;

endmodule
