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
    input      [41:0] config_read_flip,      // upper base bits that a page carry flips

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
    output reg        taken_ended,           // the SQ of the last popped record has ended

    // REWIND
    input             rewind_valid,
    output            rewind_ready,
    input      [5:0]  rewind_queue,
    input      [15:0] rewind_slot,
    input      [2:0]  rewind_port,
    input      [7:0]  port_available,

    output            busy
);

    localparam GROUPS = NUM_QUEUES / 8;
    localparam DEPTH = 16;                  // fetch records, granted to popped

    // ROTATING PICK OF EIGHT
    function [7:0] lowest8;
        input [7:0] vector;
        integer bit_index;
        reg     below;
        begin
            below = 1'b0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                lowest8[bit_index] = vector[bit_index] & ~below;
                below = below | vector[bit_index];
            end
        end
    endfunction

    // First set bit inside the mask, else the first set bit, one-hot.
    function [7:0] pick8;
        input [7:0] vector;
        input [7:0] mask;
        reg   [7:0] upper;
        begin
            upper = vector & mask;
            if (|upper) begin
                pick8 = lowest8(upper);
            end else begin
                pick8 = lowest8(vector);
            end
        end
    endfunction

    // Bits above the set bit of a one-hot vector
    function [7:0] above8;
        input [7:0] select;
        integer bit_index;
        begin
            above8[0] = 1'b0;
            for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin
                above8[bit_index] = above8[bit_index-1] | select[bit_index-1];
            end
        end
    endfunction

    // Bits 7:1 of above8, whose bit 0 is always clear
    function [7:1] above8_upper;
        input [7:0] select;
        integer bit_index;
        begin
            above8_upper[1] = select[0];
            for (bit_index = 2; bit_index < 8; bit_index = bit_index + 1) begin
                above8_upper[bit_index] = above8_upper[bit_index-1] | select[bit_index-1];
            end
        end
    endfunction

    function [5:0] queue_index;
        input [NUM_QUEUES-1:0] select;
        integer index;
        reg     [5:0] number;
        begin
            queue_index = 6'd0;
            for (index = 0; index < NUM_QUEUES; index = index + 1) begin
                number = index[5:0];
                if (select[index]) begin
                    queue_index = queue_index | number;
                end
            end
        end
    endfunction

    // Word of the queue marked in a one-hot select
    function [15:0] selected_word;
        input [16*NUM_QUEUES-1:0] words;
        input [NUM_QUEUES-1:0]    select;
        integer index;
        begin
            selected_word = 16'd0;
            for (index = 0; index < NUM_QUEUES; index = index + 1) begin
                selected_word = selected_word | ({16{select[index]}} & words[16*index +: 16]);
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
    reg [3:0]            grant_class;   // one-hot, of the grant in the stage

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
    reg        return_room;                 // fewer than six fetches awaiting returns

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
    // The doorbell queue is decoded once and its words are taken by AND-OR,
    // because binary mux selects on it would each drive hundreds of loads.
    wire [NUM_QUEUES-1:0] doorbell_select = {{(NUM_QUEUES-1){1'b0}}, 1'b1} << sq_doorbell_queue;
    wire [15:0] doorbell_last = selected_word(last, doorbell_select);
    wire [15:0] doorbell_head = selected_word(head, doorbell_select);
    wire        tail_write = sq_doorbell_valid & (|(created & doorbell_select)) & (sq_doorbell_value <= doorbell_last);
    wire        tail_side_not_empty = sq_doorbell_value != doorbell_head;

    // QUEUE ENDS
    // A create replaces a queue that exists, so it ends the old queue's
    // fetches exactly as a delete does. The two packets never share a cycle.
    wire        ending_valid = sq_delete_valid | sq_create_valid;
    wire [5:0]  ending_queue = sq_delete_valid ? sq_delete_queue : sq_create_queue;

    // TAKEN ENTRY
    // The translator holds one entry at a time, so a port rewind always
    // returns the record that it popped last. A delete or create of that
    // record's SQ since the pop voids the rewind, because the head and mask
    // that it would write now belong to the queue created next.
    reg [5:0] taken_queue;

    always @(posedge clock) begin
        if (record_pop) begin
            taken_queue <= record_queue;
        end
    end

    always @(posedge clock) begin
        if (record_pop) begin
            taken_ended <= ending_valid & (ending_queue == record_queue);
        end else if (ending_valid & (ending_queue == taken_queue)) begin
            taken_ended <= 1'b1;
        end
    end

    // HEAD WRITE
    // One head write a cycle: the grant stage advancing, or a rewind taken
    // while the grant stage is not advancing.
    wire        grant_advance = config_read_valid & config_read_ready;
    wire [15:0] grant_slot = head[16*grant_queue +: 16];
    wire [15:0] grant_last = last[16*grant_queue +: 16];
    wire [15:0] grant_step = grant_slot + 16'd1;
    wire        grant_wraps = grant_slot == grant_last;
    wire [15:0] grant_next = grant_wraps ? 16'd0 : grant_step;

    wire        rewind_take_walk = walk_rewind & ~grant_advance;
    wire        rewind_take_port = rewind_valid & ~walk_rewind & ~grant_advance & ~taken_ended;
    wire        rewind_take = rewind_take_walk | rewind_take_port;
    wire [5:0]  rewind_target = walk_rewind ? record_queue_store[read_index] : rewind_queue;
    wire [15:0] rewind_value = walk_rewind ? record_slot_store[read_index] : rewind_slot;

    wire [15:0] head_value = grant_advance ? grant_next : rewind_value;

    // Not-empty after the head write is found for both writers, and
    // grant_advance only selects the result, because it settles late. The
    // grant side compares the stepped and the wrapped head in parallel.
    wire [15:0] grant_tail = tail[16*grant_queue +: 16];
    wire        grant_same_queue = tail_write & (sq_doorbell_queue == grant_queue);
    wire        grant_tail_not_empty = grant_wraps ? (grant_tail != 16'd0) : (grant_step != grant_tail);
    wire        grant_doorbell_not_empty = grant_wraps ? (sq_doorbell_value != 16'd0) : (grant_step != sq_doorbell_value);
    wire        grant_not_empty = grant_same_queue ? grant_doorbell_not_empty : grant_tail_not_empty;
    wire [15:0] rewind_tail = tail[16*rewind_target +: 16];
    wire        rewind_same_queue = tail_write & (sq_doorbell_queue == rewind_target);
    wire        rewind_not_empty = rewind_same_queue ? (rewind_value != sq_doorbell_value) : (rewind_value != rewind_tail);
    wire        head_side_not_empty = grant_advance ? grant_not_empty : rewind_not_empty;

    assign rewind_ready = ~walk_rewind & ~grant_advance;

    // QUEUE FLAG ENABLE
    // The created, not-empty and masked flags of every queue load together,
    // only in a cycle that can change one of them. Their next states are
    // AND-OR terms, since a hold branch per queue would leave each flag a
    // one-bit enable that no clock gate takes.
    wire [NUM_QUEUES-1:0] port_free_vector;
    wire                  flags_load = reset | sq_create_valid | sq_delete_valid | tail_write | grant_advance
                                     | rewind_take | (|(masked & port_free_vector));

    // PER QUEUE
    genvar queue;
    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : queue_slot
            wire creating = sq_create_valid & (sq_create_queue == queue);
            wire deleting = sq_delete_valid & (sq_delete_queue == queue);
            wire tail_here = tail_write & (sq_doorbell_queue == queue);
            wire head_here = grant_advance ? grant_select[queue] : rewind_take & (rewind_target == queue);
            wire mask_here = rewind_take_port & (rewind_queue == queue);
            wire port_free = port_available[mask_port[3*queue +: 3]];
            wire clear = reset | creating;
            wire head_taken = ~clear & head_here;
            wire tail_taken = ~clear & ~head_here & tail_here;
            wire flag_keep = ~clear & ~head_here & ~tail_here;

            assign port_free_vector[queue] = port_free;

            always @(posedge clock) begin
                if (flags_load) begin
                    created[queue] <= ~reset & (creating | (created[queue] & ~deleting));
                    not_empty[queue] <= (head_taken & head_side_not_empty) | (tail_taken & tail_side_not_empty)
                                      | (flag_keep & not_empty[queue]);
                    masked[queue] <= ~clear & (mask_here | (masked[queue] & ~port_free));
                end
            end

            always @(posedge clock) begin
                if (rewind_take_port) begin
                    mask_port[3*queue +: 3] <= ({3{mask_here}} & rewind_port) | ({3{~mask_here}} & mask_port[3*queue +: 3]);
                end
            end

            always @(posedge clock) begin
                if (creating) begin
                    queue_class[2*queue +: 2] <= sq_create_class;
                    last[16*queue +: 16] <= sq_create_last;
                end
            end

            // The reset sits inside the enable, because synthesis otherwise
            // folds the enable into the data path and leaves no clock gate.
            always @(posedge clock) begin
                if (clear | tail_here) begin
                    tail[16*queue +: 16] <= clear ? 16'd0 : sq_doorbell_value;
                end
            end

            always @(posedge clock) begin
                if (clear | head_here) begin
                    head[16*queue +: 16] <= clear ? 16'd0 : head_value;
                end
            end
        end
    endgenerate

    // CANDIDATES
    // First level of the pick: one candidate per class and group of eight,
    // registered one-hot. A doorbell nominates its queue before its value is
    // checked, and the second level drops any candidate that is no longer
    // eligible.
    wire [NUM_QUEUES-1:0] doorbell_hint = sq_doorbell_valid ? doorbell_select : {NUM_QUEUES{1'b0}};
    wire [NUM_QUEUES-1:0] nominated = created & ~masked & (not_empty | doorbell_hint);
    wire [NUM_QUEUES-1:0] eligible = created & ~masked & not_empty & ~grant_select;

    reg  [32*GROUPS-1:0] candidate_select;  // class c, group g at bits 32g+8c
    reg  [28*GROUPS-1:0] member_mask;       // members after each class's last grant, bits 7:1, class c of group g at bits 28g+7c
    wire [31:0]          group_ready;       // class c, group g at bit 8c+g
    wire [3:0]           class_ready;
    wire [3:0]           class_win;
    wire [31:0]          group_win;         // one-hot per class
    wire [NUM_QUEUES-1:0] pick_select;
    wire                 granting;
    wire                 fast_granting;
    wire [31:0]          fast_hit;          // the fast grant's class c and group g at bit 8c+g

    genvar group;
    genvar class_index;
    genvar member;
    generate
        for (group = 0; group < 8; group = group + 1) begin : group_slot
            if (group < GROUPS) begin : present
                // With no queue nominated and no candidate left, the pick
                // would load zeros over zeros, so the group's candidates hold.
                wire candidates_load = (|nominated[8*group +: 8]) | (|candidate_select[32*group +: 32]);

                for (class_index = 0; class_index < 4; class_index = class_index + 1) begin : class_slot
                    wire [7:0] in_class;
                    wire [7:0] fast_in_class;

                    for (member = 0; member < 8; member = member + 1) begin : member_slot
                        wire of_class = queue_class[2*(8*group+member) +: 2] == class_index;

                        assign in_class[member] = nominated[8*group+member] & of_class;
                        assign fast_in_class[member] = doorbell_select[8*group+member] & of_class;
                    end

                    always @(posedge clock) begin
                        if (candidates_load) begin
                            candidate_select[32*group+8*class_index +: 8] <= pick8(in_class, {member_mask[28*group+7*class_index +: 7], 1'b0});
                        end
                    end

                    assign group_ready[8*class_index+group] = |(candidate_select[32*group+8*class_index +: 8] & eligible[8*group +: 8]);

                    // Each class keeps its own place in the group, so that
                    // grants of another class leave its round robin alone.
                    // A fast grant moves it as a normal grant does. The two
                    // never meet, since the fast one needs no class ready.
                    wire class_granted = class_win[class_index] & group_win[8*class_index+group];
                    wire class_fast = fast_granting & (|fast_in_class);
                    wire [7:0] granted_member = (|class_ready) ? candidate_select[32*group+8*class_index +: 8] : fast_in_class;

                    assign fast_hit[8*class_index+group] = class_fast;

                    always @(posedge clock) begin
                        if (reset | (granting & class_granted) | class_fast) begin
                            member_mask[28*group+7*class_index +: 7] <= reset ? 7'd0 : above8_upper(granted_member);
                        end
                    end
                end

                // Grant within the group
                wire [3:0] won;
                assign won = class_win & {group_win[24+group], group_win[16+group], group_win[8+group], group_win[group]};
                assign pick_select[8*group +: 8] = ({8{won[0]}} & candidate_select[32*group +: 8])
                                                 | ({8{won[1]}} & candidate_select[32*group+8 +: 8])
                                                 | ({8{won[2]}} & candidate_select[32*group+16 +: 8])
                                                 | ({8{won[3]}} & candidate_select[32*group+24 +: 8]);
            end else begin : absent
                assign group_ready[group] = 1'b0;
                assign group_ready[8+group] = 1'b0;
                assign group_ready[16+group] = 1'b0;
                assign group_ready[24+group] = 1'b0;
                assign fast_hit[group] = 1'b0;
                assign fast_hit[8+group] = 1'b0;
                assign fast_hit[16+group] = 1'b0;
                assign fast_hit[24+group] = 1'b0;
            end
        end
    endgenerate

    // GRANT
    reg  [31:0] group_mask;                 // groups after the class's last grant
    reg  [8:0]  credit_high;
    reg  [8:0]  credit_medium;
    reg  [8:0]  credit_low;

    assign class_ready[0] = |group_ready[7:0];
    assign class_ready[1] = |group_ready[15:8];
    assign class_ready[2] = |group_ready[23:16];
    assign class_ready[3] = |group_ready[31:24];

    wire usable_high = class_ready[1] & (credit_high != 9'd0);
    wire usable_medium = class_ready[2] & (credit_medium != 9'd0);
    wire usable_low = class_ready[3] & (credit_low != 9'd0);
    wire new_round = ~class_ready[0] & ~usable_high & ~usable_medium & ~usable_low;

    // A queue whose grant waits in the stage is not eligible in the cycle the
    // grant advances, which is when the next grant is made while fetches are
    // paced by the return slots. Its class, if it still has credit, would
    // then lose the rest of its round to a new one, so the round waits a
    // cycle for it.
    wire waiting_credit = grant_valid & ((grant_class[1] & (credit_high != 9'd0))
                                       | (grant_class[2] & (credit_medium != 9'd0))
                                       | (grant_class[3] & (credit_low != 9'd0)));
    wire round_wait = new_round & waiting_credit;

    // Urgent first, then classes with credit, then any ready class
    assign class_win[0] = class_ready[0];
    assign class_win[1] = ~class_ready[0] & (usable_high | (~usable_medium & ~usable_low & class_ready[1]));
    assign class_win[2] = ~class_ready[0] & ~usable_high & (usable_medium | (~usable_low & ~class_ready[1] & class_ready[2]));
    assign class_win[3] = ~class_ready[0] & ~usable_high & ~usable_medium & (usable_low | (~class_ready[1] & ~class_ready[2] & class_ready[3]));

    genvar ready_class;
    generate
        for (ready_class = 0; ready_class < 4; ready_class = ready_class + 1) begin : ready_class_slot
            wire [7:0] class_fast_groups = fast_hit[8*ready_class +: 8];
            wire [7:0] granted_group = (|class_ready) ? group_win[8*ready_class +: 8] : class_fast_groups;

            assign group_win[8*ready_class +: 8] = pick8(group_ready[8*ready_class +: 8], group_mask[8*ready_class +: 8]);

            always @(posedge clock) begin
                if (reset | (granting & class_win[ready_class]) | (|class_fast_groups)) begin
                    group_mask[8*ready_class +: 8] <= reset ? 8'd0 : above8(granted_group);
                end
            end
        end
    endgenerate

    // No grant is made in the cycle of a delete or create, because its pick
    // was made on the queue state from before the end.
    wire grant_room = ~grant_valid | grant_advance;
    assign granting = (|class_ready) & grant_room & ~round_wait & ~rewind_valid & ~head_lost & (in_flight < DEPTH)
                    & ~ending_valid;

    // Fast grant
    // With no candidate anywhere and the grant stage empty, a doorbell that
    // fills its queue is granted in the cycle its tail is written, which
    // saves the candidate cycle on the doorbell latency of an idle block.
    assign fast_granting = ~grant_valid & ~(|class_ready) & tail_write & tail_side_not_empty
                         & ~(|(masked & doorbell_select)) & ~rewind_valid & ~head_lost & (in_flight < DEPTH);
    wire grant_load = granting | fast_granting;
    wire [3:0] fast_class = {|fast_hit[31:24], |fast_hit[23:16], |fast_hit[15:8], |fast_hit[7:0]};

    // The two grants never meet, since the fast one needs an empty pick,
    // so their selects are merged by OR.
    wire [NUM_QUEUES-1:0] fast_select = fast_granting ? doorbell_select : {NUM_QUEUES{1'b0}};
    wire [5:0]            fast_queue = fast_granting ? sq_doorbell_queue : 6'd0;

    // A waiting grant takes its slot from the head only when it advances, so
    // a delete or create of its queue drops it. Left in the stage, it would
    // advance on the head of the queue created next and consume its entry.
    wire grant_ended = ending_valid & (ending_queue == grant_queue);

    always @(posedge clock) begin
        if (reset | grant_load | grant_advance | grant_ended) begin
            if (reset | ~grant_load) begin
                grant_valid <= 1'b0;
                grant_select <= {NUM_QUEUES{1'b0}};
            end else begin
                grant_valid <= 1'b1;
                grant_select <= pick_select | fast_select;
            end
        end
    end

    always @(posedge clock) begin
        if (grant_load) begin
            grant_queue <= queue_index(pick_select) | fast_queue;
            grant_class <= granting ? class_win : fast_class;
        end
    end

    // Credits
    // A fast grant is one of its class's grants of a round like any other:
    // it spends a credit of its class, or starts a round when the class has
    // none left. An urgent fast grant changes no credit.
    wire       fast_credit_left = (fast_class[1] & (credit_high != 9'd0))
                                | (fast_class[2] & (credit_medium != 9'd0))
                                | (fast_class[3] & (credit_low != 9'd0));
    wire [3:0] credit_class = granting ? class_win : fast_class;
    wire       credit_round = granting ? new_round : ~fast_credit_left;
    wire       credit_spend = granting | (fast_granting & ~fast_class[0]);

    always @(posedge clock) begin
        if (reset | credit_spend) begin
            if (reset) begin
                credit_high <= 9'd0;
                credit_medium <= 9'd0;
                credit_low <= 9'd0;
            end else if (credit_round) begin
                credit_high <= {1'b0, weight_high} + {8'd0, ~credit_class[1]};
                credit_medium <= {1'b0, weight_medium} + {8'd0, ~credit_class[2]};
                credit_low <= {1'b0, weight_low} + {8'd0, ~credit_class[3]};
            end else begin
                credit_high <= credit_high - {8'd0, credit_class[1]};
                credit_medium <= credit_medium - {8'd0, credit_class[2]};
                credit_low <= credit_low - {8'd0, credit_class[3]};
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
            slot_stale <= grant_ended;
        end else if ((marking & (marking_queue == slot_queue)) | (ending_valid & (ending_queue == slot_queue))) begin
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
            address_stale <= slot_stale | (marking & (marking_queue == slot_queue)) | (ending_valid & (ending_queue == slot_queue));
        end else if ((marking & (marking_queue == address_queue)) | (ending_valid & (ending_queue == address_queue))) begin
            address_stale <= 1'b1;
        end
    end

    // The carry out of the low ten bits flips the upper bits up to the
    // lowest zero, whose mask comes registered with the configuration word.
    wire [10:0] page_low = {1'b0, config_read_data[9:0]} + {1'b0, address_slot[15:6]};
    wire [41:0] page_flip = config_read_flip;

    wire [51:0] slot_page = {config_read_data[51:10] ^ (page_flip & {42{page_low[10]}}), page_low[9:0]};

    assign fetch_valid = address_valid & ~head_lost & ~reset & return_room;
    assign fetch_data = {slot_page, address_slot[5:0]};

    // RECORD QUEUE
    wire walk_pop = head_lost & (head_stale | rewind_take_walk);
    wire popping = record_pop | walk_pop;
    wire [3:0] write_index = record_write[3:0];

    // Launch room
    // The AXI master issues a fetch only while its return has one of six
    // places, so a fetch is launched only while fewer than six records wait
    // for their returns. A fetch held on the host side instead would not see a
    // core reset and could be issued long after it, to a deleted SQ.
    wire [4:0] records_next = record_write - record_read + {4'd0, address_launch} - {4'd0, popping};

    always @(posedge clock) begin
        if (clearing_records) begin
            return_room <= 1'b1;
        end else begin
            return_room <= records_next < 5'd6;
        end
    end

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
            wire marked = (marking & (record_queue_store[entry] == marking_queue)) | (ending_valid & (record_queue_store[entry] == ending_queue));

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
                    record_stale_store[entry] <= address_stale | (marking & (marking_queue == address_queue)) | (ending_valid & (ending_queue == address_queue));
                end else if (marked | reset) begin
                    record_stale_store[entry] <= 1'b1;
                end
            end

            always @(posedge clock) begin
                if (clearing_records | address_launch | host_reset) begin
                    record_lost_store[entry] <= ~clearing_records & ~pushing & (host_reset | record_lost_store[entry]);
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

    // BUSY
    // A deleted or masked queue keeps its not_empty flag but needs no clock,
    // since only a create or a port becoming ready brings it back.
    assign busy = (|(created & ~masked & not_empty)) | grant_valid | slot_valid | address_valid | records_filled;

endmodule
