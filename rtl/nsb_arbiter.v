// Submission queue pointers, weighted round robin grant and SQE fetch requests.
module nsb_arbiter #(
    parameter NUM_QUEUES = 32                // multiple of 8, at most 64
) (
    input             clock,
    input             reset,
    input             host_reset,            // host_reset seen in clk_core

    // QUEUE EVENTS
    input             sq_doorbell_valid,
    input      [5:0]  sq_doorbell_queue,
    input      [15:0] sq_doorbell_value,
    input             sq_create_valid,
    input      [5:0]  sq_create_queue,
    input      [15:0] sq_create_last,
    input      [1:0]  sq_create_class,
    input             sq_delete_valid,
    input      [5:0]  sq_delete_queue,
    input      [7:0]  weight_high,
    input      [7:0]  weight_medium,
    input      [7:0]  weight_low,

    // CONFIGURATION READ
    output            config_read_valid,
    input             config_read_ready,
    output     [5:0]  config_read_queue,
    input      [57:0] config_read_data,      // CQ index, SQ base bits 63:12

    // FETCH REQUEST
    output            fetch_valid,
    input             fetch_ready,
    output     [57:0] fetch_data,            // slot address bits 63:6

    // FETCH RECORDS
    output            record_valid,
    output     [5:0]  record_queue,
    output     [15:0] record_slot,
    output     [15:0] record_next,
    output     [5:0]  record_completion_queue,
    output            record_stale,
    input             record_pop,

    // REWIND
    input             rewind_valid,
    output            rewind_ready,
    input      [5:0]  rewind_queue,
    input      [15:0] rewind_slot,
    input      [2:0]  rewind_port,
    input      [7:0]  port_available
);

    localparam GROUPS = NUM_QUEUES / 8;
    localparam QUEUE_BITS = $clog2(NUM_QUEUES);
    localparam DEPTH = 16;                  // fetch records, granted to popped

    // ROTATING PICK OF EIGHT
    function [2:0] lowest8;
        input [7:0] vector;
        begin
            casez (vector)
                8'b???????1: lowest8 = 3'd0;
                8'b??????10: lowest8 = 3'd1;
                8'b?????100: lowest8 = 3'd2;
                8'b????1000: lowest8 = 3'd3;
                8'b???10000: lowest8 = 3'd4;
                8'b??100000: lowest8 = 3'd5;
                8'b?1000000: lowest8 = 3'd6;
                default:     lowest8 = 3'd7;
            endcase
        end
    endfunction

    // First set bit at or above the pointer, else the first set bit.
    function [2:0] pick8;
        input [7:0] vector;
        input [2:0] pointer;
        reg   [7:0] upper;
        begin
            upper = vector & (8'hff << pointer);
            if (|upper) begin
                pick8 = lowest8(upper);
            end else begin
                pick8 = lowest8(vector);
            end
        end
    endfunction

    // QUEUE STATE
    reg [NUM_QUEUES-1:0]    created;
    reg [NUM_QUEUES-1:0]    not_empty;
    reg [NUM_QUEUES-1:0]    masked;
    reg [2*NUM_QUEUES-1:0]  queue_class;
    reg [3*NUM_QUEUES-1:0]  mask_port;
    reg [16*NUM_QUEUES-1:0] last;
    reg [16*NUM_QUEUES-1:0] tail;
    reg [16*NUM_QUEUES-1:0] head;

    // GRANT STAGE
    reg                  grant_valid;
    reg [5:0]            grant_queue;
    reg [NUM_QUEUES-1:0] grant_select;

    // SLOT AND ADDRESS STAGES
    reg        slot_valid;
    reg [5:0]  slot_queue;
    reg [15:0] slot_value;
    reg [15:0] slot_next;
    reg        slot_stale;
    reg        address_valid;
    reg [5:0]  address_queue;
    reg [15:0] address_slot;
    reg [15:0] address_next;
    reg        address_stale;

    // FETCH RECORD QUEUE
    reg [5:0]  record_queue_store [0:DEPTH-1];
    reg [15:0] record_slot_store [0:DEPTH-1];
    reg [15:0] record_next_store [0:DEPTH-1];
    reg [5:0]  record_cq_store [0:DEPTH-1];
    reg [DEPTH-1:0] record_stale_store;
    reg [DEPTH-1:0] record_lost_store;
    reg [4:0]  record_write;
    reg [4:0]  record_read;

    // A core reset alone keeps the records, so that the returns of fetches
    // already issued still find theirs, now stale. The records are cleared
    // only when the host is reset too, since it then drops every fetch.
    wire clearing_records = reset & host_reset;
    wire [4:0] in_flight = (record_write - record_read) + {4'd0, grant_valid} + {4'd0, slot_valid} + {4'd0, address_valid};
    wire [3:0] read_index = record_read[3:0];
    wire       records_filled = record_write != record_read;
    wire       head_lost = records_filled & record_lost_store[read_index];
    wire       head_stale = record_stale_store[read_index];

    // LOST FETCH WALK
    // Fetches in flight at a host reset are lost. The walk pops them oldest
    // first and rewinds each SQ to its oldest lost slot, before any new
    // fetch is launched.
    wire walk_rewind = head_lost & ~head_stale;

    // DOORBELL
    wire [15:0] doorbell_last = last[16*sq_doorbell_queue +: 16];
    wire [15:0] doorbell_head = head[16*sq_doorbell_queue +: 16];
    wire        tail_write = sq_doorbell_valid & created[sq_doorbell_queue[QUEUE_BITS-1:0]] & (sq_doorbell_value <= doorbell_last);
    wire        tail_side_not_empty = sq_doorbell_value != doorbell_head;

    // HEAD WRITE
    // One head write a cycle: the grant stage advancing, or a rewind taken
    // while the grant stage is not advancing.
    wire        grant_advance = config_read_valid & config_read_ready;
    wire [15:0] grant_slot = head[16*grant_queue +: 16];
    wire [15:0] grant_last = last[16*grant_queue +: 16];
    wire [15:0] grant_next = (grant_slot == grant_last) ? 16'd0 : grant_slot + 16'd1;

    wire        rewind_take_walk = walk_rewind & ~grant_advance;
    wire        rewind_take_port = rewind_valid & ~walk_rewind & ~grant_advance;
    wire        rewind_take = rewind_take_walk | rewind_take_port;
    wire [5:0]  rewind_target = walk_rewind ? record_queue_store[read_index] : rewind_queue;
    wire [15:0] rewind_value = walk_rewind ? record_slot_store[read_index] : rewind_slot;

    wire        head_write = grant_advance | rewind_take;
    wire [5:0]  head_queue = grant_advance ? grant_queue : rewind_target;
    wire [15:0] head_value = grant_advance ? grant_next : rewind_value;
    wire        same_queue = tail_write & (sq_doorbell_queue == head_queue);
    wire [15:0] head_side_tail = same_queue ? sq_doorbell_value : tail[16*head_queue +: 16];
    wire        head_side_not_empty = head_value != head_side_tail;

    assign rewind_ready = ~walk_rewind & ~grant_advance;

    // PER QUEUE
    genvar queue;
    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : queue_slot
            wire creating = sq_create_valid & (sq_create_queue == queue);
            wire deleting = sq_delete_valid & (sq_delete_queue == queue);
            wire tail_here = tail_write & (sq_doorbell_queue == queue);
            wire head_here = head_write & (head_queue == queue);
            wire mask_here = rewind_take_port & (rewind_queue == queue);
            wire port_free = port_available[mask_port[3*queue +: 3]];

            always @(posedge clock) begin
                if (reset) begin
                    created[queue] <= 1'b0;
                end else if (creating) begin
                    created[queue] <= 1'b1;
                end else if (deleting) begin
                    created[queue] <= 1'b0;
                end
            end

            always @(posedge clock) begin
                if (reset | creating) begin
                    not_empty[queue] <= 1'b0;
                end else if (head_here) begin
                    not_empty[queue] <= head_side_not_empty;
                end else if (tail_here) begin
                    not_empty[queue] <= tail_side_not_empty;
                end
            end

            always @(posedge clock) begin
                if (reset | creating) begin
                    masked[queue] <= 1'b0;
                end else if (mask_here) begin
                    masked[queue] <= 1'b1;
                end else if (port_free) begin
                    masked[queue] <= 1'b0;
                end
            end

            always @(posedge clock) begin
                if (mask_here) begin
                    mask_port[3*queue +: 3] <= rewind_port;
                end
            end

            always @(posedge clock) begin
                if (creating) begin
                    queue_class[2*queue +: 2] <= sq_create_class;
                    last[16*queue +: 16] <= sq_create_last;
                end
            end

            always @(posedge clock) begin
                if (reset | creating) begin
                    tail[16*queue +: 16] <= 16'd0;
                end else if (tail_here) begin
                    tail[16*queue +: 16] <= sq_doorbell_value;
                end
            end

            always @(posedge clock) begin
                if (reset | creating) begin
                    head[16*queue +: 16] <= 16'd0;
                end else if (head_here) begin
                    head[16*queue +: 16] <= head_value;
                end
            end
        end
    endgenerate

    // CANDIDATES
    // First level of the pick: one candidate per class and group of eight,
    // registered. A doorbell arriving now nominates its queue at once, and
    // the second level drops any candidate that is no longer eligible.
    wire [NUM_QUEUES-1:0] doorbell_hint = tail_write ? ({{(NUM_QUEUES-1){1'b0}}, 1'b1} << sq_doorbell_queue) : {NUM_QUEUES{1'b0}};
    wire [NUM_QUEUES-1:0] nominated = created & ~masked & (not_empty | doorbell_hint);
    wire [NUM_QUEUES-1:0] eligible = created & ~masked & not_empty & ~grant_select;

    reg [4*GROUPS-1:0] candidate_valid;     // class c, group g at bit 4g+c
    reg [12*GROUPS-1:0] candidate_member;   // three bits at 12g+3c
    reg [3*GROUPS-1:0] member_pointer;

    genvar group;
    genvar class_index;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : group_slot
            for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : class_slot
                wire [7:0] in_class;

                genvar member;
                for (member = 0; member < 8; member = member + 1) begin : member_slot
                    assign in_class[member] = nominated[8*group+member] & (queue_class[2*(8*group+member) +: 2] == class_index);
                end


                always @(posedge clock) begin
                    if (reset) begin
                        candidate_valid[4*group+class_index] <= 1'b0;
                    end else begin
                        candidate_valid[4*group+class_index] <= |in_class;
                    end
                end

                always @(posedge clock) begin
                    candidate_member[12*group+3*class_index +: 3] <= pick8(in_class, member_pointer[3*group +: 3]);
                end
            end
        end
    endgenerate

    // GRANT
    wire [31:0] group_ready;                // class c, group g at bit 8c+g
    wire [3:0]  class_ready;
    reg  [11:0] group_pointer;              // three bits per class
    reg  [8:0]  credit_high;
    reg  [8:0]  credit_medium;
    reg  [8:0]  credit_low;

    genvar ready_class;
    genvar ready_group;
    generate
        for (ready_class = 0; ready_class < 4; ready_class = ready_class + 1) begin : ready_class_slot
            for (ready_group = 0; ready_group < 8; ready_group = ready_group + 1) begin : ready_group_slot
                if (ready_group < GROUPS) begin : present
                    wire [2:0] member_index = candidate_member[12*ready_group+3*ready_class +: 3];
                    assign group_ready[8*ready_class+ready_group] = candidate_valid[4*ready_group+ready_class]
                        & eligible[8*ready_group+member_index];
                end else begin : absent
                    assign group_ready[8*ready_class+ready_group] = 1'b0;
                end
            end
            assign class_ready[ready_class] = |group_ready[8*ready_class +: 8];
        end
    endgenerate

    wire usable_high = class_ready[1] & (credit_high != 9'd0);
    wire usable_medium = class_ready[2] & (credit_medium != 9'd0);
    wire usable_low = class_ready[3] & (credit_low != 9'd0);
    wire new_round = ~class_ready[0] & ~usable_high & ~usable_medium & ~usable_low;

    reg [1:0] chosen_class;
    always @(*) begin
        if (class_ready[0]) begin
            chosen_class = 2'd0;
        end else if (usable_high) begin
            chosen_class = 2'd1;
        end else if (usable_medium) begin
            chosen_class = 2'd2;
        end else if (usable_low) begin
            chosen_class = 2'd3;
        end else if (class_ready[1]) begin
            chosen_class = 2'd1;
        end else if (class_ready[2]) begin
            chosen_class = 2'd2;
        end else begin
            chosen_class = 2'd3;
        end
    end

    wire [2:0] group_pick_0 = pick8(group_ready[7:0], group_pointer[2:0]);
    wire [2:0] group_pick_1 = pick8(group_ready[15:8], group_pointer[5:3]);
    wire [2:0] group_pick_2 = pick8(group_ready[23:16], group_pointer[8:6]);
    wire [2:0] group_pick_3 = pick8(group_ready[31:24], group_pointer[11:9]);

    reg [2:0] chosen_group;
    always @(*) begin
        case (chosen_class)
            2'd0: chosen_group = group_pick_0;
            2'd1: chosen_group = group_pick_1;
            2'd2: chosen_group = group_pick_2;
            default: chosen_group = group_pick_3;
        endcase
    end

    wire [2:0]  chosen_member = candidate_member[12*chosen_group+3*chosen_class +: 3];
    wire [5:0]  chosen_queue = {chosen_group, chosen_member};
    wire        grant_room = ~grant_valid | grant_advance;
    wire        granting = (|class_ready) & grant_room & ~rewind_valid & ~head_lost & (in_flight < DEPTH);

    // Fast grant
    // With no candidate anywhere and the grant stage empty, a doorbell that
    // fills its queue is granted in the cycle its tail is written, which
    // saves the candidate cycle on the doorbell latency of an idle block.
    wire fast_granting = ~grant_valid & ~(|class_ready) & tail_write & tail_side_not_empty
                       & ~masked[sq_doorbell_queue[QUEUE_BITS-1:0]] & ~rewind_valid & ~head_lost & (in_flight < DEPTH);
    wire [5:0] granted_queue = granting ? chosen_queue : sq_doorbell_queue;

    always @(posedge clock) begin
        if (reset) begin
            grant_valid <= 1'b0;
            grant_select <= {NUM_QUEUES{1'b0}};
        end else if (granting | fast_granting) begin
            grant_valid <= 1'b1;
            grant_select <= {{(NUM_QUEUES-1){1'b0}}, 1'b1} << granted_queue;
        end else if (grant_advance) begin
            grant_valid <= 1'b0;
            grant_select <= {NUM_QUEUES{1'b0}};
        end
    end

    always @(posedge clock) begin
        if (granting | fast_granting) begin
            grant_queue <= granted_queue;
        end
    end

    // Pointers and credits
    always @(posedge clock) begin
        if (reset) begin
            member_pointer <= {3*GROUPS{1'b0}};
            group_pointer <= 12'd0;
        end else if (granting) begin
            member_pointer[3*chosen_group +: 3] <= chosen_member + 3'd1;
            group_pointer[3*chosen_class +: 3] <= chosen_group + 3'd1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            credit_high <= 9'd0;
            credit_medium <= 9'd0;
            credit_low <= 9'd0;
        end else if (granting & new_round) begin
            credit_high <= {1'b0, weight_high} + ((chosen_class == 2'd1) ? 9'd0 : 9'd1);
            credit_medium <= {1'b0, weight_medium} + ((chosen_class == 2'd2) ? 9'd0 : 9'd1);
            credit_low <= {1'b0, weight_low} + ((chosen_class == 2'd3) ? 9'd0 : 9'd1);
        end else if (granting) begin
            if (chosen_class == 2'd1) begin
                credit_high <= credit_high - 9'd1;
            end
            if (chosen_class == 2'd2) begin
                credit_medium <= credit_medium - 9'd1;
            end
            if (chosen_class == 2'd3) begin
                credit_low <= credit_low - 9'd1;
            end
        end
    end

    // CONFIGURATION READ
    // The grant stage reads the SQ base only when the address stage will be
    // free to take the word, since the word is held in the intake register.
    wire address_launch = fetch_valid & fetch_ready;

    assign config_read_valid = grant_valid & ~slot_valid & (~address_valid | address_launch);
    assign config_read_queue = grant_queue;

    // SLOT STAGE
    wire marking = rewind_take;
    wire [5:0] marking_queue = rewind_target;

    always @(posedge clock) begin
        if (reset) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= grant_advance;
        end
    end

    always @(posedge clock) begin
        if (grant_advance) begin
            slot_queue <= grant_queue;
            slot_value <= grant_slot;
            slot_next <= grant_next;
            slot_stale <= 1'b0;
        end else if (marking & (marking_queue == slot_queue)) begin
            slot_stale <= 1'b1;
        end
    end

    // ADDRESS STAGE
    always @(posedge clock) begin
        if (reset) begin
            address_valid <= 1'b0;
        end else if (slot_valid) begin
            address_valid <= 1'b1;
        end else if (address_launch) begin
            address_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (slot_valid) begin
            address_queue <= slot_queue;
            address_slot <= slot_value;
            address_next <= slot_next;
            address_stale <= slot_stale | (marking & (marking_queue == slot_queue));
        end else if (marking & (marking_queue == address_queue)) begin
            address_stale <= 1'b1;
        end
    end

    wire [51:0] slot_page = config_read_data[51:0] + {42'd0, address_slot[15:6]};

    assign fetch_valid = address_valid & ~head_lost & ~reset;
    assign fetch_data = {slot_page, address_slot[5:0]};

    // RECORD QUEUE
    wire walk_pop = head_lost & (head_stale | rewind_take_walk);
    wire popping = record_pop | walk_pop;
    wire [3:0] write_index = record_write[3:0];

    always @(posedge clock) begin
        if (clearing_records) begin
            record_write <= 5'd0;
            record_read <= 5'd0;
        end else begin
            if (address_launch) begin
                record_write <= record_write + 5'd1;
            end
            if (popping) begin
                record_read <= record_read + 5'd1;
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : record_slot_entry
            wire pushing = address_launch & (write_index == entry);
            wire marked = marking & (record_queue_store[entry] == marking_queue);

            always @(posedge clock) begin
                if (pushing) begin
                    record_queue_store[entry] <= address_queue;
                    record_slot_store[entry] <= address_slot;
                    record_next_store[entry] <= address_next;
                    record_cq_store[entry] <= config_read_data[57:52];
                end
            end

            always @(posedge clock) begin
                if (pushing) begin
                    record_stale_store[entry] <= address_stale | (marking & (marking_queue == address_queue));
                end else if (marked | reset) begin
                    record_stale_store[entry] <= 1'b1;
                end
            end

            always @(posedge clock) begin
                if (clearing_records) begin
                    record_lost_store[entry] <= 1'b0;
                end else if (pushing) begin
                    record_lost_store[entry] <= 1'b0;
                end else if (host_reset) begin
                    record_lost_store[entry] <= 1'b1;
                end
            end
        end
    endgenerate

    assign record_valid = records_filled & ~head_lost;
    assign record_queue = record_queue_store[read_index];
    assign record_slot = record_slot_store[read_index];
    assign record_next = record_next_store[read_index];
    assign record_completion_queue = record_cq_store[read_index];
    assign record_stale = head_stale;

endmodule
