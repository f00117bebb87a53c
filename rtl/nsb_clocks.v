// Divided clocks, idle gates and reset samplers of the three functional domains.
module nsb_clocks #(
    parameter CORE_STATUS_WIDTH = 1,
    parameter HOST_STATUS_WIDTH = 1,
    parameter SATA_STATUS_WIDTH = 1
) (
    input                          clock,              // clk_core
    input                          div_sync,
    input                          scan_mode,
    input                          rst_core_n,
    input                          rst_host_n,
    input                          rst_sata_n,
    input                          core_wake,          // db_valid
    input  [CORE_STATUS_WIDTH-1:0] core_status,        // busy levels for clk_core
    input  [HOST_STATUS_WIDTH-1:0] host_status,        // busy and wake levels for clk_host
    input  [SATA_STATUS_WIDTH-1:0] sata_status,        // busy and wake levels for clk_sata

    output                         clk_core_main,
    output                         clk_core_always,
    output                         clk_host,
    output                         clk_sata,
    output                         clk_sata_always,

    output reg                     core_reset,
    output reg                     host_reset,         // on clk_host_always
    output reg                     sata_reset,         // on clk_sata_always
    output reg                     host_reset_core,    // host_reset seen in clk_core
    output reg                     sata_reset_core     // sata_reset seen in clk_core
);

    wire clk_host_always;

    // PHASE COUNTER
    // Neither the counter nor the enables below take a reset. Only div_sync
    // moves the phase, so a core reset alone keeps the divided edges in place.
    reg       sync_sampled;
    reg [1:0] phase;

    wire [1:0] phase_next = sync_sampled ? 2'd1 : phase + 2'd1;

    always @(posedge clock) begin
        sync_sampled <= div_sync;
        phase <= phase_next;
    end

    // PHASE HITS
    // phase_next is the edge number modulo four after this edge. A gate
    // enable set here lets the following edge through, so clk_host passes
    // the even edges and clk_sata the multiples of four.
    wire host_hit_next = phase_next[0];
    wire sata_hit_next = phase_next == 2'd3;

    // STATUS SAMPLES
    reg [CORE_STATUS_WIDTH-1:0] core_status_core;
    reg [HOST_STATUS_WIDTH-1:0] host_status_core;
    reg [SATA_STATUS_WIDTH-1:0] sata_status_core;

    always @(posedge clock) begin
        core_status_core <= core_status;
        host_status_core <= host_status;
        sata_status_core <= sata_status;
        host_reset_core <= host_reset;
        sata_reset_core <= sata_reset;
    end

    // RESET HOLD
    // The main gates stay open for eight core cycles after the last reset
    // flag falls, so both sides of every crossing clock the released flag.
    reg [2:0] reset_hold;

    wire any_reset = core_reset | host_reset_core | sata_reset_core;
    wire reset_running = any_reset | (reset_hold != 3'd0);

    always @(posedge clock) begin
        if (any_reset) begin
            reset_hold <= 3'd7;
        end else if (reset_hold != 3'd0) begin
            reset_hold <= reset_hold - 3'd1;
        end
    end

    // IDLE HOLD
    // A word taken from a crossing clears its pending bit a few core cycles
    // before the taker's own busy flag is seen here. The main gates stay
    // open for sixteen core cycles after the last status bit, so no edge
    // is skipped while a domain still holds work or a valid output.
    reg [3:0] host_hold;
    reg [3:0] sata_hold;

    wire host_seen = |host_status_core;
    wire sata_seen = |sata_status_core;

    always @(posedge clock) begin
        if (host_seen | reset_running) begin
            host_hold <= 4'd15;
        end else if (host_hold != 4'd0) begin
            host_hold <= host_hold - 4'd1;
        end
    end

    always @(posedge clock) begin
        if (sata_seen | reset_running) begin
            sata_hold <= 4'd15;
        end else if (sata_hold != 4'd0) begin
            sata_hold <= sata_hold - 4'd1;
        end
    end

    wire host_run = host_seen | (host_hold != 4'd0) | reset_running;
    wire sata_run = sata_seen | (sata_hold != 4'd0) | reset_running;

    // CORE IDLE HOLD
    // The core runs whenever a divided domain runs, so every crossing word
    // and every level from those domains is taken while it changes. A
    // doorbell beat wakes the core in the cycle it arrives. The intake takes
    // the beat on the always-on branch, and the gate passes the next edge,
    // which is the first that reads the intake's events.
    reg [3:0] core_hold;

    wire core_seen = |core_status_core;
    wire core_run = core_wake | core_seen | (core_hold != 4'd0) | host_run | sata_run;

    always @(posedge clock) begin
        if (core_wake | core_seen | host_run | sata_run) begin
            core_hold <= 4'd15;
        end else if (core_hold != 4'd0) begin
            core_hold <= core_hold - 4'd1;
        end
    end

    // GATE ENABLES
    reg core_main_enable;
    reg host_main_enable;
    reg host_always_enable;
    reg sata_main_enable;
    reg sata_always_enable;

    always @(posedge clock) begin
        core_main_enable <= core_run;
        host_always_enable <= host_hit_next;
        host_main_enable <= host_hit_next & host_run;
        sata_always_enable <= sata_hit_next;
        sata_main_enable <= sata_hit_next & sata_run;
    end

    // ROOT GATES
    nsb_clock_gate u_core_main_gate (
        .clock       (clock),
        .enable      (core_main_enable),
        .test_enable (scan_mode),
        .gated_clock (clk_core_main)
    );

    // Held open, so that the always-on branch starts with the same cell
    // delay as the main branch and is a tree root of its own.
    nsb_clock_gate u_core_always_gate (
        .clock       (clock),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clock (clk_core_always)
    );

    nsb_clock_gate u_host_main_gate (
        .clock       (clock),
        .enable      (host_main_enable),
        .test_enable (scan_mode),
        .gated_clock (clk_host)
    );

    nsb_clock_gate u_host_always_gate (
        .clock       (clock),
        .enable      (host_always_enable),
        .test_enable (scan_mode),
        .gated_clock (clk_host_always)
    );

    nsb_clock_gate u_sata_main_gate (
        .clock       (clock),
        .enable      (sata_main_enable),
        .test_enable (scan_mode),
        .gated_clock (clk_sata)
    );

    nsb_clock_gate u_sata_always_gate (
        .clock       (clock),
        .enable      (sata_always_enable),
        .test_enable (scan_mode),
        .gated_clock (clk_sata_always)
    );

    // RESET SAMPLERS
    always @(posedge clock) begin
        core_reset <= ~rst_core_n;
    end

    always @(posedge clk_host_always) begin
        host_reset <= ~rst_host_n;
    end

    always @(posedge clk_sata_always) begin
        sata_reset <= ~rst_sata_n;
    end

endmodule
