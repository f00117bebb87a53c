// Toggle handshake that carries one word between two synchronous clock domains.
module nsb_handoff #(
    parameter WIDTH = 8
) (
    input              source_clock,
    input              source_reset,        // registered reset of the source domain
    input              source_valid,
    output             source_ready,
    input  [WIDTH-1:0] source_data,
    output             source_pending,      // launched and not yet taken

    input              destination_clock,
    input              destination_reset,   // registered reset of the destination domain
    output             destination_valid,
    input              destination_ready,
    output [WIDTH-1:0] destination_data
);

    // SOURCE SIDE
    reg             launch_toggle;
    reg [WIDTH-1:0] launch_data;
    reg             launch_reset;
    reg             seen_destination_reset;
    reg             seen_acknowledge;
    reg             capture_acknowledge;

    wire source_idle = launch_toggle == seen_acknowledge;
    wire source_cleared = source_reset | seen_destination_reset;

    assign source_ready = source_idle & ~source_cleared;
    assign source_pending = ~source_idle;

    always @(posedge source_clock) begin
        launch_reset <= source_reset;
        seen_destination_reset <= destination_reset;
    end

    always @(posedge source_clock) begin
        if (source_cleared) begin
            seen_acknowledge <= 1'b0;
        end else begin
            seen_acknowledge <= capture_acknowledge;
        end
    end

    always @(posedge source_clock) begin
        if (source_cleared) begin
            launch_toggle <= 1'b0;
        end else if (source_valid & source_ready) begin
            launch_toggle <= ~launch_toggle;
        end
    end

    always @(posedge source_clock) begin
        if (source_valid & source_ready) begin
            launch_data <= source_data;
        end
    end

    // DESTINATION SIDE
    reg             capture_toggle;
    reg [WIDTH-1:0] capture_data;
    reg             capture_source_reset;

    // The source reset flag is captured on the same edge as the toggle it clears,
    // so a toggle that falls back to 0 in a source reset is never taken as a word.
    wire destination_cleared = destination_reset | capture_source_reset;

    assign destination_valid = (capture_toggle != capture_acknowledge) & ~destination_cleared;
    assign destination_data = capture_data;

    always @(posedge destination_clock) begin
        capture_toggle <= launch_toggle;
        capture_data <= launch_data;
        capture_source_reset <= launch_reset;
    end

    always @(posedge destination_clock) begin
        if (destination_cleared) begin
            capture_acknowledge <= 1'b0;
        end else if (destination_valid & destination_ready) begin
            capture_acknowledge <= ~capture_acknowledge;
        end
    end

endmodule
