// Builds the FISes to the disk: H2D Register FISes for the issue logic and Data FISes of the write phase.
module nsb_port_transmit (
    input         clock,
    input         reset,
    input         host_reset,          // registered in clk_sata

    // COMMAND FIS
    input         command_request,
    input  [1:0]  command_kind,
    input  [4:0]  command_tag,
    input  [47:0] command_lba,
    input  [15:0] command_count,
    input         command_write,
    input         command_fua,
    output        command_sent,

    // WRITE PHASE
    input         phase_start,
    input  [23:0] phase_dwords,
    input         phase_auto,
    input         activate,
    output reg    write_active,

    // TRANSMIT GEARBOX
    input  [1:0]  row_count,
    input  [31:0] row_word,
    output        word_take,
    output        word_end,

    // OUTPUT REGISTER
    input         output_space,
    output        next_valid,
    output [31:0] next_data,
    output        next_last,

    output        busy
);

    localparam KIND_QUEUED = 2'd0;
    localparam KIND_FLUSH = 2'd1;

    localparam STATE_IDLE = 2'd0;
    localparam STATE_COMMAND = 2'd1;
    localparam STATE_HEADER = 2'd2;
    localparam STATE_DATA = 2'd3;

    localparam FIS_DWORDS_MAX = 12'd2048;  // 8 KiB per Data FIS

    reg [1:0]  state;
    reg [2:0]  index;                      // command FIS dword
    reg [11:0] fis_left;                   // data dwords left in this FIS
    reg [23:0] write_remaining;            // data dwords left in the phase
    reg [1:0]  credit;                     // Data FISes the disk has asked for
    reg        write_local;                // phase cut by a host reset: send zeros

    wire local_now = write_local | host_reset;
    wire advance = next_valid & output_space;

    // DATA FIS START
    // A Data FIS starts with the gearbox full, or holding the rest of the
    // phase, so that the dwords of a FIS follow each other without a gap.
    wire rows_enough = (row_count == 2'd3) |
                       ((row_count != 2'd0) & (write_remaining[23:4] == 20'd0) &
                        (write_remaining[3:0] <= {row_count, 2'b00}));
    wire data_start = (state == STATE_IDLE) & write_active & (credit != 2'd0) &
                      (local_now | rows_enough);
    wire command_start = (state == STATE_IDLE) & ~data_start & command_request;

    wire fis_limited = write_remaining > {12'd0, FIS_DWORDS_MAX};
    wire data_word = (state == STATE_DATA) & advance;
    wire phase_done = data_word & (write_remaining == 24'd1);

    // SEQUENCE
    always @(posedge clock) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (data_start) begin
                        state <= STATE_HEADER;
                    end else if (command_start) begin
                        state <= STATE_COMMAND;
                    end
                end
                STATE_COMMAND: begin
                    if (advance & next_last) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_HEADER: begin
                    if (advance) begin
                        state <= STATE_DATA;
                    end
                end
                default: begin
                    if (advance & next_last) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (command_start) begin
            index <= 3'd0;
        end else if (advance) begin
            index <= index + 3'd1;
        end
    end

    always @(posedge clock) begin
        if (data_start) begin
            fis_left <= fis_limited ? FIS_DWORDS_MAX : write_remaining[11:0];
        end else if (data_word) begin
            fis_left <= fis_left - 12'd1;
        end
    end

    // WRITE PHASE
    always @(posedge clock) begin
        if (reset) begin
            write_active <= 1'b0;
        end else if (phase_start) begin
            write_active <= 1'b1;
        end else if (phase_done) begin
            write_active <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (phase_start) begin
            write_remaining <= phase_dwords;
        end else if (data_word) begin
            write_remaining <= write_remaining - 24'd1;
        end
    end

    always @(posedge clock) begin
        if (phase_start) begin
            write_local <= host_reset;
        end else if (host_reset) begin
            write_local <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            credit <= 2'd0;
        end else if (phase_start) begin
            credit <= {1'b0, phase_auto};
        end else if (activate & write_active & ~data_start) begin
            credit <= (credit == 2'd3) ? credit : credit + 2'd1;
        end else if (data_start & ~(activate & write_active)) begin
            credit <= credit - 2'd1;
        end
    end

    // COMMAND FIS DWORDS
    reg [7:0]  command_code;
    reg [15:0] features;
    reg [47:0] lba;
    reg [15:0] count;
    reg [7:0]  device;

    always @(*) begin
        device = 8'h40;
        if (command_kind == KIND_QUEUED) begin
            command_code = command_write ? 8'h61 : 8'h60;
            features = command_count;
            lba = command_lba;
            count = {8'd0, command_tag, 3'd0};
            device = {command_fua, 7'h40};
        end else if (command_kind == KIND_FLUSH) begin
            command_code = 8'hEA;
            features = 16'd0;
            lba = 48'd0;
            count = 16'd0;
        end else begin
            command_code = 8'h2F;
            features = 16'd0;
            lba = 48'h10;
            count = 16'd1;
        end
    end

    reg [31:0] command_word;

    always @(*) begin
        case (index)
            3'd0: command_word = {features[7:0], command_code, 8'h80, 8'h27};
            3'd1: command_word = {device, lba[23:0]};
            3'd2: command_word = {features[15:8], lba[47:24]};
            3'd3: command_word = {16'd0, count};
            default: command_word = 32'd0;
        endcase
    end

    // NEXT OUTPUT WORD
    assign next_valid = (state == STATE_COMMAND) | (state == STATE_HEADER) |
                        ((state == STATE_DATA) & (local_now | (row_count != 2'd0)));
    assign next_data = (state == STATE_COMMAND) ? command_word :
                       (state == STATE_HEADER) ? 32'h0000_0046 :
                       local_now ? 32'd0 :
                       row_word;
    assign next_last = (state == STATE_COMMAND) ? (index == 3'd4) :
                       (state == STATE_DATA) & (fis_left == 12'd1);

    assign command_sent = (state == STATE_COMMAND) & advance & next_last;
    assign word_take = data_word & ~local_now;
    assign word_end = phase_done;
    assign busy = (state != STATE_IDLE) | (write_active & (credit != 2'd0));

endmodule
