// AXI4 master of the host side, with ID routing of its read and write channels.
module nsb_axi (
    input          clock,
    input          reset,
    input          core_reset,           // core reset flag sampled on clk_host

    // AXI4 MASTER
    output [3:0]   axi_arid,
    output [63:0]  axi_araddr,
    output [7:0]   axi_arlen,
    output [2:0]   axi_arsize,
    output [1:0]   axi_arburst,
    output         axi_arvalid,
    input          axi_arready,
    input  [3:0]   axi_rid,
    input  [255:0] axi_rdata,
    input  [1:0]   axi_rresp,
    input          axi_rlast,
    input          axi_rvalid,
    output         axi_rready,
    output [3:0]   axi_awid,
    output [63:0]  axi_awaddr,
    output [7:0]   axi_awlen,
    output [2:0]   axi_awsize,
    output [1:0]   axi_awburst,
    output         axi_awvalid,
    input          axi_awready,
    output [255:0] axi_wdata,
    output [31:0]  axi_wstrb,
    output         axi_wlast,
    output         axi_wvalid,
    input          axi_wready,
    input  [3:0]   axi_bid,
    input  [1:0]   axi_bresp,
    input          axi_bvalid,
    output         axi_bready,

    // SQE FETCH
    input          fetch_valid,
    output         fetch_ready,
    input  [57:0]  fetch_data,
    output         fetch_return_valid,
    input          fetch_return_ready,
    output [219:0] fetch_return_data,    // SQE fields, packed as below

    // CQE WRITE
    input          cqe_valid,
    output         cqe_ready,
    input  [187:0] cqe_data,
    output         cqe_response_valid,
    input          cqe_response_ready,
    output [0:0]   cqe_response_data,

    // WALKER
    input          walker_ar_valid,
    output         walker_ar_ready,
    input  [3:0]   walker_ar_id,
    input  [58:0]  walker_ar_address,    // bits 63:5
    input  [3:0]   walker_ar_length,
    output         walker_r_valid,
    input          walker_r_ready,
    output [3:0]   walker_r_id,
    output [255:0] walker_r_data,
    output         walker_r_error,
    output         walker_r_last,
    input          walker_aw_valid,
    output         walker_aw_ready,
    input  [2:0]   walker_aw_port,
    input  [58:0]  walker_aw_address,    // bits 63:5
    input  [3:0]   walker_aw_length,
    input          walker_w_valid,
    output         walker_w_ready,
    input  [255:0] walker_w_data,
    input  [1:0]   walker_w_halves,      // [0] low 16 bytes, [1] high 16 bytes
    input          walker_w_last,
    output         walker_b_valid,
    output [2:0]   walker_b_port,
    output         walker_b_error,

    output         busy
);

    // Every valid and ready output is gated with the reset flag, so it is low from the
    // first cycle of a host reset and not one cycle later.

    // READ ADDRESS
    reg        ar_valid;
    reg [3:0]  ar_id;
    reg [58:0] ar_address;
    reg [3:0]  ar_length;

    wire ar_taken = axi_arvalid & axi_arready;

    // FETCH CREDITS
    // A fetch is issued only if its entry will find a place on the return path:
    // the assembly register, the four-entry return queue or the return crossing.
    // An entry then never waits in the read buffer, so a translator that waits
    // on a full port cannot stop walker data on R.
    reg  [2:0] fetch_outstanding;            // issued, last beat not yet taken
    wire       fetch_load = fetch_valid & fetch_ready;
    wire       fetch_landed;
    wire       return_valid_level;
    wire [2:0] return_queue_count;
    wire [3:0] fetch_claims = {1'b0, fetch_outstanding} + {3'd0, return_valid_level} + {1'd0, return_queue_count}
                            + {3'd0, ~fetch_return_ready};

    wire       fetch_room = fetch_claims < 4'd6;
    wire       fetch_go = fetch_valid & fetch_room;

    assign fetch_ready = ~ar_valid & fetch_room & ~reset;
    assign walker_ar_ready = ~ar_valid & ~fetch_go & ~reset;

    always @(posedge clock) begin
        if (reset) begin
            fetch_outstanding <= 3'd0;
        end else if (fetch_load & ~fetch_landed) begin
            fetch_outstanding <= fetch_outstanding + 3'd1;
        end else if (~fetch_load & fetch_landed) begin
            fetch_outstanding <= fetch_outstanding - 3'd1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            ar_valid <= 1'b0;
        end else if (~ar_valid) begin
            ar_valid <= fetch_go | walker_ar_valid;
        end else if (axi_arready) begin
            ar_valid <= 1'b0;
        end
    end

    // The fetch goes straight from the crossing into this register, because the
    // doorbell budget leaves exactly one host cycle for it.
    always @(posedge clock) begin
        if (~ar_valid) begin
            if (fetch_go) begin
                ar_id <= 4'd0;
                ar_address <= {fetch_data, 1'b0};
                ar_length <= 4'd1;
            end else begin
                ar_id <= walker_ar_id;
                ar_address <= walker_ar_address;
                ar_length <= walker_ar_length;
            end
        end
    end

    assign axi_arid = ar_id;
    assign axi_araddr = {ar_address, 5'b0};
    assign axi_arlen = {4'b0, ar_length};
    assign axi_arsize = 3'd5;
    assign axi_arburst = 2'd1;
    assign axi_arvalid = ar_valid & ~reset;

    // READ DATA INPUT
    reg         r_ready;
    wire        r_push = axi_rvalid & axi_rready;
    wire        r_pop;
    wire [261:0] r_head;
    wire        r_empty;
    wire [2:0]  r_count;

    nsb_host_fifo #(
        .WIDTH(262),
        .DEPTH(4),
        .INDEX_WIDTH(2),
        .COUNT_WIDTH(3)
    ) u_read_buffer (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (r_push),
        .push_data ({axi_rid, axi_rresp[1], axi_rlast, axi_rdata}),
        .pop       (r_pop),
        .head      (r_head),
        .empty     (r_empty),
        .full      (),
        .count     (r_count)
    );

    wire [3:0]   r_head_id = r_head[261:258];
    wire         r_head_error = r_head[257];
    wire         r_head_last = r_head[256];
    wire [255:0] r_head_data = r_head[255:0];

    // RELEASE BETWEEN BURSTS OF ONE PAIR
    // A pair with reads outstanding is held for eight cycles after one of its bursts
    // ends. While any pair is held, a beat is taken only after it has waited one cycle
    // on the bus with rready low, so that its ID is known when rready rises.
    // The hold is dropped while a burst of any ID has begun and not ended, because an
    // interleaving host can put a held pair's beat in front of the rest of that burst,
    // and a beat on the bus stops every ID until it is taken.
    reg [3:0] pair_outstanding [0:3];
    reg [3:0] pair_hold [0:3];
    reg [8:0] burst_open;                    // [0] ID 0, [1 + p] ID 8 + p

    wire data_end = r_push & axi_rlast & axi_rid[3];
    wire data_issue = ar_taken & ar_id[3];
    wire [3:0] held_pairs;
    wire [3:0] blocking_pairs;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : gen_pair
            wire issued_here = data_issue & (ar_id[2:1] == pair);
            wire ended_here = data_end & (axi_rid[2:1] == pair);

            assign held_pairs[pair] = pair_hold[pair] > 4'd1;
            assign blocking_pairs[pair] = held_pairs[pair] & (pair_outstanding[pair] != 4'd0);

            always @(posedge clock) begin
                if (reset) begin
                    pair_outstanding[pair] <= 4'd0;
                    pair_hold[pair] <= 4'd0;
                end else begin
                    if (issued_here & ~ended_here) begin
                        pair_outstanding[pair] <= pair_outstanding[pair] + 1'b1;
                    end else if (~issued_here & ended_here) begin
                        pair_outstanding[pair] <= pair_outstanding[pair] - 1'b1;
                    end

                    if (ended_here) begin
                        pair_hold[pair] <= 4'd8;
                    end else if (pair_hold[pair] != 4'd0) begin
                        pair_hold[pair] <= pair_hold[pair] - 1'b1;
                    end
                end
            end
        end
    endgenerate

    // Bursts under way
    wire [8:0] burst_beat = {axi_rid[3] ? (8'd1 << axi_rid[2:0]) : 8'd0, axi_rid == 4'd0} & {9{r_push}};
    wire [8:0] burst_open_next = (burst_open & ~(burst_beat & {9{axi_rlast}})) | (burst_beat & {9{~axi_rlast}});
    wire       burst_under_way = burst_open_next != 9'd0;

    always @(posedge clock) begin
        if (reset) begin
            burst_open <= 9'd0;
        end else begin
            burst_open <= burst_open_next;
        end
    end

    wire waiting_allowed = axi_rvalid & ~r_ready & (~axi_rid[3] | ~held_pairs[axi_rid[2:1]]);
    wire r_count_next_low = (r_count + {2'b0, r_push} - {2'b0, r_pop}) < 3'd4;

    always @(posedge clock) begin
        if (reset) begin
            r_ready <= 1'b0;
        end else begin
            r_ready <= r_count_next_low & (burst_under_way | (~data_end & ((blocking_pairs == 4'd0) | waiting_allowed)));
        end
    end

    assign axi_rready = r_ready & ~reset;

    // SQE ASSEMBLY
    // The entry is put together in its assembly register, so the first beat of
    // the next entry waits until the previous one has moved to the return queue.
    // Only what the translator reads is kept. Fields that it only checks are
    // cut down to what the checks need: the NSID to bits 3:0 and a flag for
    // any higher bit, PRP1 bits 3:0 to a flag, and the SLBA to bits 47:0 and
    // a flag for bits 63:48.
    //   [7:0] opcode, [9:8] PSDT, [25:10] CID, [29:26] NSID bits 3:0,
    //   [30] NSID above 15, [31] PRP1 not 16-byte aligned, [91:32] PRP1 bits
    //   63:4, [152:92] PRP2 bits 63:3, [200:153] SLBA bits 47:0, [201] SLBA
    //   above 2^48 - 1, [217:202] NLB, [218] FUA, [219] error response
    reg         return_valid;
    reg [219:0] return_data;

    wire [91:0]  first_fields = {r_head_data[255:196], |r_head_data[195:192], |r_head_data[63:36], r_head_data[35:16],
                                 r_head_data[15:14], r_head_data[7:0]};
    wire [126:0] second_fields = {r_head_data[158], r_head_data[143:128], |r_head_data[127:112], r_head_data[111:64],
                                  r_head_data[63:3]};

    wire return_queue_full;
    wire return_queue_empty;
    wire return_free = ~return_valid | ~return_queue_full;
    wire return_push = return_valid & ~return_queue_full;
    wire head_sqe = ~r_empty & (r_head_id == 4'd0);
    wire head_walker = ~r_empty & ((r_head_id == 4'd1) | r_head_id[3]);
    wire head_other = ~r_empty & ~head_sqe & ~head_walker;
    wire sqe_take = head_sqe & return_free;

    assign fetch_landed = sqe_take & r_head_last;
    assign return_valid_level = return_valid;

    assign r_pop = sqe_take | (head_walker & walker_r_ready) | head_other;

    always @(posedge clock) begin
        if (reset) begin
            return_valid <= 1'b0;
        end else if (sqe_take) begin
            return_valid <= r_head_last;
        end else if (return_push) begin
            return_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (sqe_take & ~r_head_last) begin
            return_data[91:0] <= first_fields;
            return_data[219] <= r_head_error;
        end
        if (sqe_take & r_head_last) begin
            return_data[218:92] <= second_fields;
            return_data[219] <= return_data[219] | r_head_error;
        end
    end

    nsb_host_fifo #(
        .WIDTH(220),
        .DEPTH(4),
        .INDEX_WIDTH(2),
        .COUNT_WIDTH(3)
    ) u_return_queue (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (return_push),
        .push_data (return_data),
        .pop       (fetch_return_valid & fetch_return_ready),
        .head      (fetch_return_data),
        .empty     (return_queue_empty),
        .full      (return_queue_full),
        .count     (return_queue_count)
    );

    assign fetch_return_valid = ~return_queue_empty;

    assign walker_r_valid = head_walker;
    assign walker_r_id = r_head_id;
    assign walker_r_data = r_head_data;
    assign walker_r_error = r_head_error;
    assign walker_r_last = r_head_last;

    // WRITE ADDRESS
    reg        aw_valid;
    reg [3:0]  aw_id;
    reg [58:0] aw_address;
    reg [3:0]  aw_length;
    reg        cqe_pending;              // CQE beat not yet sent
    reg [127:0] cqe_entry;
    reg        cqe_high;

    wire order_full;
    wire cqe_pick = ~aw_valid & ~order_full & ~cqe_pending & cqe_valid & ~core_reset & ~reset;
    wire walker_pick = ~aw_valid & ~order_full & ~cqe_pick & walker_aw_valid & ~reset;
    wire aw_taken = axi_awvalid & axi_awready;

    // WRITE ORDER
    // One bit per write address in flight: 1 for a CQE, 0 for walker data.
    wire order_push;
    wire order_pop;
    wire order_head;
    wire order_empty;

    nsb_host_fifo #(
        .WIDTH(1),
        .DEPTH(8),
        .INDEX_WIDTH(3),
        .COUNT_WIDTH(4)
    ) u_write_order (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (order_push),
        .push_data (cqe_pick),
        .pop       (order_pop),
        .head      (order_head),
        .empty     (order_empty),
        .full      (order_full),
        .count     ()
    );

    // STALE CQE DROP
    // A CQE word still waiting here in a core reset belongs to a deleted queue,
    // so it is taken without a write. Its entry in the poster waits for a
    // response, which is given here in place of one from B.
    reg  cqe_answer_owed;
    wire cqe_drop = cqe_valid & core_reset & ~reset;

    assign order_push = cqe_pick | walker_pick;
    assign cqe_ready = cqe_pick | cqe_drop;
    assign walker_aw_ready = walker_pick;

    always @(posedge clock) begin
        if (reset) begin
            aw_valid <= 1'b0;
        end else if (order_push) begin
            aw_valid <= 1'b1;
        end else if (axi_awready) begin
            aw_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (cqe_pick) begin
            aw_id <= 4'd0;
            aw_address <= cqe_data[187:129];
            aw_length <= 4'd0;
        end else if (walker_pick) begin
            aw_id <= {1'b1, walker_aw_port};
            aw_address <= walker_aw_address;
            aw_length <= walker_aw_length;
        end
    end

    always @(posedge clock) begin
        if (cqe_pick) begin
            cqe_entry <= cqe_data[127:0];
            cqe_high <= cqe_data[128];
        end
    end

    assign axi_awid = aw_id;
    assign axi_awaddr = {aw_address, 5'b0};
    assign axi_awlen = {4'b0, aw_length};
    assign axi_awsize = 3'd5;
    assign axi_awburst = 2'd1;
    assign axi_awvalid = aw_valid & ~reset;

    // WRITE DATA
    reg         w_valid;
    reg [255:0] w_data;
    reg [1:0]   w_halves;
    reg         w_last;

    wire w_load = ~w_valid | axi_wready;
    wire w_cqe = w_load & ~order_empty & order_head & cqe_pending;
    wire w_walker = w_load & ~order_empty & ~order_head & walker_w_valid;

    assign order_pop = w_cqe | (w_walker & walker_w_last);
    assign walker_w_ready = w_walker;

    always @(posedge clock) begin
        if (reset) begin
            cqe_pending <= 1'b0;
        end else if (cqe_pick) begin
            cqe_pending <= 1'b1;
        end else if (w_cqe) begin
            cqe_pending <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            w_valid <= 1'b0;
        end else if (w_load) begin
            w_valid <= w_cqe | w_walker;
        end
    end

    always @(posedge clock) begin
        if (w_cqe) begin
            w_data <= {cqe_entry, cqe_entry};
            w_halves <= {cqe_high, ~cqe_high};
            w_last <= 1'b1;
        end else if (w_walker) begin
            w_data <= walker_w_data;
            w_halves <= walker_w_halves;
            w_last <= walker_w_last;
        end
    end

    assign axi_wdata = w_data;
    assign axi_wstrb = {{16{w_halves[1]}}, {16{w_halves[0]}}};
    assign axi_wlast = w_last;
    assign axi_wvalid = w_valid & ~reset;

    // WRITE RESPONSE INPUT
    reg        b_ready;
    wire       b_push = axi_bvalid & axi_bready;
    wire       b_pop;
    wire [4:0] b_head;
    wire       b_empty;
    wire [1:0] b_count;

    nsb_host_fifo #(
        .WIDTH(5),
        .DEPTH(2),
        .INDEX_WIDTH(1),
        .COUNT_WIDTH(2)
    ) u_response_buffer (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (b_push),
        .push_data ({axi_bid, axi_bresp[1]}),
        .pop       (b_pop),
        .head      (b_head),
        .empty     (b_empty),
        .full      (),
        .count     (b_count)
    );

    reg response_valid;
    reg response_error;

    wire response_free = ~response_valid | cqe_response_ready;
    wire b_cqe = ~b_empty & (b_head[4:1] == 4'd0);
    wire b_walker = ~b_empty & b_head[4];

    wire response_load = (b_cqe | cqe_answer_owed) & response_free;

    assign b_pop = (b_cqe & response_free) | (~b_empty & ~b_cqe);

    always @(posedge clock) begin
        if (reset) begin
            b_ready <= 1'b0;
        end else begin
            b_ready <= (b_count + {1'b0, b_push} - {1'b0, b_pop}) < 2'd2;
        end
    end

    assign axi_bready = b_ready & ~reset;

    always @(posedge clock) begin
        if (reset) begin
            response_valid <= 1'b0;
        end else if (response_load) begin
            response_valid <= 1'b1;
        end else if (cqe_response_ready) begin
            response_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (response_load) begin
            response_error <= b_cqe & b_head[0];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            cqe_answer_owed <= 1'b0;
        end else if (cqe_drop) begin
            cqe_answer_owed <= 1'b1;
        end else if (response_load & ~b_cqe) begin
            cqe_answer_owed <= 1'b0;
        end
    end

    assign cqe_response_valid = response_valid;
    assign cqe_response_data = response_error;

    assign walker_b_valid = b_walker;
    assign walker_b_port = b_head[3:1];
    assign walker_b_error = b_head[0];

    // OUTSTANDING TRANSFERS
    reg [7:0] reads_outstanding;
    reg [7:0] writes_outstanding;

    wire read_end = r_push & axi_rlast;

    always @(posedge clock) begin
        if (reset) begin
            reads_outstanding <= 8'd0;
            writes_outstanding <= 8'd0;
        end else begin
            if (ar_taken & ~read_end) begin
                reads_outstanding <= reads_outstanding + 1'b1;
            end else if (~ar_taken & read_end) begin
                reads_outstanding <= reads_outstanding - 1'b1;
            end
            if (aw_taken & ~b_push) begin
                writes_outstanding <= writes_outstanding + 1'b1;
            end else if (~aw_taken & b_push) begin
                writes_outstanding <= writes_outstanding - 1'b1;
            end
        end
    end

    assign busy = ar_valid | aw_valid | w_valid | ~r_empty | ~b_empty | ~order_empty
                | return_valid | ~return_queue_empty | response_valid | cqe_pending | cqe_answer_owed
                | (reads_outstanding != 8'd0) | (writes_outstanding != 8'd0);

endmodule
