// PRP walker, which follows PRP entries and lists and moves phase data between AXI and the staging rings.
module nsb_prp (
    input          clock,
    input          reset,
    input          drop,                     // sata reset, drops every data phase

    // TAG CONTEXTS AND DATA PHASES
    input          context_valid,
    output         context_ready,
    input  [157:0] context_data,
    input  [7:0]   phase_valid,
    output [7:0]   phase_ready,
    input  [255:0] phase_data,

    // AXI MASTER
    output         walker_ar_valid,
    input          walker_ar_ready,
    output [3:0]   walker_ar_id,
    output [58:0]  walker_ar_address,
    output [3:0]   walker_ar_length,
    input          walker_r_valid,
    output         walker_r_ready,
    input  [3:0]   walker_r_id,
    input  [255:0] walker_r_data,
    input          walker_r_error,
    input          walker_r_last,
    output         walker_aw_valid,
    input          walker_aw_ready,
    output [2:0]   walker_aw_port,
    output [58:0]  walker_aw_address,
    output [3:0]   walker_aw_length,
    output         walker_w_valid,
    input          walker_w_ready,
    output [255:0] walker_w_data,
    output [1:0]   walker_w_halves,
    output         walker_w_last,
    input          walker_b_valid,
    input  [2:0]   walker_b_port,
    input          walker_b_error,

    // STAGING
    output         write_valid,
    input          write_ready,
    output [2:0]   write_port,
    output         write_low,
    output         write_high,
    output [255:0] write_data,
    output         read_valid,
    input          read_ready,
    output [2:0]   read_port,
    output         read_low,
    output         read_high,
    input          read_return_valid,
    input  [255:0] read_return_data,
    input  [63:0]  rx_write_pointers,
    input  [63:0]  tx_read_pointers,

    // DATA DONE
    output         done_valid,
    input          done_ready,
    output [9:0]   done_data,

    output         busy
);

    // Round robin over eight requesters, starting at a given index.
    function [3:0] rotate_pick;
        input [7:0] mask;
        input [2:0] first;
        reg   [15:0] doubled;
        reg   [3:0]  step;
        begin
            doubled = {mask, mask} >> first;
            rotate_pick = 4'd0;
            for (step = 4'd8; step != 4'd0; step = step - 1'b1) begin
                if (doubled[step - 1'b1]) begin
                    rotate_pick = {1'b1, first + step[2:0] - 1'b1};
                end
            end
        end
    endfunction

    // Lowest set bit of sixteen.
    function [4:0] lowest_pick;
        input [15:0] mask;
        reg   [4:0]  step;
        begin
            lowest_pick = 5'd0;
            for (step = 5'd16; step != 5'd0; step = step - 1'b1) begin
                if (mask[step[3:0] - 4'd1]) begin
                    lowest_pick = {1'b1, step[3:0] - 4'd1};
                end
            end
        end
    endfunction

    // CHANNELS
    // Channel c serves port c mod 8; channels 0 to 7 carry disk writes (AXI reads),
    // channels 8 to 15 disk reads (AXI writes).
    reg  [15:0]  channel_start;
    reg          start_context;
    reg          start_chunk;
    reg  [4:0]   start_tag;
    reg  [21:0]  start_rows;
    reg  [123:2] start_pointers;

    wire [15:0]  can_start;
    wire [15:0]  active;
    wire [79:0]  tags;
    wire [15:0]  walk_request;
    wire [15:0]  walk_from_list;
    wire [31:0]  walk_index;
    wire [15:0]  walk_load;
    wire [63:3]  walk_entry;
    wire [15:0]  list_request;
    wire [943:0] list_addresses;
    wire [15:0]  list_issue;
    wire [15:0]  list_return;
    wire [15:0]  engaged;
    wire [15:0]  burst_request;
    wire [15:0]  burst_discard;
    wire [95:0]  burst_rows;
    wire [943:0] burst_addresses;
    wire [63:0]  burst_lengths;
    wire [15:0]  burst_first_half;
    wire [15:0]  burst_last_half;
    wire [15:0]  burst_issue;
    wire [31:0]  burst_complete;
    wire [15:0]  rows_pending;
    wire [15:0]  rows_last;
    wire [15:0]  first_beat_odd;
    wire [15:0]  fill_request;
    wire [15:0]  rows_written;
    wire         rows_written_two;
    wire [15:0]  error_hit;
    wire [15:0]  prefetch_hit;
    wire         prefetch_failed;
    wire [7:0]   list_slot;
    wire [15:0]  done_request;
    wire [15:0]  done_error;
    wire [15:0]  done_taken;
    wire [15:0]  dropped_phases;

    genvar channel;
    generate
        for (channel = 0; channel < 16; channel = channel + 1) begin : gen_channel
            nsb_prp_channel #(
                .TO_HOST(channel / 8)
            ) u_channel (
                .clock              (clock),
                .reset              (reset),
                .drop               (drop),
                .start              (channel_start[channel]),
                .start_context      (start_context),
                .start_chunk        (start_chunk),
                .start_tag          (start_tag),
                .start_rows         (start_rows),
                .start_first_page   (start_pointers[61:2]),
                .start_second_entry (start_pointers[122:62]),
                .start_list         (start_pointers[123]),
                .can_start          (can_start[channel]),
                .active             (active[channel]),
                .tag                (tags[5*channel+4:5*channel]),
                .walk_request       (walk_request[channel]),
                .walk_from_list     (walk_from_list[channel]),
                .walk_index         (walk_index[2*channel+1:2*channel]),
                .walk_load          (walk_load[channel]),
                .walk_entry         (walk_entry),
                .list_request       (list_request[channel]),
                .list_address       (list_addresses[59*channel+58:59*channel]),
                .list_issue         (list_issue[channel]),
                .list_return        (list_return[channel]),
                .list_error         (walker_r_error),
                .engaged            (engaged[channel]),
                .burst_request      (burst_request[channel]),
                .burst_discard      (burst_discard[channel]),
                .burst_rows         (burst_rows[6*channel+5:6*channel]),
                .burst_address      (burst_addresses[59*channel+58:59*channel]),
                .burst_length       (burst_lengths[4*channel+3:4*channel]),
                .burst_first_half   (burst_first_half[channel]),
                .burst_last_half    (burst_last_half[channel]),
                .burst_issue        (burst_issue[channel]),
                .burst_complete     (burst_complete[2*channel+1:2*channel]),
                .rows_pending       (rows_pending[channel]),
                .rows_last          (rows_last[channel]),
                .first_beat_odd     (first_beat_odd[channel]),
                .fill_request       (fill_request[channel]),
                .rows_written       (rows_written[channel]),
                .rows_written_two   (rows_written_two),
                .error_hit          (error_hit[channel]),
                .done_request       (done_request[channel]),
                .done_error         (done_error[channel]),
                .done_owed          (dropped_phases[channel]),
                .done_taken         (done_taken[channel])
            );
        end
    endgenerate

    // TAG CONTEXT INTAKE
    reg         context_held;
    reg [131:0] context_hold;                // [7:0] port and tag, [131:8] pointers
    reg         context_accept;
    reg [255:0] context_present;
    reg [255:0] chunk_ready;                 // first list entries prefetched per tag

    reg         prefetch_valid;
    reg  [7:0]  prefetch_slot;
    reg  [58:0] prefetch_address;
    wire        prefetch_go;

    // A list context waits while the previous list prefetch is still to be issued.
    wire context_list = context_hold[131];
    wire context_take = context_valid & context_accept;
    wire context_write = context_held & (~context_list | ~prefetch_valid);
    wire context_stays = context_held & ~context_write;

    assign context_ready = context_accept;

    always @(posedge clock) begin
        if (reset) begin
            context_held <= 1'b0;
            context_accept <= 1'b0;
        end else begin
            context_held <= context_stays | context_take;
            context_accept <= ~(context_stays | context_take);
        end
    end

    always @(posedge clock) begin
        if (context_take) begin
            context_hold <= {context_data[131:8], context_data[7:0]};
        end
    end

    // DATA PHASE INTAKE
    reg [7:0]  phase_held;
    reg [31:0] phase_hold [0:7];
    reg [7:0]  phase_accept;
    reg [1:0]  start_stage;                  // 1 context read, 2 start
    reg [3:0]  start_channel;
    reg [4:0]  start_word_tag;
    reg [21:0] start_word_rows;

    wire [7:0] phase_take = phase_valid & phase_accept;
    wire [7:0] phase_startable;
    wire [7:0] phase_pick;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : gen_phase
            assign phase_startable[port] = phase_held[port]
                                         & can_start[{phase_hold[port][31], port[2:0]}];
            assign phase_pick[port] = phase_startable[port] & ((phase_startable & ((8'd1 << port) - 8'd1)) == 8'd0)
                                    & (start_stage == 2'd0) & ~context_held & ~drop;
            assign phase_ready[port] = phase_accept[port];

            always @(posedge clock) begin
                if (reset | drop) begin
                    phase_held[port] <= 1'b0;
                    phase_accept[port] <= 1'b0;
                end else begin
                    phase_held[port] <= (phase_held[port] & ~phase_pick[port]) | phase_take[port];
                    phase_accept[port] <= ~((phase_held[port] & ~phase_pick[port]) | phase_take[port]);
                end
            end

            always @(posedge clock) begin
                if (phase_take[port]) begin
                    phase_hold[port] <= phase_data[32*port+31:32*port];
                end
            end
        end
    endgenerate

    wire       phase_picked = phase_pick != 8'd0;
    wire [2:0] pick_port = {phase_pick[7] | phase_pick[6] | phase_pick[5] | phase_pick[4],
                            phase_pick[7] | phase_pick[6] | phase_pick[3] | phase_pick[2],
                            phase_pick[7] | phase_pick[5] | phase_pick[3] | phase_pick[1]};
    wire [31:0] pick_word = phase_hold[pick_port];
    wire [7:0]  pick_slot = {pick_port, pick_word[4:0]};

    always @(posedge clock) begin
        if (reset | drop) begin
            start_stage <= 2'd0;
        end else if (phase_picked) begin
            start_stage <= 2'd1;
        end else if (start_stage == 2'd1) begin
            start_stage <= 2'd2;
        end else begin
            start_stage <= 2'd0;
        end
    end

    always @(posedge clock) begin
        if (phase_picked) begin
            start_channel <= {pick_word[31], pick_port};
            start_word_tag <= pick_word[4:0];
            start_word_rows <= pick_word[30:9];
            start_context <= context_present[pick_slot];
            start_chunk <= chunk_ready[pick_slot];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            context_present <= 256'd0;
        end else begin
            if (context_write) begin
                context_present[context_hold[7:0]] <= 1'b1;
            end
            if (prefetch_failed) begin
                context_present[list_slot] <= 1'b0;
            end
            if (phase_picked) begin
                context_present[pick_slot] <= 1'b0;
            end
        end
    end

    // LIST PREFETCH
    // The first four list entries are read as soon as the context arrives, so that
    // the data phase finds its second page without a list read of its own.
    // A phase that starts before its prefetch is issued cancels it and reads the list
    // itself. A prefetch already issued returns ahead of that read, because list reads
    // return in order, so it never overwrites a later chunk of the same tag.
    always @(posedge clock) begin
        if (reset) begin
            prefetch_valid <= 1'b0;
        end else if (context_write & context_list) begin
            prefetch_valid <= 1'b1;
        end else if (prefetch_go | (phase_picked & (pick_slot == prefetch_slot))) begin
            prefetch_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (context_write & context_list) begin
            prefetch_slot <= context_hold[7:0];
            prefetch_address <= context_hold[130:72];
        end
    end

    // TAG CONTEXT 1
    wire [127:0] context_read;

    nsb_sram_256x128 u_tag_context_1 (
        .clock      (clock),
        .enable     (context_write | phase_picked),
        .write      (context_write),
        .address    (context_write ? context_hold[7:0] : pick_slot),
        .write_data ({4'd0, context_hold[131:8]}),
        .read_data  (context_read)
    );

    always @(posedge clock) begin
        if (start_stage == 2'd1) begin
            start_pointers <= context_read[123:2];
            start_tag <= start_word_tag;
            start_rows <= start_word_rows;
        end
    end

    always @(*) begin
        channel_start = 16'd0;
        if (start_stage == 2'd2) begin
            channel_start[start_channel] = 1'b1;
        end
    end

    // PRP LIST RETURNS
    // [3:0] channel, [11:4] port and tag, [12] prefetch
    wire       list_beat = walker_r_valid & (walker_r_id == 4'd1);
    wire [12:0] list_head;
    wire [3:0] list_channel = list_head[3:0];
    assign list_slot = list_head[11:4];
    wire       list_prefetch = list_head[12];
    wire       list_queue_full;
    wire       list_queue_empty;
    wire       list_queue_push;
    wire [12:0] list_entry;

    nsb_host_fifo #(
        .WIDTH(13),
        .DEPTH(8),
        .INDEX_WIDTH(3),
        .COUNT_WIDTH(4)
    ) u_list_order (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (list_queue_push),
        .push_data (list_entry),
        .pop       (list_beat),
        .head      (list_head),
        .empty     (list_queue_empty),
        .full      (list_queue_full),
        .count     ()
    );

    assign list_return = (list_beat & ~list_prefetch) ? (16'd1 << list_channel) : 16'd0;

    // An error on a prefetch fails the command's list. Its context is dropped, so
    // the phase runs as one without a context, and a phase already running with
    // that tag takes the error bit.
    assign prefetch_failed = list_beat & list_prefetch & walker_r_error;

    generate
        for (channel = 0; channel < 16; channel = channel + 1) begin : gen_prefetch_hit
            assign prefetch_hit[channel] = prefetch_failed & active[channel]
                                         & (tags[5*channel +: 5] == list_slot[4:0])
                                         & (channel[2:0] == list_slot[7:5]);
        end
    endgenerate

    always @(posedge clock) begin
        if (reset) begin
            chunk_ready <= 256'd0;
        end else begin
            if (list_beat & list_prefetch & ~walker_r_error) begin
                chunk_ready[list_slot] <= 1'b1;
            end
            if (context_write) begin
                chunk_ready[context_hold[7:0]] <= 1'b0;
            end
            if (phase_picked) begin
                chunk_ready[pick_slot] <= 1'b0;
            end
        end
    end

    // PAGE WALK
    reg  [1:0]   walk_stage;                 // 1 entry read, 2 load
    reg  [3:0]   walk_channel;
    reg  [1:0]   walk_entry_index;
    reg  [255:0] walk_chunk;
    wire [4:0]   walk_pick = lowest_pick(walk_request);
    wire         walk_start = walk_pick[4] & (walk_stage == 2'd0) & ~list_beat;
    wire         walk_read = walk_start & walk_from_list[walk_pick[3:0]];
    wire [7:0]   walk_slot = {walk_pick[2:0], tags[5*walk_pick[3:0] +: 5]};
    wire [127:0] entries_low;
    wire [127:0] entries_high;

    always @(posedge clock) begin
        if (reset) begin
            walk_stage <= 2'd0;
        end else if (walk_start) begin
            walk_stage <= walk_read ? 2'd1 : 2'd2;
        end else if (walk_stage == 2'd1) begin
            walk_stage <= 2'd2;
        end else begin
            walk_stage <= 2'd0;
        end
    end

    always @(posedge clock) begin
        if (walk_start) begin
            walk_channel <= walk_pick[3:0];
            walk_entry_index <= walk_index[2*walk_pick[3:0] +: 2];
        end
    end

    always @(posedge clock) begin
        if (walk_stage == 2'd1) begin
            walk_chunk <= {entries_high, entries_low};
        end
    end

    assign walk_entry = walk_chunk[64*walk_entry_index+3 +: 61];
    assign walk_load = (walk_stage == 2'd2) ? (16'd1 << walk_channel) : 16'd0;

    nsb_sram_256x128 u_prp_entries_0 (
        .clock      (clock),
        .enable     (list_beat | walk_read),
        .write      (list_beat),
        .address    (list_beat ? list_slot : walk_slot),
        .write_data (walker_r_data[127:0]),
        .read_data  (entries_low)
    );

    nsb_sram_256x128 u_prp_entries_1 (
        .clock      (clock),
        .enable     (list_beat | walk_read),
        .write      (list_beat),
        .address    (list_beat ? list_slot : walk_slot),
        .write_data (walker_r_data[255:128]),
        .read_data  (entries_high)
    );

    // RING ACCOUNTING
    // Transmit rows are reserved when their read is issued, receive rows when their
    // write is issued, so a burst never waits for ring space once it is on AXI.
    reg  [7:0] tx_reserved [0:7];
    reg  [7:0] rx_issued [0:7];
    wire [7:0] tx_room;                      // a whole burst fits
    wire [7:0] rx_ready_rows;                // the whole burst is in the ring
    wire [7:0] tx_fill_room;
    wire [7:0] tx_reserve_add [0:7];

    generate
        for (port = 0; port < 8; port = port + 1) begin : gen_ring
            wire [7:0] tx_used = tx_reserved[port] - tx_read_pointers[8*port+7:8*port];
            wire [7:0] rx_waiting = rx_write_pointers[8*port+7:8*port] - rx_issued[port];

            assign tx_room[port] = ({1'b0, tx_used} + {3'd0, burst_rows[6*port+5:6*port]}) <= 9'd128;
            assign tx_fill_room[port] = tx_used <= 8'd126;
            assign rx_ready_rows[port] = {2'd0, burst_rows[6*(port+8)+5:6*(port+8)]} <= rx_waiting;

            always @(posedge clock) begin
                if (reset | drop) begin
                    tx_reserved[port] <= 8'd0;
                    rx_issued[port] <= 8'd0;
                end else begin
                    tx_reserved[port] <= tx_reserved[port] + tx_reserve_add[port];
                    if (burst_issue[port + 8]) begin
                        rx_issued[port] <= rx_issued[port] + {2'd0, burst_rows[6*(port+8)+5:6*(port+8)]};
                    end
                end
            end
        end
    endgenerate

    // READ ADDRESS ISSUE
    // List reads of running phases go first, then prefetches, then data reads, which
    // rotate over the pairs with order index i being port {i[1:0], i[2]}.
    reg        ar_valid;
    reg [3:0]  ar_id;
    reg [58:0] ar_address;
    reg [3:0]  ar_length;
    reg [2:0]  ar_turn;

    wire       ar_load = ~ar_valid | walker_ar_ready;
    wire [4:0] list_pick = lowest_pick(list_request);
    wire       list_go = ar_load & list_pick[4] & ~list_queue_full & ~drop;
    wire [3:0] list_pick_channel = list_pick[3:0];
    wire [7:0] read_eligible = burst_request[7:0] & tx_room & {8{~drop}};
    wire [7:0] read_ordered;
    wire [3:0] read_pick;
    wire [2:0] read_port_pick = {read_pick[1:0], read_pick[2]};
    wire       read_go = ar_load & ~list_go & ~prefetch_go & read_pick[3];

    generate
        for (port = 0; port < 8; port = port + 1) begin : gen_read_order
            assign read_ordered[port] = read_eligible[{port[1:0], port[2]}];
        end
    endgenerate

    assign read_pick = rotate_pick(read_ordered, ar_turn);
    assign prefetch_go = ar_load & ~list_go & prefetch_valid & ~list_queue_full;
    assign list_queue_push = list_go | prefetch_go;
    assign list_entry = list_go ? {1'b0, list_pick_channel[2:0], tags[5*list_pick_channel +: 5], list_pick_channel}
                                : {1'b1, prefetch_slot, 4'd0};
    assign list_issue = list_go ? (16'd1 << list_pick[3:0]) : 16'd0;

    always @(posedge clock) begin
        if (reset) begin
            ar_valid <= 1'b0;
            ar_turn <= 3'd0;
        end else if (ar_load) begin
            ar_valid <= list_go | prefetch_go | read_go;
            if (read_go) begin
                ar_turn <= read_pick[2:0] + 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (list_go) begin
            ar_id <= 4'd1;
            ar_address <= list_addresses[59*list_pick[3:0] +: 59];
            ar_length <= 4'd0;
        end else if (prefetch_go) begin
            ar_id <= 4'd1;
            ar_address <= prefetch_address;
            ar_length <= 4'd0;
        end else if (read_go) begin
            ar_id <= {1'b1, read_port_pick};
            ar_address <= burst_addresses[59*read_port_pick +: 59];
            ar_length <= burst_lengths[4*read_port_pick +: 4];
        end
    end

    assign walker_ar_valid = ar_valid;
    assign walker_ar_id = ar_id;
    assign walker_ar_address = ar_address;
    assign walker_ar_length = ar_length;

    // WRITE ADDRESS ISSUE
    reg        aw_valid;
    reg [2:0]  aw_port;
    reg [58:0] aw_address;
    reg [3:0]  aw_length;
    reg [2:0]  aw_turn;

    wire       aw_load = ~aw_valid | walker_aw_ready;
    wire       burst_queue_full;
    wire [7:0] write_eligible;
    wire [7:0] write_ordered;

    generate
        for (port = 0; port < 8; port = port + 1) begin : gen_write_order
            assign write_eligible[port] = burst_request[port + 8] & rx_ready_rows[port] & ~burst_queue_full
                                        & (burst_discard[port + 8] | aw_load) & ~drop;
            assign write_ordered[port] = write_eligible[{port[1:0], port[2]}];
        end
    endgenerate

    wire [3:0] write_pick = rotate_pick(write_ordered, aw_turn);
    wire [2:0] write_port_pick = {write_pick[1:0], write_pick[2]};
    wire [3:0] write_channel = {1'b1, write_port_pick};
    wire       write_go = write_pick[3];
    wire       write_axi = write_go & ~burst_discard[write_channel];

    always @(posedge clock) begin
        if (reset) begin
            aw_valid <= 1'b0;
            aw_turn <= 3'd0;
        end else begin
            if (write_axi) begin
                aw_valid <= 1'b1;
            end else if (walker_aw_ready) begin
                aw_valid <= 1'b0;
            end
            if (write_go) begin
                aw_turn <= write_pick[2:0] + 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (write_axi) begin
            aw_port <= write_port_pick;
            aw_address <= burst_addresses[59*write_channel +: 59];
            aw_length <= burst_lengths[4*write_channel +: 4];
        end
    end

    assign walker_aw_valid = aw_valid;
    assign walker_aw_port = aw_port;
    assign walker_aw_address = aw_address;
    assign walker_aw_length = aw_length;

    assign burst_issue = (read_go ? (16'd1 << {1'b0, read_port_pick}) : 16'd0)
                       | (write_go ? (16'd1 << write_channel) : 16'd0);

    // WRITE BURSTS
    // [2:0] port, [6:3] length, [7] first beat high half only, [8] last beat low half only, [9] discard
    wire [9:0] burst_head;
    wire       burst_queue_empty;
    wire [2:0] burst_queue_count;
    wire       burst_pop;

    nsb_host_fifo #(
        .WIDTH(10),
        .DEPTH(4),
        .INDEX_WIDTH(2),
        .COUNT_WIDTH(3)
    ) u_write_bursts (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (write_go),
        .push_data ({burst_discard[write_channel], burst_last_half[write_channel],
                     burst_first_half[write_channel], burst_lengths[4*write_channel +: 4], write_port_pick}),
        .pop       (burst_pop),
        .head      (burst_head),
        .empty     (burst_queue_empty),
        .full      (burst_queue_full),
        .count     (burst_queue_count)
    );

    // WRITE DATA
    // Bursts that were queued when the sata reset came are still sent, with no strobes,
    // because their addresses are already on AXI.
    reg        current_valid;
    reg [2:0]  current_port;
    reg [3:0]  current_length;
    reg        current_first_half;
    reg        current_last_half;
    reg        current_discard;
    reg        current_dropped;
    reg [3:0]  current_beat;
    reg [2:0]  drop_count;

    wire [2:0] w_count;
    wire [2:0] beat_count;
    wire       beat_queue_full;
    wire       beat_first = current_beat == 4'd0;
    wire       beat_last = current_beat == current_length;
    wire       beat_low = ~(beat_first & current_first_half);
    wire       beat_high = ~(beat_last & current_last_half);
    wire       w_credit = (w_count + beat_count) < 3'd4;
    wire       beat_step = current_valid & ~beat_queue_full & (current_discard | w_credit)
                         & (current_dropped | read_ready);
    wire       burst_end = beat_step & beat_last;
    wire       discard_end = current_valid & current_dropped & current_discard;

    assign burst_pop = ~current_valid & ~burst_queue_empty;

    assign read_valid = current_valid & ~current_dropped & ~beat_queue_full & (current_discard | w_credit);
    assign read_port = current_port;
    assign read_low = beat_low;
    assign read_high = beat_high;

    always @(posedge clock) begin
        if (reset) begin
            current_valid <= 1'b0;
            drop_count <= 3'd0;
        end else begin
            if (burst_pop) begin
                current_valid <= 1'b1;
            end else if (burst_end | discard_end) begin
                current_valid <= 1'b0;
            end
            if (drop) begin
                drop_count <= burst_queue_count - {2'd0, burst_pop};
            end else if (burst_pop & (drop_count != 3'd0)) begin
                drop_count <= drop_count - 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (burst_pop) begin
            current_port <= burst_head[2:0];
            current_length <= burst_head[6:3];
            current_first_half <= burst_head[7];
            current_last_half <= burst_head[8];
            current_discard <= burst_head[9];
            current_beat <= 4'd0;
        end else if (beat_step) begin
            current_beat <= current_beat + 1'b1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            current_dropped <= 1'b0;
        end else if (burst_pop) begin
            current_dropped <= drop | (drop_count != 3'd0);
        end else if (drop) begin
            current_dropped <= 1'b1;
        end
    end

    // Beats in flight, in order: [0] waits for ring data, [1] goes to W,
    // [2] no strobes, [4:3] halves, [5] last
    wire [5:0] beat_head;
    wire       beat_queue_empty;
    wire       beat_ready = ~beat_queue_empty & (~beat_head[0] | read_return_valid);
    wire       w_push = beat_ready & beat_head[1];

    nsb_host_fifo #(
        .WIDTH(6),
        .DEPTH(4),
        .INDEX_WIDTH(2),
        .COUNT_WIDTH(3)
    ) u_write_beats (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (beat_step),
        .push_data ({beat_last, beat_high, beat_low, current_dropped, ~current_discard, ~current_dropped}),
        .pop       (beat_ready),
        .head      (beat_head),
        .empty     (beat_queue_empty),
        .full      (beat_queue_full),
        .count     (beat_count)
    );

    wire [258:0] w_head;
    wire         w_empty;

    nsb_host_fifo #(
        .WIDTH(259),
        .DEPTH(4),
        .INDEX_WIDTH(2),
        .COUNT_WIDTH(3)
    ) u_write_data (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (w_push),
        .push_data ({beat_head[5],
                     beat_head[2] ? 2'b00 : beat_head[4:3],
                     beat_head[2] ? 256'd0 : read_return_data}),
        .pop       (walker_w_ready),
        .head      (w_head),
        .empty     (w_empty),
        .full      (),
        .count     (w_count)
    );

    assign walker_w_valid = ~w_empty;
    assign walker_w_last = w_head[258];
    assign walker_w_halves = w_head[257:256];
    assign walker_w_data = w_head[255:0];

    // READ DATA INTO THE TRANSMIT RINGS
    reg         ring_valid;
    reg [2:0]   ring_port;
    reg         ring_low;
    reg         ring_high;
    reg [255:0] ring_data;

    wire       ring_free = ~ring_valid | write_ready;
    wire       data_beat = walker_r_valid & walker_r_id[3];
    wire [2:0] data_port = walker_r_id[2:0];
    wire       data_live = active[{1'b0, data_port}] & rows_pending[{1'b0, data_port}];
    wire       data_load = data_beat & data_live & ring_free;
    wire       data_high_only = first_beat_odd[{1'b0, data_port}];
    wire       data_low_only = ~first_beat_odd[{1'b0, data_port}] & rows_last[{1'b0, data_port}];
    wire [7:0] fill_eligible = fill_request[7:0] & tx_fill_room;
    wire [3:0] fill_pick = rotate_pick(fill_eligible, 3'd0);
    wire       fill_load = ring_free & ~data_beat & fill_pick[3];
    wire [2:0] fill_port = fill_pick[2:0];
    wire       fill_two = ~rows_last[{1'b0, fill_port}];

    assign walker_r_ready = list_beat | (data_beat & (~data_live | ring_free));

    always @(posedge clock) begin
        if (reset | drop) begin
            ring_valid <= 1'b0;
        end else if (ring_free) begin
            ring_valid <= data_load | fill_load;
        end
    end

    always @(posedge clock) begin
        if (data_load) begin
            ring_port <= data_port;
            ring_low <= ~data_high_only;
            ring_high <= ~data_low_only;
            ring_data <= walker_r_error ? 256'd0 : walker_r_data;
        end else if (fill_load) begin
            ring_port <= fill_port;
            ring_low <= 1'b1;
            ring_high <= fill_two;
            ring_data <= 256'd0;
        end
    end

    assign write_valid = ring_valid;
    assign write_port = ring_port;
    assign write_low = ring_low;
    assign write_high = ring_high;
    assign write_data = ring_data;

    assign rows_written = data_load ? (16'd1 << {1'b0, data_port})
                        : fill_load ? (16'd1 << {1'b0, fill_port}) : 16'd0;
    assign rows_written_two = data_load ? (~data_high_only & ~data_low_only) : fill_two;

    generate
        for (port = 0; port < 8; port = port + 1) begin : gen_events
            wire read_burst_end = data_beat & walker_r_ready & walker_r_last & (data_port == port);
            wire write_response = walker_b_valid & (walker_b_port == port);
            wire discard_done = (burst_end & current_discard | discard_end) & (current_port == port);

            assign tx_reserve_add[port] = (burst_issue[port] ? {2'd0, burst_rows[6*port+5:6*port]} : 8'd0)
                                        + ((fill_load & (fill_port == port)) ? (fill_two ? 8'd2 : 8'd1) : 8'd0);
            assign burst_complete[2*port+1:2*port] = {1'b0, read_burst_end};
            assign burst_complete[2*(port+8)+1:2*(port+8)] = {1'b0, write_response} + {1'b0, discard_done};
            assign error_hit[port] = (data_load & walker_r_error & (data_port == port)) | prefetch_hit[port];
            assign error_hit[port + 8] = (write_response & walker_b_error) | prefetch_hit[port + 8];
        end
    endgenerate

    // DATA DONE
    // After a drop, the dones of the phases it cut are followed by one word
    // with bit 9 set, which tells the poster that no other data of a cut
    // tag can still reach AXI.
    reg       done_held;
    reg [9:0] done_word;
    reg       drop_mark_wanted;

    wire       done_load = ~done_held | done_ready;
    wire [4:0] done_pick = lowest_pick(done_request);
    wire       drop_mark_go = done_load & drop_mark_wanted & ~drop & ~(|dropped_phases);
    wire       done_go = done_load & ~drop_mark_go & done_pick[4];

    assign done_taken = done_go ? (16'd1 << done_pick[3:0]) : 16'd0;

    always @(posedge clock) begin
        if (reset) begin
            done_held <= 1'b0;
        end else if (done_load) begin
            done_held <= done_go | drop_mark_go;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            drop_mark_wanted <= 1'b0;
        end else if (drop) begin
            drop_mark_wanted <= 1'b1;
        end else if (drop_mark_go) begin
            drop_mark_wanted <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (drop_mark_go) begin
            done_word <= 10'h200;
        end else if (done_go) begin
            done_word <= {1'b0, done_error[done_pick[3:0]], done_pick[2:0], tags[5*done_pick[3:0] +: 5]};
        end
    end

    assign done_valid = done_held;
    assign done_data = done_word;

    assign busy = (engaged != 16'd0) | context_held | prefetch_valid | ~list_queue_empty | (phase_held != 8'd0) | (start_stage != 2'd0)
                | (walk_stage != 2'd0) | ar_valid | aw_valid | ~burst_queue_empty | current_valid
                | ~beat_queue_empty | ~w_empty | ring_valid | done_held | drop_mark_wanted;

endmodule
