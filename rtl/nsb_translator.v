// SQE checks, LBA scaling, tag allocation and NCQ command issue to the ports.
module nsb_translator #(
    parameter NUM_QUEUES = 32
) (
    input                        clock,
    input                        reset,
    input                        host_reset,          // host_reset seen in clk_core
    input                        sata_reset,          // sata_reset seen in clk_core

    // FETCHED ENTRIES
    input                        fetch_return_valid,
    output                       fetch_return_ready,
    input      [219:0]           fetch_return_data,   // SQE fields as packed by the AXI master
    input                        record_valid,
    input      [5:0]             record_queue,
    input      [15:0]            record_slot,
    input      [15:0]            record_next,
    input      [5:0]             record_completion_queue,
    input                        record_stale,
    output                       record_pop,
    input                        taken_ended,         // the entry's SQ has ended since its pop

    // REWIND
    output                       rewind_valid,
    input                        rewind_ready,
    output reg [5:0]             rewind_queue,
    output reg [15:0]            rewind_slot,
    output reg [2:0]             rewind_port,
    output reg [7:0]             port_available,

    // SETTINGS
    input      [39:0]            namespace_map,
    input      [3:0]             mdts,
    input                        sq_create_valid,
    input      [5:0]             sq_create_queue,

    // PORT LEVELS
    input      [7:0]             port_ready,          // clk_sata registers
    input      [255:0]           port_tag_busy,       // clk_sata registers

    // TAG CONTEXT TO THE WALKER
    output                       context_valid,
    input                        context_ready,
    output     [157:0]           context_data,
    input                        context_pending,

    // COMMANDS TO THE PORTS
    output     [7:0]             command_valid,
    input      [7:0]             command_ready,
    output     [575:0]           command_data,

    // COMPLETION POSTER
    output reg                   allocate_valid,
    output reg [7:0]             allocate_tag,
    output reg                   allocate_flush,      // no data phase
    output reg [2:0]             allocate_refusal,    // outcome of a failed check, else 0
    output reg                   cancel_valid,
    output reg [7:0]             cancel_tag,
    output                       entry_busy,
    output     [5:0]             entry_queue,
    output reg                   fetch_error,
    input                        free_valid,
    input      [7:0]             free_tag,
    output reg [16*NUM_QUEUES-1:0] sq_head,
    output     [255:0]           unsent,              // tags a core reset drops here
    input      [255:0]           reserved,            // tags still out at a port or the walker

    // TAG CONTEXT READS
    input                        context_read_valid,
    output                       context_read_ready,
    input      [7:0]             context_read_tag,
    output reg [30:0]            context_read_data,   // refusal, CQ, CID, SQ

    output                       busy
);

    // REFUSAL OUTCOMES
    // Codes of the poster's per-tag outcome for a command that failed a check
    localparam REFUSAL_NONE = 3'd0;
    localparam REFUSAL_LBA_RANGE = 3'd2;
    localparam REFUSAL_INVALID_OPCODE = 3'd5;
    localparam REFUSAL_INVALID_FIELD = 3'd6;
    localparam REFUSAL_INVALID_NAMESPACE = 3'd7;

    localparam KIND_READ = 2'd0;
    localparam KIND_WRITE = 2'd1;
    localparam KIND_FLUSH = 2'd2;

    // PORT LEVELS IN CLK_CORE
    reg [7:0]   ready_seen;
    reg [255:0] busy_seen;
    reg [255:0] allocated;
    reg [7:0]   port_has_tag;               // a free tag, signature or not

    always @(posedge clock) begin
        ready_seen <= port_ready;
        busy_seen <= port_tag_busy;
    end

    wire [255:0] tag_free = ~(allocated | busy_seen | reserved);

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : port_slot
            always @(posedge clock) begin
                if (reset) begin
                    port_available[port] <= 1'b0;
                    port_has_tag[port] <= 1'b0;
                end else begin
                    port_available[port] <= ready_seen[port] & (|tag_free[32*port +: 32]);
                    port_has_tag[port] <= |tag_free[32*port +: 32];
                end
            end
        end
    endgenerate

    // ENTRY STAGE
    localparam ENTRY_IDLE = 3'd0;
    localparam ENTRY_SCALE = 3'd1;
    localparam ENTRY_LIMITS = 3'd2;
    localparam ENTRY_DECIDE = 3'd3;
    localparam ENTRY_REWIND = 3'd4;

    reg [2:0]  entry_state;
    reg [7:0]  opcode;
    reg [1:0]  psdt;
    reg [15:0] identifier;
    reg [3:0]  namespace_low;                // NSID bits 3:0
    reg        namespace_high;               // NSID above 15
    reg [63:4] prp1;
    reg        prp1_misaligned;
    reg [63:3] prp2;
    reg [47:0] start_lba;
    reg        start_lba_high;               // SLBA above 2^48 - 1
    reg [15:0] block_count;                 // NLB, zero-based
    reg        force_unit_access;
    reg [5:0]  queue;
    reg [15:0] slot;
    reg [15:0] slot_next;
    reg [5:0]  completion_queue;

    wire taking = (entry_state == ENTRY_IDLE) & record_valid & fetch_return_valid;
    wire usable = ~record_stale & ~fetch_return_data[219];

    assign fetch_return_ready = (entry_state == ENTRY_IDLE) & record_valid;
    assign record_pop = taking;
    assign entry_busy = entry_state != ENTRY_IDLE;
    assign entry_queue = queue;

    always @(posedge clock) begin
        if (taking) begin
            opcode <= fetch_return_data[7:0];
            psdt <= fetch_return_data[9:8];
            identifier <= fetch_return_data[25:10];
            namespace_low <= fetch_return_data[29:26];
            namespace_high <= fetch_return_data[30];
            prp1_misaligned <= fetch_return_data[31];
            prp1 <= fetch_return_data[91:32];
            prp2 <= fetch_return_data[152:92];
            start_lba <= fetch_return_data[200:153];
            start_lba_high <= fetch_return_data[201];
            block_count <= fetch_return_data[217:202];
            force_unit_access <= fetch_return_data[218];
            queue <= record_queue;
            slot <= record_slot;
            slot_next <= record_next;
            completion_queue <= record_completion_queue;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            fetch_error <= 1'b0;
        end else begin
            fetch_error <= taking & ~record_stale & fetch_return_data[219];
        end
    end

    // Scale: namespace lookup and 4 KiB blocks onto 512-byte sectors
    wire       namespace_number = ~namespace_high & (namespace_low != 4'd0) & (namespace_low <= 4'd8);
    wire [2:0] namespace_index = namespace_low[2:0] - 3'd1;
    wire [4:0] namespace_entry = namespace_map[5*namespace_index +: 5];

    reg        opcode_ok;
    reg        psdt_ok;
    reg        namespace_ok;
    reg [2:0]  target_port;
    reg [1:0]  kind;
    reg [19:0] sectors;
    reg [47:0] disk_lba;
    reg        range_ok;
    reg        prp1_aligned;

    wire [16:0] blocks = {1'b0, block_count} + 17'd1;

    // LBA range without a wide adder. The last block, start_lba + NLB, must
    // stay below 2^48 sectors, that is below 2^48 blocks on a 512-byte
    // namespace or 2^45 on a 4 KiB one. Only the low 16 bits are added, and
    // their carry can reach the limit only through a run of ones above them.
    wire [16:0] low_sum = {1'b0, start_lba[15:0]} + {1'b0, block_count};
    wire        low_carry = low_sum[16];
    wire        range_ok_small = ~start_lba_high & ~(low_carry & (&start_lba[47:16]));
    wire        range_ok_large = ~start_lba_high & (start_lba[47:45] == 3'd0) & ~(low_carry & (&start_lba[44:16]));

    always @(posedge clock) begin
        if (entry_state == ENTRY_SCALE) begin
            opcode_ok <= (opcode == 8'h00) | (opcode == 8'h01) | (opcode == 8'h02);
            psdt_ok <= psdt == 2'd0;
            namespace_ok <= namespace_number & namespace_entry[4];
            target_port <= namespace_entry[2:0];
            kind <= (opcode == 8'h02) ? KIND_READ : (opcode == 8'h01) ? KIND_WRITE : KIND_FLUSH;
            sectors <= namespace_entry[3] ? {blocks, 3'd0} : {3'd0, blocks};
            disk_lba <= namespace_entry[3] ? {start_lba[44:0], 3'd0} : start_lba[47:0];
            range_ok <= namespace_entry[3] ? range_ok_large : range_ok_small;
            prp1_aligned <= ~prp1_misaligned;
        end
    end

    // Limits: MDTS, NCQ count, tag choice
    reg        size_ok;
    reg        list_needed;
    reg [31:0] port_free;
    reg        port_ready_seen;

    wire [20:0] mdts_sectors = 21'd8 << mdts;
    wire [25:0] transfer_bytes = {sectors[16:0], 9'd0};

    always @(posedge clock) begin
        if (entry_state == ENTRY_LIMITS) begin
            size_ok <= ((mdts == 4'd0) | ({1'b0, sectors} <= mdts_sectors)) & (sectors <= 20'd65536);
            list_needed <= ({14'd0, prp1[11:4], 4'd0} + transfer_bytes) > 26'd8192;
            port_ready_seen <= ready_seen[target_port];
        end
    end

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

    // A command that fails a check takes a tag of the ports in turn, so that
    // many of them waiting for a full CQ do not use up one port's tags. It
    // needs no signature. LIMITS loads the free tags of one port, first the
    // target port's. A command that fails a check goes through LIMITS once
    // more for the tags of the next port in turn. The port to load is kept
    // in a register of its own, since it selects among many wide words.
    reg [2:0]  refuse_turn;
    reg [2:0]  refuse_port;
    reg [2:0]  free_port;                    // port whose tags LIMITS loads
    reg        free_refusing;                // port_free holds the port in turn
    reg        refusal_known;

    wire        moves_data = kind != KIND_FLUSH;
    wire [15:0] refuse_doubled = {port_has_tag, port_has_tag} >> refuse_turn;

    always @(posedge clock) begin
        refuse_port <= refuse_turn + lowest8(refuse_doubled[7:0]);
    end

    always @(posedge clock) begin
        if (entry_state == ENTRY_LIMITS) begin
            free_refusing <= refusal_known;
            port_free <= tag_free[32*free_port +: 32];
        end
    end

    // Decide
    wire [4:0]  free_tag_number = lowest32(port_free);
    wire        free_available = |port_free;
    wire        tag_available = port_ready_seen & free_available;

    reg [2:0] refusal;
    always @(*) begin
        if (~opcode_ok) begin
            refusal = REFUSAL_INVALID_OPCODE;
        end else if (~psdt_ok) begin
            refusal = REFUSAL_INVALID_FIELD;
        end else if (~namespace_ok) begin
            refusal = REFUSAL_INVALID_NAMESPACE;
        end else if (moves_data & ~size_ok) begin
            refusal = REFUSAL_INVALID_FIELD;
        end else if (moves_data & ~prp1_aligned) begin
            refusal = REFUSAL_INVALID_FIELD;
        end else if (moves_data & ~range_ok) begin
            refusal = REFUSAL_LBA_RANGE;
        end else begin
            refusal = REFUSAL_NONE;
        end
    end

    // A refused command finds no tag only while all 256 are in use, and it
    // then looks again rather than going back to its SQ, because its SQ's
    // wake-up waits for a port signature that it does not need.
    // An entry of an ended SQ that finds no tag is discarded at once. It
    // would get no CQE, and the tags can all wait for a CQ head doorbell
    // that the stream holds back until the SQ's delete has drained.
    wire deciding = entry_state == ENTRY_DECIDE;
    wire refusing = deciding & (refusal != REFUSAL_NONE);
    wire send_idle;
    wire looking_again = refusing & ~free_refusing;
    wire found = refusing ? (free_refusing & free_available) : tag_available;
    wire issuing = deciding & send_idle & found;
    wire tagless = deciding & ~found & ~looking_again;
    wire discarding = tagless & taken_ended;
    wire dropping = tagless & ~refusing & ~taken_ended;
    wire retrying = (tagless & refusing & ~taken_ended) | looking_again;
    wire consumed = issuing;

    always @(posedge clock) begin
        if (entry_state == ENTRY_SCALE) begin
            free_port <= namespace_entry[2:0];
        end else if (retrying) begin
            free_port <= refuse_port;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            refuse_turn <= 3'd0;
        end else if (issuing & refusing) begin
            refuse_turn <= free_port + 3'd1;
        end
    end

    always @(posedge clock) begin
        if (taking) begin
            refusal_known <= 1'b0;
        end else if (looking_again) begin
            refusal_known <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            entry_state <= ENTRY_IDLE;
        end else begin
            case (entry_state)
                ENTRY_IDLE: begin
                    if (taking & usable) begin
                        entry_state <= ENTRY_SCALE;
                    end
                end
                ENTRY_SCALE: begin
                    entry_state <= ENTRY_LIMITS;
                end
                ENTRY_LIMITS: begin
                    entry_state <= ENTRY_DECIDE;
                end
                ENTRY_DECIDE: begin
                    if (retrying) begin
                        entry_state <= ENTRY_LIMITS;
                    end else if (dropping) begin
                        entry_state <= ENTRY_REWIND;
                    end else if (issuing | discarding) begin
                        entry_state <= ENTRY_IDLE;
                    end
                end
                ENTRY_REWIND: begin
                    if (rewind_ready) begin
                        entry_state <= ENTRY_IDLE;
                    end
                end
                default: begin
                    entry_state <= ENTRY_IDLE;
                end
            endcase
        end
    end

    // A command for a port without a free tag or signature goes back to its SQ
    assign rewind_valid = entry_state == ENTRY_REWIND;

    always @(posedge clock) begin
        if (dropping) begin
            rewind_queue <= queue;
            rewind_slot <= slot;
            rewind_port <= target_port;
        end
    end

    // REPORTED SQ HEADS
    genvar head_queue;
    generate
        for (head_queue = 0; head_queue < NUM_QUEUES; head_queue = head_queue + 1) begin : head_slot
            // The reset sits inside the enable, because synthesis otherwise
            // folds the enable into the data path and leaves no clock gate.
            wire head_clear = reset | (sq_create_valid & (sq_create_queue == head_queue));
            wire head_load = head_clear | (consumed & (queue == head_queue));

            always @(posedge clock) begin
                if (head_load) begin
                    sq_head[16*head_queue +: 16] <= head_clear ? 16'd0 : slot_next;
                end
            end
        end
    endgenerate

    // TAG ALLOCATION
    wire [7:0] new_tag = {free_port, free_tag_number};

    // A port's 32 allocation flags share one enable and an AND-OR next
    // state, so that they share clock gates.
    wire [7:0] allocated_load;

    generate
        for (port = 0; port < 8; port = port + 1) begin : allocated_port_slot
            assign allocated_load[port] = reset | (issuing & (new_tag[7:5] == port)) | (free_valid & (free_tag[7:5] == port));
        end
    endgenerate

    genvar tag;
    generate
        for (tag = 0; tag < 256; tag = tag + 1) begin : tag_slot
            wire allocating = issuing & (new_tag == tag);
            wire freeing = free_valid & (free_tag == tag);

            always @(posedge clock) begin
                if (allocated_load[tag / 32]) begin
                    allocated[tag] <= ~reset & (allocating | (allocated[tag] & ~freeing));
                end
            end
        end
    endgenerate

    always @(posedge clock) begin
        if (reset) begin
            allocate_valid <= 1'b0;
        end else begin
            allocate_valid <= issuing;
        end
    end

    always @(posedge clock) begin
        if (issuing) begin
            allocate_tag <= new_tag;
            allocate_flush <= ~moves_data | refusing;
            allocate_refusal <= refusal;
        end
    end

    // SEND STAGE
    localparam SEND_IDLE = 3'd0;
    localparam SEND_RECORD = 3'd1;
    localparam SEND_CONTEXT = 3'd2;
    localparam SEND_TAKEN = 3'd3;
    localparam SEND_COMMAND = 3'd4;

    reg [2:0]   send_state;
    reg [7:0]   send_tag;
    reg         send_moves_data;
    reg         send_refused;                // record only, no port command
    reg         send_spoiled;
    reg [54:0]  send_record;
    reg [157:0] send_context;
    reg [71:0]  send_command;

    assign send_idle = send_state == SEND_IDLE;

    // A reset of the far domain before the command leaves would strand it,
    // so the command is dropped and its tag completes as aborted.
    wire reset_hit = sata_reset | (send_moves_data & host_reset);
    wire spoiled = send_spoiled | reset_hit;
    wire send_busy = ~send_idle;
    wire cancelling = send_busy & (send_state != SEND_RECORD) & spoiled;
    wire [2:0] send_port = send_tag[7:5];
    wire command_load;

    always @(posedge clock) begin
        if (reset) begin
            send_state <= SEND_IDLE;
        end else if (cancelling) begin
            send_state <= SEND_IDLE;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    if (issuing) begin
                        send_state <= SEND_RECORD;
                    end
                end
                SEND_RECORD: begin
                    send_state <= send_refused ? SEND_IDLE : send_moves_data ? SEND_CONTEXT : SEND_COMMAND;
                end
                SEND_CONTEXT: begin
                    if (context_ready) begin
                        send_state <= SEND_TAKEN;
                    end
                end
                SEND_TAKEN: begin
                    if (~context_pending) begin
                        send_state <= SEND_COMMAND;
                    end
                end
                SEND_COMMAND: begin
                    if (command_load) begin
                        send_state <= SEND_IDLE;
                    end
                end
                default: begin
                    send_state <= SEND_IDLE;
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (issuing) begin
            send_spoiled <= sata_reset | (moves_data & host_reset);
        end else if (send_busy) begin
            send_spoiled <= spoiled;
        end
    end

    always @(posedge clock) begin
        if (issuing) begin
            send_tag <= new_tag;
            send_moves_data <= moves_data & ~refusing;
            send_refused <= refusing;
            send_record <= {refusal, block_count, opcode, completion_queue, identifier, queue};
            send_context <= {transfer_bytes, list_needed, prp2[63:3], prp1[63:4], 2'd0, new_tag};
            send_command <= {force_unit_access & moves_data, kind, moves_data ? sectors[15:0] : 16'd0, moves_data ? disk_lba[47:0] : 48'd0, free_tag_number};
        end
    end

    assign context_valid = (send_state == SEND_CONTEXT) & ~spoiled & ~reset;
    assign context_data = send_context;

    // PORT COMMAND REGISTERS
    // The send stage leaves each command in its port's own register, so a
    // port whose queue is full holds back only the commands for that port.
    // A reset of the far domain empties the registers it strands, and those
    // tags complete as aborted.
    reg [7:0] held_valid;
    reg [7:0] held_moves_data;
    reg [7:0] cancel_waiting;               // held tags cut by a host reset

    wire [7:0] held_cut = {8{sata_reset}} | (held_moves_data & {8{host_reset}});

    assign command_load = (send_state == SEND_COMMAND) & ~spoiled & ~held_valid[send_port] & ~cancel_waiting[send_port];
    assign command_valid = held_valid & ~held_cut & {8{~reset}};

    generate
        for (port = 0; port < 8; port = port + 1) begin : command_slot
            reg [71:0] held_command;

            wire loading = command_load & (send_port == port);

            assign command_data[72*port +: 72] = held_command;

            always @(posedge clock) begin
                if (reset | held_cut[port]) begin
                    held_valid[port] <= 1'b0;
                end else if (loading) begin
                    held_valid[port] <= 1'b1;
                end else if (command_ready[port]) begin
                    held_valid[port] <= 1'b0;
                end
            end

            always @(posedge clock) begin
                if (loading) begin
                    held_command <= send_command;
                    held_moves_data[port] <= send_moves_data;
                end
            end
        end
    endgenerate

    // TAGS NOT YET LAUNCHED
    wire [255:0] send_unsent = send_busy ? (256'd1 << send_tag) : 256'd0;
    wire [255:0] held_unsent;

    generate
        for (port = 0; port < 8; port = port + 1) begin : unsent_slot
            assign held_unsent[32*port +: 32] = (held_valid[port] | cancel_waiting[port]) ? (32'd1 << command_data[72*port +: 5]) : 32'd0;
        end
    endgenerate

    assign unsent = send_unsent | held_unsent;

    // HELD COMMAND CANCELS
    // The poster keeps waiting for the port of a read or write that a host
    // reset took from its register, so each such tag is cancelled here, one a
    // cycle behind any cancel of the send stage. A sata reset needs none,
    // because the poster then stops waiting on every port. The register takes
    // no new command until its cancel is out, which keeps the tag number.
    wire [7:0] held_stranded = held_valid & held_moves_data & {8{host_reset & ~sata_reset}};
    wire [2:0] waiting_port = lowest8(cancel_waiting);
    wire       held_cancelling = (|cancel_waiting) & ~cancelling;
    wire [7:0] waiting_done = {7'd0, held_cancelling} << waiting_port;

    always @(posedge clock) begin
        if (reset) begin
            cancel_waiting <= 8'd0;
        end else begin
            cancel_waiting <= (cancel_waiting & ~waiting_done) | held_stranded;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            cancel_valid <= 1'b0;
        end else begin
            cancel_valid <= cancelling | held_cancelling;
        end
    end

    always @(posedge clock) begin
        if (cancelling) begin
            cancel_tag <= send_tag;
        end else if (held_cancelling) begin
            cancel_tag <= {waiting_port, command_data[72*waiting_port +: 5]};
        end
    end

    // TAG CONTEXT 0
    // The record is written as the send stage starts, ahead of any reads
    // for the tag, and takes the RAM over a read of the completion poster.
    wire         record_write = send_state == SEND_RECORD;
    wire [127:0] record_read_data;
    reg          record_landing;

    assign context_read_ready = ~record_write;

    nsb_sram_256x128 u_tag_context_0 (
        .clock      (clock),
        .enable     (record_write | context_read_valid),
        .write      (record_write),
        .address    (record_write ? send_tag : context_read_tag),
        .write_data ({73'd0, send_record}),
        .read_data  (record_read_data)
    );

    always @(posedge clock) begin
        if (reset) begin
            record_landing <= 1'b0;
        end else begin
            record_landing <= context_read_valid & ~record_write;
        end
    end

    always @(posedge clock) begin
        if (record_landing) begin
            context_read_data <= {record_read_data[54:52], record_read_data[27:0]};
        end
    end

    // BUSY
    // Tags out at the disks are not work here. Their completions come back
    // through crossings, and a word pending in a crossing keeps the core clocked.
    assign busy = (entry_state != ENTRY_IDLE) | ~send_idle | (|held_valid) | (|cancel_waiting)
                | allocate_valid | cancel_valid | fetch_error | record_landing;

endmodule
