// NVMe-to-SATA command and data bridge for eight disks.
module nsb #(
    parameter NUM_QUEUES = 32
) (
    input            clk_core,
    input            div_sync,
    input            rst_core_n,
    input            rst_host_n,
    input            rst_sata_n,

    input            scan_en,
    input            scan_mode,
    input  [15:0]    scan_in,
    output [15:0]    scan_out,

    // DOORBELL STREAM
    input  [63:0]    db_data,
    input            db_last,
    input            db_valid,
    output           db_ready,

    // MSI-X AND ERRORS
    output [10:0]    msix_vector,
    output           msix_valid,
    input            msix_ready,
    output           err_fatal,
    output [3:0]     err_code,

    // AXI4 MASTER
    output [3:0]     axi_arid,
    output [63:0]    axi_araddr,
    output [7:0]     axi_arlen,
    output [2:0]     axi_arsize,
    output [1:0]     axi_arburst,
    output           axi_arvalid,
    input            axi_arready,
    input  [3:0]     axi_rid,
    input  [255:0]   axi_rdata,
    input  [1:0]     axi_rresp,
    input            axi_rlast,
    input            axi_rvalid,
    output           axi_rready,
    output [3:0]     axi_awid,
    output [63:0]    axi_awaddr,
    output [7:0]     axi_awlen,
    output [2:0]     axi_awsize,
    output [1:0]     axi_awburst,
    output           axi_awvalid,
    input            axi_awready,
    output [255:0]   axi_wdata,
    output [31:0]    axi_wstrb,
    output           axi_wlast,
    output           axi_wvalid,
    input            axi_wready,
    input  [3:0]     axi_bid,
    input  [1:0]     axi_bresp,
    input            axi_bvalid,
    output           axi_bready,

    // FIS STREAMS
    output [255:0]   fis_tx_data,
    output [7:0]     fis_tx_last,
    output [7:0]     fis_tx_valid,
    input  [7:0]     fis_tx_ready,
    input  [255:0]   fis_rx_data,
    input  [7:0]     fis_rx_last,
    input  [7:0]     fis_rx_valid,
    output [7:0]     fis_rx_ready
);

    // SCAN
    // The chains are stitched by the flow, which ends each one at its
    // scan_out pin behind an AND with scan_mode.
    assign scan_out = 16'd0;

    // CLOCKS AND RESETS
    wire clk_core_main;
    wire clk_core_always;
    wire clk_host;
    wire clk_sata;
    wire clk_sata_always;
    wire core_reset;
    wire host_reset;
    wire sata_reset;
    wire host_reset_core;
    wire sata_reset_core;

    wire [3:0]  core_status;
    wire [30:0] host_status;
    wire [55:0] sata_status;

    nsb_clocks #(
        .CORE_STATUS_WIDTH (4),
        .HOST_STATUS_WIDTH (31),
        .SATA_STATUS_WIDTH (56)
    ) u_clocks (
        .clock           (clk_core),
        .div_sync        (div_sync),
        .scan_mode       (scan_mode),
        .rst_core_n      (rst_core_n),
        .rst_host_n      (rst_host_n),
        .rst_sata_n      (rst_sata_n),
        .core_wake       (db_valid),
        .core_status     (core_status),
        .host_status     (host_status),
        .sata_status     (sata_status),
        .clk_core_main   (clk_core_main),
        .clk_core_always (clk_core_always),
        .clk_host        (clk_host),
        .clk_sata        (clk_sata),
        .clk_sata_always (clk_sata_always),
        .core_reset      (core_reset),
        .host_reset      (host_reset),
        .sata_reset      (sata_reset),
        .host_reset_core (host_reset_core),
        .sata_reset_core (sata_reset_core)
    );

    // QUEUE INTAKE
    wire        sq_doorbell_valid;
    wire [5:0]  sq_doorbell_queue;
    wire [15:0] sq_doorbell_value;
    wire        sq_create_valid;
    wire [5:0]  sq_create_queue;
    wire [15:0] sq_create_last;
    wire [1:0]  sq_create_class;
    wire        sq_delete_valid;
    wire [5:0]  sq_delete_queue;
    wire        sq_draining;
    wire        cq_doorbell_valid;
    wire [5:0]  cq_doorbell_queue;
    wire [15:0] cq_doorbell_value;
    wire        cq_create_valid;
    wire [5:0]  cq_create_queue;
    wire [15:0] cq_create_last;
    wire        cq_delete_valid;
    wire [5:0]  cq_delete_queue;
    wire [3:0]  mdts;
    wire [7:0]  weight_high;
    wire [7:0]  weight_medium;
    wire [7:0]  weight_low;
    wire [39:0] namespace_map;
    wire        fetch_config_valid;
    wire        fetch_config_ready;
    wire [5:0]  fetch_config_queue;
    wire [57:0] fetch_config_data;
    wire [41:0] fetch_config_flip;
    wire        post_config_valid;
    wire        post_config_ready;
    wire [5:0]  post_config_queue;
    wire [63:0] post_config_data;

    nsb_intake #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_intake (
        .clock             (clk_core_always),
        .reset             (core_reset),
        .reset_port_n      (rst_core_n),
        .db_data           (db_data),
        .db_last           (db_last),
        .db_valid          (db_valid),
        .db_ready          (db_ready),
        .sq_doorbell_valid (sq_doorbell_valid),
        .sq_doorbell_queue (sq_doorbell_queue),
        .sq_doorbell_value (sq_doorbell_value),
        .sq_create_valid   (sq_create_valid),
        .sq_create_queue   (sq_create_queue),
        .sq_create_last    (sq_create_last),
        .sq_create_class   (sq_create_class),
        .sq_delete_valid   (sq_delete_valid),
        .sq_delete_queue   (sq_delete_queue),
        .sq_draining       (sq_draining),
        .cq_doorbell_valid (cq_doorbell_valid),
        .cq_doorbell_queue (cq_doorbell_queue),
        .cq_doorbell_value (cq_doorbell_value),
        .cq_create_valid   (cq_create_valid),
        .cq_create_queue   (cq_create_queue),
        .cq_create_last    (cq_create_last),
        .cq_delete_valid   (cq_delete_valid),
        .cq_delete_queue   (cq_delete_queue),
        .mdts              (mdts),
        .weight_high       (weight_high),
        .weight_medium     (weight_medium),
        .weight_low        (weight_low),
        .namespace_map     (namespace_map),
        .fetch_read_valid  (fetch_config_valid),
        .fetch_read_ready  (fetch_config_ready),
        .fetch_read_queue  (fetch_config_queue),
        .fetch_read_data   (fetch_config_data),
        .fetch_read_flip   (fetch_config_flip),
        .post_read_valid   (post_config_valid),
        .post_read_ready   (post_config_ready),
        .post_read_queue   (post_config_queue),
        .post_read_data    (post_config_data)
    );

    // FETCH ARBITER
    wire        fetch_valid;
    wire        fetch_ready;
    wire [57:0] fetch_data;
    wire        fetch_pending;
    wire        record_valid;
    wire [5:0]  record_queue;
    wire [15:0] record_slot;
    wire [15:0] record_next;
    wire [5:0]  record_completion_queue;
    wire        record_stale;
    wire        record_pop;
    wire        taken_ended;
    wire        rewind_valid;
    wire        rewind_ready;
    wire [5:0]  rewind_queue;
    wire [15:0] rewind_slot;
    wire [2:0]  rewind_port;
    wire [7:0]  port_available;
    wire        arbiter_busy;

    nsb_arbiter #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_arbiter (
        .clock                   (clk_core_main),
        .reset                   (core_reset),
        .host_reset              (host_reset_core),
        .sq_doorbell_valid       (sq_doorbell_valid),
        .sq_doorbell_queue       (sq_doorbell_queue),
        .sq_doorbell_value       (sq_doorbell_value),
        .sq_create_valid         (sq_create_valid),
        .sq_create_queue         (sq_create_queue),
        .sq_create_last          (sq_create_last),
        .sq_create_class         (sq_create_class),
        .sq_delete_valid         (sq_delete_valid),
        .sq_delete_queue         (sq_delete_queue),
        .weight_high             (weight_high),
        .weight_medium           (weight_medium),
        .weight_low              (weight_low),
        .config_read_valid       (fetch_config_valid),
        .config_read_ready       (fetch_config_ready),
        .config_read_queue       (fetch_config_queue),
        .config_read_data        (fetch_config_data),
        .config_read_flip        (fetch_config_flip),
        .fetch_valid             (fetch_valid),
        .fetch_ready             (fetch_ready),
        .fetch_data              (fetch_data),
        .record_valid            (record_valid),
        .record_queue            (record_queue),
        .record_slot             (record_slot),
        .record_next             (record_next),
        .record_completion_queue (record_completion_queue),
        .record_stale            (record_stale),
        .record_pop              (record_pop),
        .taken_ended             (taken_ended),
        .rewind_valid            (rewind_valid),
        .rewind_ready            (rewind_ready),
        .rewind_queue            (rewind_queue),
        .rewind_slot             (rewind_slot),
        .rewind_port             (rewind_port),
        .port_available          (port_available),
        .busy                    (arbiter_busy)
    );

    // POINTER TABLE
    wire        post_valid;
    wire        post_ready;
    wire [5:0]  post_queue;
    wire        result_valid;
    wire        result_accepted;
    wire [15:0] result_slot;
    wire        result_phase;
    wire        head_moved;
    wire        qptr_busy;

    nsb_qptr #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_qptr (
        .clock             (clk_core_main),
        .reset             (core_reset),
        .cq_create_valid   (cq_create_valid),
        .cq_create_queue   (cq_create_queue),
        .cq_create_last    (cq_create_last),
        .cq_delete_valid   (cq_delete_valid),
        .cq_delete_queue   (cq_delete_queue),
        .cq_doorbell_valid (cq_doorbell_valid),
        .cq_doorbell_queue (cq_doorbell_queue),
        .cq_doorbell_value (cq_doorbell_value),
        .post_valid        (post_valid),
        .post_ready        (post_ready),
        .post_queue        (post_queue),
        .result_valid      (result_valid),
        .result_accepted   (result_accepted),
        .result_slot       (result_slot),
        .result_phase      (result_phase),
        .head_moved        (head_moved),
        .busy              (qptr_busy)
    );

    // TRANSLATOR
    wire         core_fetch_return_valid;
    wire         core_fetch_return_ready;
    wire [219:0] core_fetch_return_data;
    wire         core_context_valid;
    wire         core_context_ready;
    wire [157:0] core_context_data;
    wire         context_pending;
    wire [7:0]   core_command_valid;
    wire [7:0]   core_command_ready;
    wire [575:0] core_command_data;
    wire [7:0]   port_ready;
    wire [255:0] port_tag_busy;
    wire         allocate_valid;
    wire [7:0]   allocate_tag;
    wire         allocate_flush;
    wire [2:0]   allocate_refusal;
    wire         cancel_valid;
    wire [7:0]   cancel_tag;
    wire         fetch_error;
    wire         entry_busy;
    wire [5:0]   entry_queue;
    wire         free_valid;
    wire [7:0]   free_tag;
    wire [16*NUM_QUEUES-1:0] sq_head;
    wire [255:0] unsent_tags;
    wire [255:0] reserved_tags;
    wire         context_read_valid;
    wire         context_read_ready;
    wire [7:0]   context_read_tag;
    wire [30:0]  context_read_data;
    wire         translator_busy;

    nsb_translator #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_translator (
        .clock                   (clk_core_main),
        .reset                   (core_reset),
        .host_reset              (host_reset_core),
        .sata_reset              (sata_reset_core),
        .fetch_return_valid      (core_fetch_return_valid),
        .fetch_return_ready      (core_fetch_return_ready),
        .fetch_return_data       (core_fetch_return_data),
        .record_valid            (record_valid),
        .record_queue            (record_queue),
        .record_slot             (record_slot),
        .record_next             (record_next),
        .record_completion_queue (record_completion_queue),
        .record_stale            (record_stale),
        .record_pop              (record_pop),
        .taken_ended             (taken_ended),
        .rewind_valid            (rewind_valid),
        .rewind_ready            (rewind_ready),
        .rewind_queue            (rewind_queue),
        .rewind_slot             (rewind_slot),
        .rewind_port             (rewind_port),
        .port_available          (port_available),
        .namespace_map           (namespace_map),
        .mdts                    (mdts),
        .sq_create_valid         (sq_create_valid),
        .sq_create_queue         (sq_create_queue),
        .port_ready              (port_ready),
        .port_tag_busy           (port_tag_busy),
        .context_valid           (core_context_valid),
        .context_ready           (core_context_ready),
        .context_data            (core_context_data),
        .context_pending         (context_pending),
        .command_valid           (core_command_valid),
        .command_ready           (core_command_ready),
        .command_data            (core_command_data),
        .allocate_valid          (allocate_valid),
        .allocate_tag            (allocate_tag),
        .allocate_flush          (allocate_flush),
        .allocate_refusal        (allocate_refusal),
        .cancel_valid            (cancel_valid),
        .cancel_tag              (cancel_tag),
        .entry_busy              (entry_busy),
        .entry_queue             (entry_queue),
        .fetch_error             (fetch_error),
        .free_valid              (free_valid),
        .free_tag                (free_tag),
        .sq_head                 (sq_head),
        .unsent                  (unsent_tags),
        .reserved                (reserved_tags),
        .context_read_valid      (context_read_valid),
        .context_read_ready      (context_read_ready),
        .context_read_tag        (context_read_tag),
        .context_read_data       (context_read_data),
        .busy                    (translator_busy)
    );

    // COMPLETION POSTER
    wire [7:0]   core_completion_valid;
    wire [7:0]   core_completion_ready;
    wire [143:0] core_completion_data;
    wire         core_done_valid;
    wire         core_done_ready;
    wire [9:0]   core_done_data;
    wire         core_cqe_valid;
    wire         core_cqe_ready;
    wire [187:0] core_cqe_data;
    wire         core_cqe_response_valid;
    wire         core_cqe_response_ready;
    wire [0:0]   core_cqe_response_data;
    wire         completion_busy;

    nsb_completion #(
        .NUM_QUEUES (NUM_QUEUES)
    ) u_completion (
        .clock                   (clk_core_main),
        .reset                   (core_reset),
        .host_reset              (host_reset_core),
        .sata_reset              (sata_reset_core),
        .allocate_valid          (allocate_valid),
        .allocate_tag            (allocate_tag),
        .allocate_flush          (allocate_flush),
        .allocate_refusal        (allocate_refusal),
        .cancel_valid            (cancel_valid),
        .cancel_tag              (cancel_tag),
        .fetch_error             (fetch_error),
        .entry_busy              (entry_busy),
        .entry_queue             (entry_queue),
        .free_valid              (free_valid),
        .free_tag                (free_tag),
        .sq_head                 (sq_head),
        .unsent                  (unsent_tags),
        .reserved                (reserved_tags),
        .sq_delete_valid         (sq_delete_valid),
        .sq_delete_queue         (sq_delete_queue),
        .sq_draining             (sq_draining),
        .port_completion_valid   (core_completion_valid),
        .port_completion_ready   (core_completion_ready),
        .port_completion_data    (core_completion_data),
        .done_valid              (core_done_valid),
        .done_ready              (core_done_ready),
        .done_data               (core_done_data),
        .context_read_valid      (context_read_valid),
        .context_read_ready      (context_read_ready),
        .context_read_tag        (context_read_tag),
        .context_read_data       (context_read_data),
        .config_read_valid       (post_config_valid),
        .config_read_ready       (post_config_ready),
        .config_read_queue       (post_config_queue),
        .config_read_data        (post_config_data),
        .post_valid              (post_valid),
        .post_ready              (post_ready),
        .post_queue              (post_queue),
        .result_valid            (result_valid),
        .result_accepted         (result_accepted),
        .result_slot             (result_slot),
        .result_phase            (result_phase),
        .head_moved              (head_moved),
        .cqe_valid               (core_cqe_valid),
        .cqe_ready               (core_cqe_ready),
        .cqe_data                (core_cqe_data),
        .cqe_response_valid      (core_cqe_response_valid),
        .cqe_response_ready      (core_cqe_response_ready),
        .cqe_response_data       (core_cqe_response_data),
        .msix_vector             (msix_vector),
        .msix_valid              (msix_valid),
        .msix_ready              (msix_ready),
        .err_fatal               (err_fatal),
        .err_code                (err_code),
        .busy                    (completion_busy)
    );

    // CORE AND HOST CROSSINGS
    // The clk_core end of a crossing takes no core reset, so a core reset
    // alone loses no word in flight. The core units drop what arrives for
    // work that the reset cleared, and the far domain's reset still clears
    // both ends.
    wire         host_fetch_valid;
    wire         host_fetch_ready;
    wire [57:0]  host_fetch_data;
    wire         host_fetch_return_valid;
    wire         host_fetch_return_ready;
    wire [219:0] host_fetch_return_data;
    wire         fetch_return_pending;
    wire         host_cqe_valid;
    wire         host_cqe_ready;
    wire [187:0] host_cqe_data;
    wire         cqe_pending;
    wire         host_cqe_response_valid;
    wire         host_cqe_response_ready;
    wire [0:0]   host_cqe_response_data;
    wire         cqe_response_pending;
    wire         host_context_valid;
    wire         host_context_ready;
    wire [157:0] host_context_data;
    wire         host_done_valid;
    wire         host_done_ready;
    wire [9:0]   host_done_data;
    wire         done_pending;

    nsb_handoff #(
        .WIDTH (58)
    ) u_fetch_handoff (
        .source_clock      (clk_core_main),
        .source_reset      (1'b0),
        .source_valid      (fetch_valid),
        .source_ready      (fetch_ready),
        .source_data       (fetch_data),
        .source_pending    (fetch_pending),
        .destination_clock (clk_host),
        .destination_reset (host_reset),
        .destination_valid (host_fetch_valid),
        .destination_ready (host_fetch_ready),
        .destination_data  (host_fetch_data)
    );

    nsb_handoff #(
        .WIDTH (220)
    ) u_fetch_return_handoff (
        .source_clock      (clk_host),
        .source_reset      (host_reset),
        .source_valid      (host_fetch_return_valid),
        .source_ready      (host_fetch_return_ready),
        .source_data       (host_fetch_return_data),
        .source_pending    (fetch_return_pending),
        .destination_clock (clk_core_main),
        .destination_reset (1'b0),
        .destination_valid (core_fetch_return_valid),
        .destination_ready (core_fetch_return_ready),
        .destination_data  (core_fetch_return_data)
    );

    nsb_handoff #(
        .WIDTH (188)
    ) u_cqe_handoff (
        .source_clock      (clk_core_main),
        .source_reset      (1'b0),
        .source_valid      (core_cqe_valid),
        .source_ready      (core_cqe_ready),
        .source_data       (core_cqe_data),
        .source_pending    (cqe_pending),
        .destination_clock (clk_host),
        .destination_reset (host_reset),
        .destination_valid (host_cqe_valid),
        .destination_ready (host_cqe_ready),
        .destination_data  (host_cqe_data)
    );

    nsb_handoff #(
        .WIDTH (1)
    ) u_cqe_response_handoff (
        .source_clock      (clk_host),
        .source_reset      (host_reset),
        .source_valid      (host_cqe_response_valid),
        .source_ready      (host_cqe_response_ready),
        .source_data       (host_cqe_response_data),
        .source_pending    (cqe_response_pending),
        .destination_clock (clk_core_main),
        .destination_reset (1'b0),
        .destination_valid (core_cqe_response_valid),
        .destination_ready (core_cqe_response_ready),
        .destination_data  (core_cqe_response_data)
    );

    nsb_handoff #(
        .WIDTH (158)
    ) u_context_handoff (
        .source_clock      (clk_core_main),
        .source_reset      (1'b0),
        .source_valid      (core_context_valid),
        .source_ready      (core_context_ready),
        .source_data       (core_context_data),
        .source_pending    (context_pending),
        .destination_clock (clk_host),
        .destination_reset (host_reset),
        .destination_valid (host_context_valid),
        .destination_ready (host_context_ready),
        .destination_data  (host_context_data)
    );

    nsb_handoff #(
        .WIDTH (10)
    ) u_done_handoff (
        .source_clock      (clk_host),
        .source_reset      (host_reset),
        .source_valid      (host_done_valid),
        .source_ready      (host_done_ready),
        .source_data       (host_done_data),
        .source_pending    (done_pending),
        .destination_clock (clk_core_main),
        .destination_reset (1'b0),
        .destination_valid (core_done_valid),
        .destination_ready (core_done_ready),
        .destination_data  (core_done_data)
    );

    // HOST SIDE
    wire          host_busy;
    wire [7:0]    host_phase_valid;
    wire [7:0]    host_phase_ready;
    wire [255:0]  host_phase_data;
    wire [7:0]    host_rx_row_valid;
    wire [7:0]    host_rx_row_ready;
    wire [1023:0] host_rx_row_data;
    wire [7:0]    host_tx_row_valid;
    wire [7:0]    host_tx_row_ready;
    wire [1023:0] host_tx_row_data;

    nsb_host u_host (
        .clock              (clk_host),
        .reset              (host_reset),
        .core_reset         (core_reset),
        .sata_reset         (sata_reset),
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
        .fetch_valid        (host_fetch_valid),
        .fetch_ready        (host_fetch_ready),
        .fetch_data         (host_fetch_data),
        .fetch_return_valid (host_fetch_return_valid),
        .fetch_return_ready (host_fetch_return_ready),
        .fetch_return_data  (host_fetch_return_data),
        .cqe_valid          (host_cqe_valid),
        .cqe_ready          (host_cqe_ready),
        .cqe_data           (host_cqe_data),
        .cqe_response_valid (host_cqe_response_valid),
        .cqe_response_ready (host_cqe_response_ready),
        .cqe_response_data  (host_cqe_response_data),
        .context_valid      (host_context_valid),
        .context_ready      (host_context_ready),
        .context_data       (host_context_data),
        .phase_valid        (host_phase_valid),
        .phase_ready        (host_phase_ready),
        .phase_data         (host_phase_data),
        .rx_row_valid       (host_rx_row_valid),
        .rx_row_ready       (host_rx_row_ready),
        .rx_row_data        (host_rx_row_data),
        .tx_row_valid       (host_tx_row_valid),
        .tx_row_ready       (host_tx_row_ready),
        .tx_row_data        (host_tx_row_data),
        .done_valid         (host_done_valid),
        .done_ready         (host_done_ready),
        .done_data          (host_done_data),
        .busy               (host_busy)
    );

    // PORTS
    wire [7:0] port_busy;
    wire [7:0] port_wake;
    wire [7:0] command_pending;
    wire [7:0] completion_pending;
    wire [7:0] phase_pending;
    wire [7:0] rx_row_pending;
    wire [7:0] tx_row_pending;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : port_lane
            wire         sata_command_valid;
            wire         sata_command_ready;
            wire [71:0]  sata_command_data;
            wire         sata_completion_valid;
            wire         sata_completion_ready;
            wire [17:0]  sata_completion_data;
            wire         sata_phase_valid;
            wire         sata_phase_ready;
            wire [31:0]  sata_phase_data;
            wire         sata_rx_row_valid;
            wire         sata_rx_row_ready;
            wire [127:0] sata_rx_row_data;
            wire         sata_tx_row_valid;
            wire         sata_tx_row_ready;
            wire [127:0] sata_tx_row_data;

            nsb_handoff #(
                .WIDTH (72)
            ) u_command_handoff (
                .source_clock      (clk_core_main),
                .source_reset      (1'b0),
                .source_valid      (core_command_valid[port]),
                .source_ready      (core_command_ready[port]),
                .source_data       (core_command_data[72*port +: 72]),
                .source_pending    (command_pending[port]),
                .destination_clock (clk_sata),
                .destination_reset (sata_reset),
                .destination_valid (sata_command_valid),
                .destination_ready (sata_command_ready),
                .destination_data  (sata_command_data)
            );

            nsb_handoff #(
                .WIDTH (18)
            ) u_completion_handoff (
                .source_clock      (clk_sata),
                .source_reset      (sata_reset),
                .source_valid      (sata_completion_valid),
                .source_ready      (sata_completion_ready),
                .source_data       (sata_completion_data),
                .source_pending    (completion_pending[port]),
                .destination_clock (clk_core_main),
                .destination_reset (1'b0),
                .destination_valid (core_completion_valid[port]),
                .destination_ready (core_completion_ready[port]),
                .destination_data  (core_completion_data[18*port +: 18])
            );

            nsb_handoff #(
                .WIDTH (32)
            ) u_phase_handoff (
                .source_clock      (clk_sata),
                .source_reset      (sata_reset),
                .source_valid      (sata_phase_valid),
                .source_ready      (sata_phase_ready),
                .source_data       (sata_phase_data),
                .source_pending    (phase_pending[port]),
                .destination_clock (clk_host),
                .destination_reset (host_reset),
                .destination_valid (host_phase_valid[port]),
                .destination_ready (host_phase_ready[port]),
                .destination_data  (host_phase_data[32*port +: 32])
            );

            nsb_handoff #(
                .WIDTH (128)
            ) u_rx_row_handoff (
                .source_clock      (clk_sata),
                .source_reset      (sata_reset),
                .source_valid      (sata_rx_row_valid),
                .source_ready      (sata_rx_row_ready),
                .source_data       (sata_rx_row_data),
                .source_pending    (rx_row_pending[port]),
                .destination_clock (clk_host),
                .destination_reset (host_reset),
                .destination_valid (host_rx_row_valid[port]),
                .destination_ready (host_rx_row_ready[port]),
                .destination_data  (host_rx_row_data[128*port +: 128])
            );

            nsb_handoff #(
                .WIDTH (128)
            ) u_tx_row_handoff (
                .source_clock      (clk_host),
                .source_reset      (host_reset),
                .source_valid      (host_tx_row_valid[port]),
                .source_ready      (host_tx_row_ready[port]),
                .source_data       (host_tx_row_data[128*port +: 128]),
                .source_pending    (tx_row_pending[port]),
                .destination_clock (clk_sata),
                .destination_reset (sata_reset),
                .destination_valid (sata_tx_row_valid),
                .destination_ready (sata_tx_row_ready),
                .destination_data  (sata_tx_row_data)
            );

            nsb_port u_port (
                .clock            (clk_sata),
                .clock_always     (clk_sata_always),
                .reset            (sata_reset),
                .host_reset       (host_reset),
                .fis_tx_data      (fis_tx_data[32*port +: 32]),
                .fis_tx_last      (fis_tx_last[port]),
                .fis_tx_valid     (fis_tx_valid[port]),
                .fis_tx_ready     (fis_tx_ready[port]),
                .fis_rx_data      (fis_rx_data[32*port +: 32]),
                .fis_rx_last      (fis_rx_last[port]),
                .fis_rx_valid     (fis_rx_valid[port]),
                .fis_rx_ready     (fis_rx_ready[port]),
                .command_valid    (sata_command_valid),
                .command_ready    (sata_command_ready),
                .command_data     (sata_command_data),
                .completion_valid (sata_completion_valid),
                .completion_ready (sata_completion_ready),
                .completion_data  (sata_completion_data),
                .phase_valid      (sata_phase_valid),
                .phase_ready      (sata_phase_ready),
                .phase_data       (sata_phase_data),
                .rx_row_valid     (sata_rx_row_valid),
                .rx_row_ready     (sata_rx_row_ready),
                .rx_row_data      (sata_rx_row_data),
                .tx_row_valid     (sata_tx_row_valid),
                .tx_row_ready     (sata_tx_row_ready),
                .tx_row_data      (sata_tx_row_data),
                .tag_busy         (port_tag_busy[32*port +: 32]),
                .ready            (port_ready[port]),
                .busy             (port_busy[port]),
                .wake             (port_wake[port])
            );
        end
    endgenerate

    // IDLE GATE STATUS
    // A handoff keeps both of its domains clocked while a word is in flight,
    // so that the far side takes it and the near side sees it taken. The
    // core also runs whenever a divided domain runs, which the clock unit
    // adds to the core's own status.
    assign core_status = {arbiter_busy, qptr_busy, translator_busy, completion_busy};

    assign host_status = {
        host_busy,
        fetch_pending, cqe_pending, context_pending,
        fetch_return_pending, cqe_response_pending, done_pending,
        phase_pending, rx_row_pending, tx_row_pending
    };

    assign sata_status = {
        port_busy, port_wake,
        command_pending, completion_pending,
        phase_pending, rx_row_pending, tx_row_pending
    };

endmodule
