// Small first-in first-out buffer held in flops.
module nsb_host_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 2,
    parameter INDEX_WIDTH = 1,          // holds DEPTH - 1
    parameter COUNT_WIDTH = 2           // holds DEPTH
) (
    input                    clock,
    input                    reset,
    input                    clear,
    input                    push,
    input  [WIDTH-1:0]       push_data,
    input                    pop,
    output [WIDTH-1:0]       head,
    output                   empty,
    output                   full,
    output [COUNT_WIDTH-1:0] count
);

    localparam integer LAST = DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST[INDEX_WIDTH-1:0];
    localparam [COUNT_WIDTH-1:0] FULL_COUNT = DEPTH[COUNT_WIDTH-1:0];

    reg [WIDTH-1:0]       entries [0:DEPTH-1];
    reg [INDEX_WIDTH-1:0] write_index;
    reg [INDEX_WIDTH-1:0] read_index;
    reg [COUNT_WIDTH-1:0] fill;

    wire do_push = push & (fill != FULL_COUNT);
    wire do_pop = pop & (fill != {COUNT_WIDTH{1'b0}});

    assign head = entries[read_index];
    assign empty = fill == {COUNT_WIDTH{1'b0}};
    assign full = fill == FULL_COUNT;
    assign count = fill;

    // POINTERS
    always @(posedge clock) begin
        if (reset | clear) begin
            write_index <= {INDEX_WIDTH{1'b0}};
            read_index <= {INDEX_WIDTH{1'b0}};
            fill <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (do_push) begin
                if (write_index == LAST_INDEX) begin
                    write_index <= {INDEX_WIDTH{1'b0}};
                end else begin
                    write_index <= write_index + 1'b1;
                end
            end
            if (do_pop) begin
                if (read_index == LAST_INDEX) begin
                    read_index <= {INDEX_WIDTH{1'b0}};
                end else begin
                    read_index <= read_index + 1'b1;
                end
            end
            if (do_push & ~do_pop) begin
                fill <= fill + 1'b1;
            end else if (do_pop & ~do_push) begin
                fill <= fill - 1'b1;
            end
        end
    end

    // STORAGE
    always @(posedge clock) begin
        if (do_push) begin
            entries[write_index] <= push_data;
        end
    end

endmodule
