// Per-tag completion state, CQE posting in slot order and MSI-X requests.
module nsb_completion #(
    parameter NUM_QUEUES = 32
) (
    input                      clock,
    input                      reset,
    input                      host_reset,          // host_reset seen in clk_core
    input                      sata_reset,          // sata_reset seen in clk_core

    // TRANSLATOR
    input                      allocate_valid,
    input      [7:0]           allocate_tag,
    input                      allocate_flush,      // no data phase
    input      [2:0]           allocate_refusal,    // outcome of a failed check, else 0
    input                      cancel_valid,
    input      [7:0]           cancel_tag,
    input                      fetch_error,
    input                      entry_busy,
    input      [5:0]           entry_queue,
    output reg                 free_valid,
    output reg [7:0]           free_tag,
    input  [16*NUM_QUEUES-1:0] sq_head,
    input      [255:0]         unsent,              // tags not yet launched to a port
    output     [255:0]         reserved,            // tags kept from reuse after a core reset

    // SQ DELETES
    input                      sq_delete_valid,
    input      [5:0]           sq_delete_queue,
    output reg                 sq_draining,

    // PORT COMPLETIONS AND DATA DONE
    input      [7:0]           port_completion_valid,
    output     [7:0]           port_completion_ready,
    input      [143:0]         port_completion_data,
    input                      done_valid,
    output                     done_ready,
    input      [9:0]           done_data,

    // TAG CONTEXT AND CONFIGURATION READS
    output                     context_read_valid,
    input                      context_read_ready,
    output     [7:0]           context_read_tag,
    input      [30:0]          context_read_data,   // refusal, CQ, CID, SQ
    output                     config_read_valid,
    input                      config_read_ready,
    output     [5:0]           config_read_queue,
    input      [63:0]          config_read_data,    // IEN, vector, CQ base bits 63:12

    // POINTER TABLE
    output                     post_valid,
    input                      post_ready,
    output     [5:0]           post_queue,
    input                      result_valid,
    input                      result_accepted,
    input      [15:0]          result_slot,
    input                      result_phase,
    input                      head_moved,

    // CQE WRITES
    output                     cqe_valid,
    input                      cqe_ready,
    output     [187:0]         cqe_data,
    input                      cqe_response_valid,
    output                     cqe_response_ready,
    input      [0:0]           cqe_response_data,

    // MSI-X AND ERRORS
    output     [10:0]          msix_vector,
    output                     msix_valid,
    input                      msix_ready,
    output reg                 err_fatal,
    output reg [3:0]           err_code,

    output                     busy
);

    // STATUS CODES
    // DNR, SCT and SC as in the CQE. A port reports only the outcomes of the
    // interface table, so each tag keeps a three-bit outcome code instead of
    // the whole status. Any other status from a port is kept as an internal
    // error.
    localparam STATUS_DATA_ERROR = 12'h004;
    localparam STATUS_ABORTED = 12'h007;
    localparam STATUS_UNRECOVERED = 12'h281;
    localparam STATUS_LBA_RANGE = 12'h880;
    localparam STATUS_INTERNAL = 12'h006;
    localparam STATUS_INVALID_OPCODE = 12'h801;
    localparam STATUS_INVALID_FIELD = 12'h802;
    localparam STATUS_INVALID_NAMESPACE = 12'h80b;

    localparam OUTCOME_SUCCESS = 3'd0;
    localparam OUTCOME_UNRECOVERED = 3'd1;
    localparam OUTCOME_LBA_RANGE = 3'd2;
    localparam OUTCOME_INTERNAL = 3'd3;
    localparam OUTCOME_ABORTED = 3'd4;
    localparam OUTCOME_INVALID_OPCODE = 3'd5;
    localparam OUTCOME_INVALID_FIELD = 3'd6;
    localparam OUTCOME_INVALID_NAMESPACE = 3'd7;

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

    function [4:0] lowest32;
        input [31:0] vector;
        reg   [1:0]  byte_index;
        begin
            if (|vector[7:0]) begin
                byte_index = 2'd0;
            end else if (|vector[15:8]) begin
                byte_index = 2'd1;
            end else if (|vector[23:16]) begin
                byte_index = 2'd2;
            end else begin
                byte_index = 2'd3;
            end
            lowest32 = {byte_index, lowest8(vector[8*byte_index +: 8])};
        end
    endfunction

    // Plus one or minus one. A bit flips when every bit below it equals the
    // direction, so the two carry chains share their flips.
    function [8:0] step9;
        input [8:0] value;
        input       up;
        reg   [8:0] flip;
        integer     bit_index;
        begin
            flip[0] = 1'b1;
            for (bit_index = 1; bit_index < 9; bit_index = bit_index + 1) begin
                flip[bit_index] = flip[bit_index-1] & (value[bit_index-1] == up);
            end
            step9 = value ^ flip;
        end
    endfunction

    // PORT COMPLETION INPUT
    reg [2:0]  port_pointer;
    reg        port_event_valid;
    reg [7:0]  port_event_tag;
    reg [2:0]  port_event_outcome;
    reg        port_event_phase;
    reg        done_event_valid;
    reg [7:0]  done_event_tag;
    reg        done_event_error;
    reg        done_event_mark;

    wire [2:0]   port_choice = pick8(port_completion_valid, port_pointer);
    wire [17:0]  port_word = port_completion_data[18*port_choice +: 18];
    wire         port_taking = |port_completion_valid;
    wire [11:0]  port_status_word = {port_word[16], port_word[15:13], port_word[12:5]};

    reg [2:0] port_outcome;
    always @(*) begin
        case (port_status_word)
            12'd0: port_outcome = OUTCOME_SUCCESS;
            STATUS_UNRECOVERED: port_outcome = OUTCOME_UNRECOVERED;
            STATUS_LBA_RANGE: port_outcome = OUTCOME_LBA_RANGE;
            STATUS_ABORTED: port_outcome = OUTCOME_ABORTED;
            default: port_outcome = OUTCOME_INTERNAL;
        endcase
    end

    assign port_completion_ready = port_taking ? (8'd1 << port_choice) : 8'd0;
    assign done_ready = 1'b1;

    always @(posedge clock) begin
        if (reset) begin
            port_pointer <= 3'd0;
        end else if (port_taking) begin
            port_pointer <= port_choice + 3'd1;
        end
    end

    // Events are still taken in a core reset, because they can end a
    // reserved tag.
    always @(posedge clock) begin
        port_event_valid <= port_taking;
        done_event_valid <= done_valid;
    end

    always @(posedge clock) begin
        if (port_taking) begin
            port_event_tag <= {port_choice, port_word[4:0]};
            port_event_outcome <= port_outcome;
            port_event_phase <= port_word[17];
        end
    end

    always @(posedge clock) begin
        if (done_valid) begin
            done_event_tag <= {done_data[7:5], done_data[4:0]};
            done_event_error <= done_data[8];
            done_event_mark <= done_data[9];
        end
    end

    // PER-TAG STATE
    reg [255:0]  context_valid;
    reg [255:0]  is_flush;
    reg [255:0]  port_seen;
    reg [255:0]  data_seen;
    reg [255:0]  data_error;
    reg [255:0]  aborted;
    reg [255:0]  picked;
    reg [255:0]  blocked;
    reg [767:0]  port_outcome_code;

    wire         pick_take;
    wire [7:0]   pick_tag;
    wire         reject_tag;
    wire         block_tag;
    wire         unblock = head_moved | sq_delete_valid;

    wire [255:0] allocate_hit = allocate_valid ? (256'd1 << allocate_tag) : 256'd0;
    // A command that failed a check holds a tag like any other, so that its
    // completion waits for a full CQ without holding back the translator.
    wire         refused = ~reset & (allocate_refusal != 3'd0);
    wire [255:0] cancel_hit = cancel_valid ? (256'd1 << cancel_tag) : 256'd0;
    wire [255:0] port_hit = port_event_valid ? (256'd1 << port_event_tag) : 256'd0;
    wire [255:0] done_hit = (done_event_valid & ~done_event_mark) ? (256'd1 << done_event_tag) : 256'd0;
    // The walker's mark after a sata reset follows the dones of every phase
    // that the reset cut. One that arrives while the reset is still seen here
    // belongs to an earlier reset, since a reset lasts longer than its trip.
    wire         drop_ended = done_event_valid & done_event_mark & ~sata_reset;
    wire [255:0] pick_hit = pick_take ? (256'd1 << pick_tag) : 256'd0;
    // The work tag is decoded by port and number while a completion is in
    // flight, so that a reject drives 40 registers and not the whole tag decode.
    reg  [7:0]   work_port_select;
    reg  [31:0]  work_number_select;
    wire [255:0] work_select;

    genvar select_port;
    generate
        for (select_port = 0; select_port < 8; select_port = select_port + 1) begin : select_slot
            assign work_select[32*select_port +: 32] = work_number_select & {32{work_port_select[select_port]}};
        end
    endgenerate

    wire [255:0] reject_hit = work_select & {256{reject_tag}};
    wire [255:0] block_hit = work_select & {256{block_tag}};
    wire [255:0] free_hit = free_valid ? (256'd1 << free_tag) : 256'd0;

    wire [255:0] postable = context_valid & port_seen & data_seen & ~picked & ~blocked;

    // PORT ENABLES
    // The state of a port's 32 tags is loaded only in a cycle with an event
    // for that port, under one enable, so that synthesis gives the port's
    // tags shared clock gates. The next state below is written as AND-OR
    // terms, because a hold branch per tag would become a one-bit enable
    // that no gate can take.
    wire [7:0] tag_port_load;

    genvar load_port;
    generate
        for (load_port = 0; load_port < 8; load_port = load_port + 1) begin : load_slot
            assign tag_port_load[load_port] = reset | unblock | host_reset | sata_reset | drop_ended
                                            | (allocate_valid & (allocate_tag[7:5] == load_port))
                                            | (cancel_valid & (cancel_tag[7:5] == load_port))
                                            | (port_event_valid & (port_event_tag[7:5] == load_port))
                                            | (done_event_valid & (done_event_tag[7:5] == load_port))
                                            | (pick_take & (pick_tag[7:5] == load_port))
                                            | (free_valid & (free_tag[7:5] == load_port))
                                            | ((reject_tag | block_tag) & work_port_select[load_port]);
        end
    endgenerate

    genvar tag;
    generate
        for (tag = 0; tag < 256; tag = tag + 1) begin : tag_slot
            wire load = tag_port_load[tag / 32];

            // A command without a data phase (a flush, a refused command) has
            // data_seen set from its allocation, so a posted tag has both
            // flags set and so has every free tag. A core reset clears the
            // contexts but not the flags, and marks the commands that it drops
            // before their launch as ended. A launched command's tag is then
            // kept from reuse until its flags show its port completion and,
            // if that said a phase word was queued, its data done, because a
            // reused tag would take either as its own.
            wire ended = port_seen[tag] & data_seen[tag];

            assign reserved[tag] = ~context_valid[tag] & ~ended;

            wire port_taken = port_hit[tag] & ~port_seen[tag];
            wire done_taken = done_hit[tag] & ~data_seen[tag];
            // The walker reports a done for every phase word that the port
            // queued, so only a completion without one ends the wait for data.
            wire port_no_data = port_taken & ~port_event_phase & ~data_seen[tag];
            // A reset of a divided domain marks the tag aborted. A write whose
            // walker is done is still cut until its disk completes, because a
            // host reset clears the rows still waiting in staging and the port
            // sends zeros in their place.
            wire reset_cut = (host_reset | sata_reset) & ~is_flush[tag] & ~(data_seen[tag] & port_seen[tag]);
            // A host reset drops every AXI transaction. A tag still at its
            // port waits for the port completion, since the disk can start
            // the data phase after the reset and the walker then runs it.
            wire host_lost = host_reset & (port_seen[tag] | port_taken);
            // A tag cut by a sata reset waits for the done of its dropped
            // phase, or for the mark when the walker had none. The ports lose
            // every command, so the reset stands for the port completion, with
            // or without a context. With a host reset as well, as at power-up,
            // every tag therefore ends.
            wire drop_lost = drop_ended & aborted[tag] & port_seen[tag];
            wire sata_cut = sata_reset & ~port_seen[tag];
            wire dropped = reset & unsent[tag];

            // Next state
            wire clear = allocate_hit[tag] & ~reset;

            wire port_abort = ~clear & (cancel_hit[tag] | sata_cut);
            wire port_take = ~clear & ~(cancel_hit[tag] | sata_cut) & port_taken;
            wire port_keep = ~clear & ~(cancel_hit[tag] | sata_cut) & ~port_taken;

            wire data_end = cancel_hit[tag] | host_lost | drop_lost | done_taken | port_no_data;

            wire pick_keep = ~clear & ~pick_hit[tag] & ~reject_hit[tag];
            wire block_keep = ~clear & ~unblock;

            wire       context_valid_next = ~reset & (allocate_hit[tag] | (context_valid[tag] & ~free_hit[tag]));
            wire       is_flush_next = (allocate_hit[tag] & allocate_flush) | (~allocate_hit[tag] & is_flush[tag]);
            wire       port_seen_next = (allocate_hit[tag] & refused) | port_abort | port_take | (port_keep & port_seen[tag]) | dropped;
            // A refused command's outcome is read from its record
            wire [2:0] port_outcome_next = ({3{port_abort}} & OUTCOME_ABORTED)
                                         | ({3{port_take}} & port_event_outcome)
                                         | ({3{port_keep}} & port_outcome_code[3*tag +: 3]);
            wire       data_seen_next = (~clear & (data_end | data_seen[tag])) | (allocate_hit[tag] & allocate_flush) | dropped;
            // A phase that the disk starts after a host reset runs without
            // its context, and its error bit does not replace the abort.
            wire       data_error_next = ~clear & ((done_taken & done_event_error & ~aborted[tag]) | data_error[tag]);
            wire       aborted_next = ~clear & (cancel_hit[tag] | reset_cut | aborted[tag]);
            wire       picked_next = (~clear & pick_hit[tag]) | (pick_keep & picked[tag]);
            wire       blocked_next = block_keep & (block_hit[tag] | blocked[tag]);

            always @(posedge clock) begin
                if (load) begin
                    context_valid[tag] <= context_valid_next;
                    is_flush[tag] <= is_flush_next;
                    port_seen[tag] <= port_seen_next;
                    port_outcome_code[3*tag +: 3] <= port_outcome_next;
                    data_seen[tag] <= data_seen_next;
                    data_error[tag] <= data_error_next;
                    aborted[tag] <= aborted_next;
                    picked[tag] <= picked_next;
                    blocked[tag] <= blocked_next;
                end
            end
        end
    endgenerate

    // PICK
    // First level: the lowest postable tag of each port, registered. Second
    // level: round robin over the ports with a candidate.
    reg [7:0]  candidate_valid;
    reg [39:0] candidate_tag;
    reg [2:0]  candidate_pointer;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : port_slot
            always @(posedge clock) begin
                if (reset) begin
                    candidate_valid[port] <= 1'b0;
                end else begin
                    candidate_valid[port] <= |postable[32*port +: 32];
                end
            end

            // A candidate tag is read only while its port has a candidate
            always @(posedge clock) begin
                if (|postable[32*port +: 32]) begin
                    candidate_tag[5*port +: 5] <= lowest32(postable[32*port +: 32]);
                end
            end
        end
    endgenerate

    // A registered candidate needs no second look at postable. A postable
    // tag leaves that state only by being picked, and the posting sequence
    // stays busy for more cycles than the candidate registers take to catch up.
    wire [7:0] candidate_ready = candidate_valid;

    wire [2:0] candidate_port = pick8(candidate_ready, candidate_pointer);

    assign pick_tag = {candidate_port, candidate_tag[5*candidate_port +: 5]};

    // POSTING SEQUENCE
    localparam WORK_IDLE = 3'd0;
    localparam WORK_RECORD = 3'd1;
    localparam WORK_RECORD_WAIT = 3'd2;
    localparam WORK_POST = 3'd3;
    localparam WORK_RESULT = 3'd4;
    localparam WORK_BUILD = 3'd5;

    reg [2:0]  work_state;
    reg [7:0]  work_tag_number;
    reg [5:0]  work_queue;
    reg [15:0] work_identifier;
    reg [5:0]  work_completion_queue;
    reg [11:0] work_status;
    reg [1:0]  record_wait;

    reg [3:0]  write_pointer;
    reg [3:0]  send_pointer;
    reg [3:0]  response_pointer;

    wire cqe_space = (write_pointer - response_pointer) != 4'd8;
    wire idle = work_state == WORK_IDLE;
    wire start_tag = idle & cqe_space & (|candidate_ready);

    assign pick_take = start_tag;

    always @(posedge clock) begin
        if (work_state == WORK_RECORD) begin
            work_port_select <= 8'd1 << work_tag_number[7:5];
            work_number_select <= 32'd1 << work_tag_number[4:0];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            candidate_pointer <= 3'd0;
        end else if (start_tag) begin
            candidate_pointer <= candidate_port + 3'd1;
        end
    end

    // Final status of a tag: the port's status, else a data error, else an abort.
    // It is read over the two cycles after the pick, first the eight tags with
    // the picked tag's number on each port, then the picked port. A postable
    // tag takes no further events, so the late read sees the same values.
    reg  [39:0] status_slice;                // outcome, data error, abort per port

    generate
        for (port = 0; port < 8; port = port + 1) begin : status_slot
            always @(posedge clock) begin
                if (work_state == WORK_RECORD) begin
                    status_slice[5*port +: 3] <= port_outcome_code[3*(32*port + work_tag_number[4:0]) +: 3];
                    status_slice[5*port + 3] <= data_error[32*port + work_tag_number[4:0]];
                    status_slice[5*port + 4] <= aborted[32*port + work_tag_number[4:0]];
                end
            end
        end
    endgenerate

    wire [4:0]  tag_slice = status_slice[5*work_tag_number[7:5] +: 5];
    wire [2:0]  record_refusal = context_read_data[30:28];
    wire [2:0]  tag_outcome = (record_refusal != 3'd0) ? record_refusal : tag_slice[2:0];
    reg  [11:0] tag_port_status;

    always @(*) begin
        case (tag_outcome)
            OUTCOME_UNRECOVERED: tag_port_status = STATUS_UNRECOVERED;
            OUTCOME_LBA_RANGE: tag_port_status = STATUS_LBA_RANGE;
            OUTCOME_INTERNAL: tag_port_status = STATUS_INTERNAL;
            OUTCOME_ABORTED: tag_port_status = STATUS_ABORTED;
            OUTCOME_INVALID_OPCODE: tag_port_status = STATUS_INVALID_OPCODE;
            OUTCOME_INVALID_FIELD: tag_port_status = STATUS_INVALID_FIELD;
            OUTCOME_INVALID_NAMESPACE: tag_port_status = STATUS_INVALID_NAMESPACE;
            default: tag_port_status = 12'd0;
        endcase
    end

    wire [11:0] tag_status = (tag_port_status != 12'd0) ? tag_port_status
                           : tag_slice[3] ? STATUS_DATA_ERROR
                           : tag_slice[4] ? STATUS_ABORTED
                           : 12'd0;

    // Slot request and configuration read
    reg config_issued;
    reg config_landing;
    reg config_done;
    reg post_issued;
    reg result_done;
    reg head_moved_since_post;
    reg slot_accepted;
    reg [15:0] slot;
    reg        phase;
    reg [15:0] head_report;

    wire record_request = work_state == WORK_RECORD;
    wire posting = work_state == WORK_POST;
    wire config_granted = config_read_valid & config_read_ready;
    wire post_granted = post_valid & post_ready;
    wire result_complete = (work_state == WORK_RESULT) & config_done & result_done;
    wire building = work_state == WORK_BUILD;

    // The completion of a command whose SQ is being deleted is dropped
    // before it asks for a CQ slot, or when it is refused one.
    reg  [5:0] drain_queue;

    wire work_draining = (sq_draining & (work_queue == drain_queue)) | (sq_delete_valid & (work_queue == sq_delete_queue));
    wire work_drop = work_draining & ((posting & ~post_issued) | (result_complete & ~slot_accepted));

    assign context_read_valid = record_request;
    assign context_read_tag = work_tag_number;
    assign config_read_valid = posting & ~config_issued;
    assign config_read_queue = work_completion_queue;
    assign post_valid = posting & ~post_issued & ~work_draining;
    assign post_queue = work_completion_queue;
    assign reject_tag = result_complete & ~slot_accepted & ~work_draining;

    // A head doorbell that reaches the pointer table after this request can
    // pulse head_moved before the configuration read ends. Marking the entry
    // blocked after that pulse would wait for a doorbell that may never come,
    // so such an entry is rejected without the mark and asks for a slot again.
    wire retry_at_once = head_moved_since_post | unblock;

    assign block_tag = reject_tag & ~retry_at_once;

    always @(posedge clock) begin
        if (reset) begin
            work_state <= WORK_IDLE;
        end else begin
            case (work_state)
                WORK_IDLE: begin
                    if (start_tag) begin
                        work_state <= WORK_RECORD;
                    end
                end
                WORK_RECORD: begin
                    if (context_read_ready) begin
                        work_state <= WORK_RECORD_WAIT;
                    end
                end
                WORK_RECORD_WAIT: begin
                    if (record_wait == 2'd1) begin
                        work_state <= WORK_POST;
                    end
                end
                WORK_POST: begin
                    if (work_drop) begin
                        work_state <= WORK_IDLE;
                    end else if ((config_issued | config_granted) & (post_issued | post_granted)) begin
                        work_state <= WORK_RESULT;
                    end
                end
                WORK_RESULT: begin
                    if (result_complete) begin
                        work_state <= slot_accepted ? WORK_BUILD : WORK_IDLE;
                    end
                end
                WORK_BUILD: begin
                    work_state <= WORK_IDLE;
                end
                default: begin
                    work_state <= WORK_IDLE;
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (reset | (work_state != WORK_RECORD_WAIT)) begin
            record_wait <= 2'd0;
        end else begin
            record_wait <= record_wait + 2'd1;
        end
    end

    always @(posedge clock) begin
        if (start_tag) begin
            work_tag_number <= pick_tag;
        end else if ((work_state == WORK_RECORD_WAIT) & (record_wait == 2'd1)) begin
            work_status <= tag_status;
            work_queue <= context_read_data[5:0];
            work_identifier <= context_read_data[21:6];
            work_completion_queue <= context_read_data[27:22];
        end
    end

    always @(posedge clock) begin
        if (reset | ~(posting | (work_state == WORK_RESULT))) begin
            config_issued <= 1'b0;
            config_landing <= 1'b0;
            config_done <= 1'b0;
            post_issued <= 1'b0;
            result_done <= 1'b0;
            head_moved_since_post <= 1'b0;
        end else begin
            if (config_granted) begin
                config_issued <= 1'b1;
            end
            config_landing <= config_granted;
            if (config_landing) begin
                config_done <= 1'b1;
            end
            if (post_granted) begin
                post_issued <= 1'b1;
            end
            if (result_valid) begin
                result_done <= 1'b1;
            end
            if (head_moved) begin
                head_moved_since_post <= 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (result_valid) begin
            slot_accepted <= result_accepted;
            slot <= result_slot;
            phase <= result_phase;
        end
    end

    always @(posedge clock) begin
        if (posting) begin
            head_report <= sq_head[16*work_queue +: 16];
        end
    end

    // CQE WORD
    wire [15:0]  queue_identifier = {10'd0, work_queue} + 16'd1;
    wire [31:0]  dword_2 = {queue_identifier, head_report};
    wire [31:0]  dword_3 = {work_status[11], 3'd0, work_status[10:8], work_status[7:0], phase, work_identifier};
    // The page sum is split at bit 8 and its upper part chosen by the carry,
    // so that slot does not ripple through the 44 upper bits. The upper part
    // plus one is registered while the configuration word waits, because
    // synthesis merged a combinational select back into one ripple sum.
    reg  [43:0]  page_high_next;

    always @(posedge clock) begin
        if (config_done) begin
            page_high_next <= config_read_data[51:8] + 44'd1;
        end
    end

    wire [8:0]   page_low = {1'b0, config_read_data[7:0]} + {1'b0, slot[15:8]};
    wire [43:0]  page_high = page_low[8] ? page_high_next : config_read_data[51:8];
    wire [51:0]  queue_page = {page_high, page_low[7:0]};
    wire [123:0] built = {queue_page, slot[7:0], dword_3, dword_2};

    // CQE QUEUE
    // Entries stay until their write response, so that the writes still
    // waiting at a host reset are sent again from the oldest. Eight cover
    // the write round trip at one CQE every 16 core cycles. Dwords 0 and 1
    // of a CQE are zero and are not stored.
    reg [123:0] entry_word [0:7];
    reg [7:0]   entry_tag [0:7];
    reg [10:0]  entry_vector [0:7];
    reg [7:0]   entry_interrupt;
    reg [7:0]   entry_dead;                 // sent before a core reset

    wire [2:0] write_index = write_pointer[2:0];
    wire [2:0] send_index = send_pointer[2:0];
    wire [2:0] response_index = response_pointer[2:0];

    always @(posedge clock) begin
        if (building) begin
            entry_word[write_index] <= built;
            entry_tag[write_index] <= work_tag_number;
            entry_vector[write_index] <= config_read_data[62:52];
            entry_interrupt[write_index] <= config_read_data[63];
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : entry_slot
            always @(posedge clock) begin
                if (reset) begin
                    entry_dead[entry] <= 1'b1;
                end else if (building & (write_index == entry)) begin
                    entry_dead[entry] <= 1'b0;
                end
            end
        end
    endgenerate

    // A response with no write waiting for it is taken and dropped.
    wire msix_space;
    wire sending = cqe_valid & cqe_ready;
    wire responding = cqe_response_valid & cqe_response_ready & (response_pointer != send_pointer);

    // Writes sent before a core reset keep their entries, now dead, until
    // their responses return, and the entries not yet sent are dropped. A
    // host reset drops the dead entries and sends the others again.
    wire clearing_entries = reset & host_reset;
    wire dead_response = entry_dead[response_index];
    wire skipping = host_reset & (response_pointer != write_pointer) & dead_response;

    assign cqe_valid = (send_pointer != write_pointer) & ~host_reset & ~reset;
    assign cqe_data = {entry_word[send_index], 64'd0};
    assign cqe_response_ready = msix_space & ~host_reset & ~work_drop;

    always @(posedge clock) begin
        if (clearing_entries) begin
            write_pointer <= 4'd0;
            send_pointer <= 4'd0;
            response_pointer <= 4'd0;
        end else begin
            if (reset) begin
                write_pointer <= send_pointer;
            end else if (building) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (host_reset) begin
                send_pointer <= response_pointer;
            end else if (sending) begin
                send_pointer <= send_pointer + 4'd1;
            end
            if (responding | skipping) begin
                response_pointer <= response_pointer + 4'd1;
            end
        end
    end

    // TAG FREE
    always @(posedge clock) begin
        if (reset) begin
            free_valid <= 1'b0;
        end else begin
            free_valid <= (responding & ~dead_response) | work_drop;
        end
    end

    always @(posedge clock) begin
        if (responding | work_drop) begin
            free_tag <= work_drop ? work_tag_number : entry_tag[response_index];
        end
    end

    // COMMANDS OF EACH SQ
    // A command counts from its tag allocation or refusal to its CQE write
    // response or its drop. An SQ delete drains until its count is zero and
    // no command of the SQ waits in the translator.
    reg        ending_valid;
    reg  [5:0] ending_queue;
    wire       starting = allocate_valid;
    wire       response_ending = responding & ~dead_response;
    wire [5:0] response_queue = entry_word[response_index][21:16] - 6'd1;
    wire [NUM_QUEUES-1:0] drain_count;     // the draining SQ has commands counted

    always @(posedge clock) begin
        if (reset) begin
            ending_valid <= 1'b0;
        end else begin
            ending_valid <= response_ending | work_drop;
        end
    end

    always @(posedge clock) begin
        if (response_ending | work_drop) begin
            ending_queue <= work_drop ? work_queue : response_queue;
        end
    end

    genvar count_queue;
    generate
        for (count_queue = 0; count_queue < NUM_QUEUES; count_queue = count_queue + 1) begin : count_slot
            reg [8:0] count;

            wire up = starting & (entry_queue == count_queue);
            wire down = ending_valid & (ending_queue == count_queue);

            always @(posedge clock) begin
                if (reset | (up ^ down)) begin
                    count <= reset ? 9'd0 : step9(count, up);
                end
            end

            assign drain_count[count_queue] = (drain_queue == count_queue) & (count != 9'd0);
        end
    endgenerate

    wire drain_entry = (entry_busy | allocate_valid) & (entry_queue == drain_queue);
    wire drain_done = ~(|drain_count) & ~drain_entry;

    always @(posedge clock) begin
        if (reset) begin
            sq_draining <= 1'b0;
        end else if (sq_delete_valid) begin
            sq_draining <= 1'b1;
        end else if (drain_done) begin
            sq_draining <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (sq_delete_valid) begin
            drain_queue <= sq_delete_queue;
        end
    end

    // MSI-X QUEUE
    reg [10:0] interrupt_vector [0:7];
    reg [3:0]  interrupt_write;
    reg [3:0]  interrupt_read;

    wire interrupt_push = responding & ~cqe_response_data[0] & entry_interrupt[response_index] & ~dead_response;
    wire interrupt_pop = msix_valid & msix_ready;

    assign msix_space = (interrupt_write - interrupt_read) != 4'd8;
    assign msix_valid = interrupt_write != interrupt_read;
    assign msix_vector = interrupt_vector[interrupt_read[2:0]];

    always @(posedge clock) begin
        if (interrupt_push) begin
            interrupt_vector[interrupt_write[2:0]] <= entry_vector[response_index];
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            interrupt_write <= 4'd0;
            interrupt_read <= 4'd0;
        end else begin
            if (interrupt_push) begin
                interrupt_write <= interrupt_write + 4'd1;
            end
            if (interrupt_pop) begin
                interrupt_read <= interrupt_read + 4'd1;
            end
        end
    end

    // FATAL ERRORS
    always @(posedge clock) begin
        if (reset) begin
            err_fatal <= 1'b0;
            err_code <= 4'd0;
        end else if (~err_fatal & fetch_error) begin
            err_fatal <= 1'b1;
            err_code <= 4'h1;
        end else if (~err_fatal & responding & cqe_response_data[0] & ~dead_response) begin
            err_fatal <= 1'b1;
            err_code <= 4'h2;
        end
    end

    // BUSY
    // Every tag with a context counts as work, so the core stays clocked
    // until the last command has completed.
    assign busy = (|context_valid) | ~idle | (write_pointer != response_pointer) | msix_valid
                | port_event_valid | done_event_valid | free_valid | (|candidate_valid) | ending_valid | sq_draining;

endmodule
