// Doorbell and configuration packet parser, owner of the queue configuration RAM.
module nsb_intake #(
    parameter NUM_QUEUES = 32
) (
    input             clock,
    input             reset,
    input             reset_port_n,          // rst_core_n, for db_ready

    input      [63:0] db_data,
    input             db_last,
    input             db_valid,
    output reg        db_ready,

    // SQ EVENTS
    output reg        sq_doorbell_valid,
    output reg [5:0]  sq_doorbell_queue,
    output reg [15:0] sq_doorbell_value,
    output reg        sq_create_valid,
    output reg [5:0]  sq_create_queue,
    output reg [15:0] sq_create_last,        // QSIZE, zero-based
    output reg [1:0]  sq_create_class,
    output reg        sq_delete_valid,
    output reg [5:0]  sq_delete_queue,
    input             sq_draining,           // commands of a deleted SQ still out

    // CQ EVENTS
    output reg        cq_doorbell_valid,
    output reg [5:0]  cq_doorbell_queue,
    output reg [15:0] cq_doorbell_value,
    output reg        cq_create_valid,
    output reg [5:0]  cq_create_queue,
    output reg [15:0] cq_create_last,
    output reg        cq_delete_valid,
    output reg [5:0]  cq_delete_queue,

    // SETTINGS
    output reg [3:0]  mdts,
    output reg [7:0]  weight_high,
    output reg [7:0]  weight_medium,
    output reg [7:0]  weight_low,
    output reg [39:0] namespace_map,         // five bits per namespace: attached, 4 KiB, port

    // CONFIGURATION READS
    input             fetch_read_valid,
    output            fetch_read_ready,
    input      [5:0]  fetch_read_queue,
    output reg [57:0] fetch_read_data,       // CQ index, SQ base bits 63:12
    output reg [41:0] fetch_read_flip,       // SQ base bits 63:22 that a carry into bit 22 flips
    input             post_read_valid,
    output            post_read_ready,
    input      [5:0]  post_read_queue,
    output reg [63:0] post_read_data         // IEN, vector, CQ base bits 63:12
);

    // CONFIGURATION WORD
    localparam SQ_PART_LOW = 0;             // SQ base [51:0], CQ index [57:52]
    localparam CQ_PART_LOW = 58;            // CQ base [109:58], vector [120:110], IEN [121]
    localparam WORD_USED = 122;

    localparam [15:0] QUEUE_LIMIT = NUM_QUEUES;

    // PACKET TYPES
    localparam TYPE_SQ_DOORBELL = 4'h1;
    localparam TYPE_CQ_DOORBELL = 4'h2;
    localparam TYPE_CREATE_CQ = 4'h3;
    localparam TYPE_CREATE_SQ = 4'h4;
    localparam TYPE_DELETE_SQ = 4'h5;
    localparam TYPE_DELETE_CQ = 4'h6;
    localparam TYPE_NAMESPACE = 4'h7;
    localparam TYPE_SETTINGS = 4'h8;

    // BEAT DECODE
    reg        held_valid;                  // first beat of a longer packet held
    reg        held_overlong;
    reg [59:0] held_data;
    reg [3:0]  held_type;

    wire        accept = db_valid & db_ready;
    wire [3:0]  beat_type = db_data[63:60];
    wire [15:0] beat_identifier = db_data[31:16];
    wire [15:0] beat_low = db_data[15:0];
    wire        single = accept & ~held_valid & db_last;
    wire        opening = accept & ~held_valid & ~db_last;
    wire        closing = accept & held_valid & db_last;
    wire        closing_create = closing & ~held_overlong & ((held_type == TYPE_CREATE_CQ) | (held_type == TYPE_CREATE_SQ));

    wire        identifier_in_range = (beat_identifier != 16'd0) & (beat_identifier <= QUEUE_LIMIT);
    wire        low_in_range = (beat_low != 16'd0) & (beat_low <= QUEUE_LIMIT);
    wire [5:0]  identifier_index = beat_identifier[5:0] - 6'd1;
    wire [5:0]  low_index = beat_low[5:0] - 6'd1;

    wire [15:0] held_identifier = held_data[15:0];
    wire        held_in_range = (held_identifier != 16'd0) & (held_identifier <= QUEUE_LIMIT);
    wire [5:0]  held_index = held_identifier[5:0] - 6'd1;

    always @(posedge clock) begin
        if (reset) begin
            held_valid <= 1'b0;
            held_overlong <= 1'b0;
        end else if (opening) begin
            held_valid <= 1'b1;
            held_overlong <= 1'b0;
        end else if (closing) begin
            held_valid <= 1'b0;
        end else if (accept) begin
            held_overlong <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (opening) begin
            held_data <= db_data[59:0];
            held_type <= beat_type;
        end
    end

    // READY
    // The cycle after a create packet is refused, so that its configuration
    // write never meets the read of a following create. After an SQ delete
    // or create the stream waits until the old SQ's commands have ended, so
    // the firmware learns it from the next packet taken.
    wire sq_ending;
    reg  sq_create_waiting;

    always @(posedge clock) begin
        db_ready <= reset_port_n & ~closing_create & ~sq_ending & ~sq_delete_valid & ~sq_draining & ~sq_create_waiting;
    end

    // ONE-BEAT PACKETS
    always @(posedge clock) begin
        if (reset) begin
            sq_doorbell_valid <= 1'b0;
            cq_doorbell_valid <= 1'b0;
            sq_delete_valid <= 1'b0;
            cq_delete_valid <= 1'b0;
        end else begin
            sq_doorbell_valid <= single & (beat_type == TYPE_SQ_DOORBELL) & identifier_in_range;
            cq_doorbell_valid <= single & (beat_type == TYPE_CQ_DOORBELL) & identifier_in_range;
            sq_delete_valid <= sq_ending;
            cq_delete_valid <= single & (beat_type == TYPE_DELETE_CQ) & low_in_range;
        end
    end

    always @(posedge clock) begin
        if (single) begin
            sq_doorbell_queue <= identifier_index;
            sq_doorbell_value <= beat_low;
            cq_doorbell_queue <= identifier_index;
            cq_doorbell_value <= beat_low;
            cq_delete_queue <= low_index;
        end
    end

    // SETTINGS AND NAMESPACE MAP
    wire [3:0] namespace_identifier = db_data[3:0];
    wire       namespace_in_range = (namespace_identifier != 4'd0) & (namespace_identifier <= 4'd8);
    wire [2:0] namespace_index = namespace_identifier[2:0] - 3'd1;
    wire [4:0] namespace_entry = {db_data[13], db_data[12], db_data[10:8]};

    // Registers with a reset and an enable put the reset inside the enable,
    // because synthesis otherwise folds the enable into the data path and
    // leaves the register without a clock gate.
    always @(posedge clock) begin
        if (reset | (single & (beat_type == TYPE_SETTINGS))) begin
            if (reset) begin
                mdts <= 4'd0;
                weight_high <= 8'd0;
                weight_medium <= 8'd0;
                weight_low <= 8'd0;
            end else begin
                mdts <= db_data[3:0];
                weight_low <= db_data[15:8];
                weight_medium <= db_data[23:16];
                weight_high <= db_data[31:24];
            end
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : namespace_slot
            wire mapping = single & (beat_type == TYPE_NAMESPACE) & namespace_in_range & (namespace_index == entry);

            always @(posedge clock) begin
                if (reset | mapping) begin
                    namespace_map[5*entry +: 5] <= reset ? 5'd0 : namespace_entry;
                end
            end
        end
    endgenerate

    // CREATE PACKETS
    // A create rewrites only its half of the queue's configuration word, so
    // the word is read when the first beat arrives and merged on the write.
    reg          merge_read;                // RAM read of the word this cycle
    reg          merge_landing;             // RAM output holds the word
    reg          merge_loaded;              // old word registered
    reg          write_pending;
    reg          write_is_sq;
    reg [5:0]    merge_queue;
    reg [63:0]   write_fields;
    reg [WORD_USED-1:0] old_word;

    wire merge_write = write_pending & merge_loaded;
    wire opening_create = opening & ((beat_type == TYPE_CREATE_CQ) | (beat_type == TYPE_CREATE_SQ));
    wire create_ok = closing_create & held_in_range;

    always @(posedge clock) begin
        if (reset) begin
            merge_read <= 1'b0;
            merge_landing <= 1'b0;
            merge_loaded <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            merge_read <= opening_create & low_in_range;
            merge_landing <= merge_read;
            if (merge_read) begin
                merge_loaded <= 1'b0;
            end else if (merge_landing) begin
                merge_loaded <= 1'b1;
            end else if (merge_write) begin
                merge_loaded <= 1'b0;
            end
            if (create_ok) begin
                write_pending <= 1'b1;
            end else if (merge_write) begin
                write_pending <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (opening_create) begin
            merge_queue <= low_index;
        end
    end

    always @(posedge clock) begin
        if (create_ok) begin
            write_is_sq <= held_type == TYPE_CREATE_SQ;
            if (held_type == TYPE_CREATE_SQ) begin
                write_fields <= {6'd0, held_data[53:48] - 6'd1, db_data[63:12]};
            end else begin
                write_fields <= {held_data[33], held_data[58:48], db_data[63:12]};
            end
        end
    end

    // SQ DELETE AND REPLACE
    // A create of an SQ first deletes it, since the queue may exist, and
    // takes effect only once that SQ's commands have ended.
    assign sq_ending = (single & (beat_type == TYPE_DELETE_SQ) & low_in_range) | (create_ok & (held_type == TYPE_CREATE_SQ));

    // Loaded in every cycle, since it is read only with sq_delete_valid. An
    // enable from db_valid put the input delay in front of its mux.
    always @(posedge clock) begin
        sq_delete_queue <= held_valid ? held_index : low_index;
    end

    wire sq_create_going = sq_create_waiting & ~sq_delete_valid & ~sq_draining;

    always @(posedge clock) begin
        if (reset) begin
            sq_create_waiting <= 1'b0;
        end else if (create_ok & (held_type == TYPE_CREATE_SQ)) begin
            sq_create_waiting <= 1'b1;
        end else if (sq_create_going) begin
            sq_create_waiting <= 1'b0;
        end
    end

    // Events for the arbiter and the pointer table
    always @(posedge clock) begin
        if (reset) begin
            sq_create_valid <= 1'b0;
            cq_create_valid <= 1'b0;
        end else begin
            sq_create_valid <= sq_create_going;
            cq_create_valid <= create_ok & (held_type == TYPE_CREATE_CQ);
        end
    end

    always @(posedge clock) begin
        if (create_ok) begin
            sq_create_queue <= held_index;
            sq_create_last <= held_data[31:16];
            sq_create_class <= held_data[34:33];
            cq_create_queue <= held_index;
            cq_create_last <= held_data[31:16];
        end
    end

    // CONFIGURATION RAM
    wire         intake_access = merge_read | merge_write;
    wire         fetch_granted = fetch_read_valid & ~intake_access;
    wire         post_granted = post_read_valid & ~intake_access & ~fetch_read_valid;
    wire [5:0]   ram_address = intake_access ? merge_queue : fetch_read_valid ? fetch_read_queue : post_read_queue;
    wire [255:0] ram_read_data;

    wire [WORD_USED-1:0] merged_word = write_is_sq
        ? {old_word[WORD_USED-1:CQ_PART_LOW], write_fields[57:0]}
        : {write_fields, old_word[CQ_PART_LOW-1:0]};

    assign fetch_read_ready = ~intake_access;
    assign post_read_ready = ~intake_access & ~fetch_read_valid;

    nsb_sram_64x256 u_config (
        .clock      (clock),
        .enable     (intake_access | fetch_read_valid | post_read_valid),
        .write      (merge_write),
        .address    (ram_address),
        .write_data ({{(256-WORD_USED){1'b0}}, merged_word}),
        .read_data  (ram_read_data)
    );

    // READ DATA REGISTERS
    reg fetch_landing;
    reg post_landing;

    always @(posedge clock) begin
        if (reset) begin
            fetch_landing <= 1'b0;
            post_landing <= 1'b0;
        end else begin
            fetch_landing <= fetch_granted;
            post_landing <= post_granted;
        end
    end

    // The fetch page's carry flips the upper base bits up to the lowest
    // zero. The flip mask is registered with the word, because built after
    // the register it became a ripple of 20 gates behind the page carry
    // (pass-7, pass-8).
    wire [41:0] read_flip;

    genvar flip_bit;
    generate
        for (flip_bit = 0; flip_bit < 42; flip_bit = flip_bit + 1) begin : read_flip_bit
            if (flip_bit == 0) begin : lowest
                assign read_flip[flip_bit] = 1'b1;
            end else begin : upper
                assign read_flip[flip_bit] = &ram_read_data[SQ_PART_LOW + 10 +: flip_bit];
            end
        end
    endgenerate

    always @(posedge clock) begin
        if (fetch_landing) begin
            fetch_read_data <= ram_read_data[SQ_PART_LOW +: 58];
            fetch_read_flip <= read_flip;
        end
        if (post_landing) begin
            post_read_data <= ram_read_data[CQ_PART_LOW +: 64];
        end
        if (merge_landing) begin
            old_word <= ram_read_data[WORD_USED-1:0];
        end
    end

endmodule
