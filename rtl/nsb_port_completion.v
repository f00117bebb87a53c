// Holds the finished tags of a port and hands them to the completion poster one word at a time.
module nsb_port_completion (
    input             clock,
    input             reset,

    input      [31:0] success_set,
    input      [31:0] abort_set,
    input      [31:0] error_set,         // tags completed with the status of the error bits below
    input             error_unrecovered, // UNC, taken with error_set
    input             error_out_of_range,// IDNF, taken with error_set

    input             accept_valid,      // command taken from the translator
    input      [4:0]  accept_tag,
    input             phase_push,        // data phase word queued for the walker
    input      [4:0]  phase_tag,
    input             phase_clear,       // host reset, which loses every queued word

    output reg        completion_valid,
    input             completion_ready,
    output reg [17:0] completion_data,   // [17] a data phase word was queued

    output reg [31:0] tag_busy,
    output            error_waiting,     // error_set must stay 0 while this is high
    output            pending
);

    localparam STATUS_SUCCESS = 12'h000;
    localparam STATUS_ABORT = 12'h007;            // SCT 0, SC 07h
    localparam STATUS_UNRECOVERED = 12'h281;      // SCT 2, SC 81h
    localparam STATUS_OUT_OF_RANGE = 12'h880;     // DNR, SCT 0, SC 80h
    localparam STATUS_INTERNAL = 12'h006;         // SCT 0, SC 06h

    reg [31:0] success_mask;
    reg [31:0] abort_mask;
    reg [31:0] error_mask;
    reg        unrecovered_saved;
    reg        out_of_range_saved;
    reg [31:0] phase_issued;

    // LOWEST WAITING TAG
    wire [31:0] waiting = success_mask | abort_mask | error_mask;
    wire [31:0] lowest = waiting & (~waiting + 32'd1);
    wire        load = (waiting != 32'd0) & (~completion_valid | completion_ready);

    reg [4:0] lowest_tag;
    integer bit_index;
    always @(*) begin
        lowest_tag = 5'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            if (lowest[bit_index]) begin
                lowest_tag = lowest_tag | bit_index[4:0];
            end
        end
    end

    // STATUS
    wire [11:0] error_status = unrecovered_saved ? STATUS_UNRECOVERED :
                               out_of_range_saved ? STATUS_OUT_OF_RANGE :
                               STATUS_INTERNAL;
    wire [11:0] lowest_status = ((lowest & error_mask) != 32'd0) ? error_status :
                                ((lowest & abort_mask) != 32'd0) ? STATUS_ABORT :
                                STATUS_SUCCESS;
    wire [31:0] clear = load ? lowest : 32'd0;

    always @(posedge clock) begin
        if (reset) begin
            success_mask <= 32'd0;
            abort_mask <= 32'd0;
            error_mask <= 32'd0;
        end else begin
            success_mask <= (success_mask & ~clear) | success_set;
            abort_mask <= (abort_mask & ~clear) | abort_set;
            error_mask <= (error_mask & ~clear) | error_set;
        end
    end

    always @(posedge clock) begin
        if (error_set != 32'd0) begin
            unrecovered_saved <= error_unrecovered;
            out_of_range_saved <= error_out_of_range;
        end
    end

    // OUTPUT REGISTER
    always @(posedge clock) begin
        if (reset) begin
            completion_valid <= 1'b0;
        end else if (load) begin
            completion_valid <= 1'b1;
        end else if (completion_ready) begin
            completion_valid <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (load) begin
            completion_data[16:0] <= {lowest_status, lowest_tag};
        end
    end

    always @(posedge clock) begin
        if (phase_clear) begin
            completion_data[17] <= 1'b0;
        end else if (load) begin
            completion_data[17] <= |(lowest & phase_issued);
        end
    end

    // TAG BUSY
    wire        taken = completion_valid & completion_ready;
    wire [31:0] taken_mask = taken ? (32'd1 << completion_data[4:0]) : 32'd0;
    wire [31:0] accept_mask = accept_valid ? (32'd1 << accept_tag) : 32'd0;

    always @(posedge clock) begin
        if (reset) begin
            tag_busy <= 32'd0;
        end else begin
            tag_busy <= (tag_busy & ~taken_mask) | accept_mask;
        end
    end

    // DATA PHASES QUEUED
    // A tag whose phase word went to the walker gets a data done from it,
    // so the poster must wait for that done even if the tag failed. A host
    // reset clears the walker and every word queued for it.
    wire [31:0] phase_mask = phase_push ? (32'd1 << phase_tag) : 32'd0;

    always @(posedge clock) begin
        if (reset | phase_clear) begin
            phase_issued <= 32'd0;
        end else begin
            phase_issued <= (phase_issued & ~accept_mask) | phase_mask;
        end
    end

    assign error_waiting = error_mask != 32'd0;
    assign pending = (waiting != 32'd0) | completion_valid;

endmodule
