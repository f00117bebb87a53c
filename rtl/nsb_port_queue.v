// Small first-in first-out queue whose head is always in the first slot register.
module nsb_port_queue #(
    parameter WIDTH = 32,
    parameter DEPTH = 4,
    parameter COUNT_BITS = 3
) (
    input                   clock,
    input                   reset,
    input                   clear,
    input                   push,
    input  [WIDTH-1:0]      push_data,
    input                   pop,
    output [WIDTH-1:0]      head,
    output reg              filled,      // at least one entry
    output reg              space,       // room for one more push
    output reg [COUNT_BITS-1:0] count
);

    reg [WIDTH*DEPTH-1:0] slots;

    wire [WIDTH*(DEPTH+1)-1:0] shifted = {{WIDTH{1'b0}}, slots};
    wire [COUNT_BITS-1:0] position = count - {{(COUNT_BITS-1){1'b0}}, pop};
    wire [COUNT_BITS-1:0] count_next = position + {{(COUNT_BITS-1){1'b0}}, push};
    wire [31:0]           position_wide = {{(32-COUNT_BITS){1'b0}}, position};

    assign head = slots[WIDTH-1:0];

    // SLOTS
    integer index;
    always @(posedge clock) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            if (push && position_wide == index) begin
                slots[index*WIDTH +: WIDTH] <= push_data;
            end else if (pop) begin
                slots[index*WIDTH +: WIDTH] <= shifted[(index+1)*WIDTH +: WIDTH];
            end
        end
    end

    // OCCUPANCY
    always @(posedge clock) begin
        if (reset | clear) begin
            count <= {COUNT_BITS{1'b0}};
            filled <= 1'b0;
            space <= 1'b1;
        end else begin
            count <= count_next;
            filled <= count_next != 0;
            space <= count_next < DEPTH;
        end
    end

endmodule
