// Packs received read dwords into 128-bit rows in transfer order for the staging ring.
module nsb_gearbox_receive (
    input          clock,
    input          reset,
    input          clear,              // host reset: drop every row inside

    input          word_valid,
    input  [31:0]  word_data,

    output         row_valid,
    input          row_ready,
    output [127:0] row_data,

    output [3:0]   stored              // dwords held, assembly and queue
);

    // ASSEMBLY
    reg [1:0]  fill;
    reg [95:0] assembly;

    wire complete = word_valid & (fill == 2'd3);

    always @(posedge clock) begin
        if (reset | clear) begin
            fill <= 2'd0;
        end else if (word_valid) begin
            fill <= fill + 2'd1;
        end
    end

    always @(posedge clock) begin
        if (word_valid) begin
            case (fill)
                2'd0: assembly[31:0] <= word_data;
                2'd1: assembly[63:32] <= word_data;
                default: assembly[95:64] <= word_data;
            endcase
        end
    end

    // ROW QUEUE
    // The first slot is the output register to the receive row handoff.
    wire [1:0] row_count;

    nsb_port_queue #(
        .WIDTH(128),
        .DEPTH(2),
        .COUNT_BITS(2)
    ) u_rows (
        .clock(clock),
        .reset(reset),
        .clear(clear),
        .push(complete),
        .push_data({word_data, assembly}),
        .pop(row_valid & row_ready),
        .head(row_data),
        .filled(row_valid),
        .space(),
        .count(row_count)
    );

    assign stored = {row_count, fill};

endmodule
