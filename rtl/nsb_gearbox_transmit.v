// Unpacks 128-bit transmit rows from staging into dwords in transfer order.
module nsb_gearbox_transmit (
    input          clock,
    input          reset,
    input          clear,              // host reset: drop every row inside

    input          row_valid,
    output         row_ready,
    input  [127:0] row_data,

    input          word_take,
    input          word_end,           // last dword of the phase: drop the rest of its row
    output [31:0]  word_data,
    output [1:0]   row_count
);

    reg  [1:0]   select;
    wire [127:0] head;

    wire pop = word_take & ((select == 2'd3) | word_end);

    nsb_port_queue #(
        .WIDTH(128),
        .DEPTH(3),
        .COUNT_BITS(2)
    ) u_rows (
        .clock(clock),
        .reset(reset),
        .clear(clear),
        .push(row_valid & row_ready),
        .push_data(row_data),
        .pop(pop),
        .head(head),
        .filled(),
        .space(row_ready),
        .count(row_count)
    );

    // DWORD SELECT
    always @(posedge clock) begin
        if (reset | clear) begin
            select <= 2'd0;
        end else if (pop) begin
            select <= 2'd0;
        end else if (word_take) begin
            select <= select + 2'd1;
        end
    end

    assign word_data = (select == 2'd0) ? head[31:0] :
                       (select == 2'd1) ? head[63:32] :
                       (select == 2'd2) ? head[95:64] :
                       head[127:96];

endmodule
