// SATA port: NCQ command issue, data phases, flush drain and error recovery for one disk.
module nsb_port (
    input          clock,              // clk_sata main gate
    input          clock_always,       // clk_sata always-on gate
    input          reset,              // sata_reset
    input          host_reset,         // from clk_host, registered here before use

    output [31:0]  fis_tx_data,
    output         fis_tx_last,
    output         fis_tx_valid,
    input          fis_tx_ready,
    input  [31:0]  fis_rx_data,
    input          fis_rx_last,
    input          fis_rx_valid,
    output         fis_rx_ready,

    input          command_valid,
    output         command_ready,
    input  [71:0]  command_data,

    output         completion_valid,
    input          completion_ready,
    output [17:0]  completion_data,

    output         phase_valid,
    input          phase_ready,
    output [31:0]  phase_data,

    output         rx_row_valid,
    input          rx_row_ready,
    output [127:0] rx_row_data,

    input          tx_row_valid,
    output         tx_row_ready,
    input  [127:0] tx_row_data,

    output [31:0]  tag_busy,
    output reg     ready,
    output reg     busy,
    output         wake
);

    localparam QUEUE_DEPTH = 8;
    localparam QUEUE_COUNT_BITS = 4;
    localparam FLUSH_BATCH = 6'd8;
    localparam WAIT_BITS = 9;

    localparam KIND_QUEUED = 2'd0;
    localparam KIND_FLUSH = 2'd1;
    localparam KIND_LOG = 2'd2;

    localparam ISSUE_SIGNATURE = 3'd0;
    localparam ISSUE_IDLE = 3'd1;
    localparam ISSUE_WAIT_REGISTER = 3'd2;
    localparam ISSUE_LOG_WAIT = 3'd3;
    localparam ISSUE_LOG_DONE = 3'd4;
    localparam ISSUE_FLUSH_ERROR = 3'd5;

    // Capacity of the receive path in dwords: a partly filled assembly row and
    // two full rows. The twelfth dword would complete a row with no slot for it.
    localparam RECEIVE_DWORDS_MAX = 4'd11;

    // FIS INPUT REGISTER (always-on)
    reg        receive_valid;
    reg        receive_last;
    reg [31:0] receive_data;
    reg        receive_ready;

    assign fis_rx_ready = receive_ready & ~reset;
    assign wake = receive_valid;

    always @(posedge clock_always) begin
        if (reset) begin
            receive_valid <= 1'b0;
        end else begin
            receive_valid <= fis_rx_valid & fis_rx_ready;
        end
    end

    always @(posedge clock_always) begin
        if (fis_rx_valid & fis_rx_ready) begin
            receive_last <= fis_rx_last;
            receive_data <= fis_rx_data;
        end
    end

    // FIS OUTPUT REGISTER (always-on)
    // A second register takes the word launched while the disk holds ready
    // low, so fis_tx_ready reaches only these two registers and not the
    // gearbox and sequencer behind them.
    reg        transmit_valid;
    reg        transmit_last;
    reg [31:0] transmit_data;
    reg        spare_valid;
    reg        spare_last;
    reg [31:0] spare_data;

    wire        next_valid;
    wire        next_last;
    wire [31:0] next_data;
    wire        transmit_space = ~spare_valid;
    wire        transmit_push = next_valid & transmit_space;
    wire        transmit_free = ~transmit_valid | fis_tx_ready;

    assign fis_tx_valid = transmit_valid & ~reset;
    assign fis_tx_last = transmit_last;
    assign fis_tx_data = transmit_data;

    always @(posedge clock_always) begin
        if (reset) begin
            transmit_valid <= 1'b0;
            transmit_last <= 1'b0;
        end else if (transmit_free) begin
            transmit_valid <= spare_valid | transmit_push;
            transmit_last <= spare_valid ? spare_last : next_last;
        end
    end

    always @(posedge clock_always) begin
        if (transmit_free) begin
            transmit_data <= spare_valid ? spare_data : next_data;
        end
    end

    always @(posedge clock_always) begin
        if (reset) begin
            spare_valid <= 1'b0;
        end else if (transmit_free) begin
            spare_valid <= 1'b0;
        end else if (transmit_push) begin
            spare_valid <= 1'b1;
        end
    end

    always @(posedge clock_always) begin
        if (transmit_push & ~transmit_free) begin
            spare_last <= next_last;
            spare_data <= next_data;
        end
    end

    // HOST RESET FLAG
    reg host_reset_seen;

    always @(posedge clock) begin
        host_reset_seen <= host_reset;
    end

    // FIS PARSER
    wire        event_register;
    wire        event_activate;
    wire        event_setup;
    wire        event_device_bits;
    wire        event_pio_setup;
    wire        event_data_end;
    wire        event_failed;
    wire        event_busy;
    wire [1:0]  event_error;
    wire        event_direction;
    wire        event_auto;
    wire [31:0] event_second;
    wire [25:0] event_count;
    wire        data_valid;
    wire        data_first;
    wire [31:0] data_word;

    nsb_port_receive u_receive (
        .clock(clock),
        .reset(reset),
        .word_valid(receive_valid),
        .word_last(receive_last),
        .word_data(receive_data),
        .event_register(event_register),
        .event_activate(event_activate),
        .event_setup(event_setup),
        .event_device_bits(event_device_bits),
        .event_pio_setup(event_pio_setup),
        .event_data_end(event_data_end),
        .event_failed(event_failed),
        .event_busy(event_busy),
        .event_error(event_error),
        .event_direction(event_direction),
        .event_auto(event_auto),
        .event_second(event_second),
        .event_count(event_count),
        .data_valid(data_valid),
        .data_first(data_first),
        .data_word(data_word)
    );

    wire any_event = event_register | event_activate | event_setup |
                     event_device_bits | event_pio_setup | event_data_end;

    // ISSUE STATE
    reg [2:0]  issue_state;
    reg [1:0]  issue_kind;
    reg        issue_request;
    reg [31:0] disk_tags;                         // queued commands outstanding at the disk
    reg [31:0] flush_pending;
    reg [31:0] flush_issued;
    reg        error_pending;
    reg        log_seen;
    reg [4:0]  log_tag;
    reg [1:0]  log_error;                         // UNC and IDNF
    reg [1:0]  flush_error;                       // UNC and IDNF

    wire issue_idle = issue_state == ISSUE_IDLE;

    // COMMAND QUEUES
    // Reads and writes wait in two queues, each in arrival order, and are
    // issued alternately while both hold work, so that a write is not held
    // behind reads while the transmit stream is idle. A flush takes no slot.
    // The head is sent from its slot and leaves the queue with its last FIS dword.
    wire        command_take = command_valid & command_ready;
    wire        command_flush = command_data[70];
    wire        command_write = command_data[69];
    wire        read_filled;
    wire        write_filled;
    wire [70:0] read_head;
    wire [70:0] write_head;
    wire        read_space;
    wire        write_space;
    wire [QUEUE_COUNT_BITS-1:0] read_count;
    wire [QUEUE_COUNT_BITS-1:0] write_count;
    reg         issue_write;                      // queued command in issue is a write
    reg         last_write;                       // last queued command issued was a write

    reg  read_active;
    wire write_active;
    wire command_sent;

    reg  [QUEUE_COUNT_BITS-1:0] reads_ahead;      // queued before the oldest pending flush
    reg  [QUEUE_COUNT_BITS-1:0] writes_ahead;
    wire                        queue_pop = command_sent & (issue_kind == KIND_QUEUED);
    wire                        read_pop = queue_pop & ~issue_write;
    wire                        write_pop = queue_pop & issue_write;

    reg                         barrier;          // queue issue limited to ahead
    wire flush_waiting = flush_pending != 32'd0;
    wire filling;                                 // later reads and writes join the drain
    wire read_ready = read_filled & (~barrier | (reads_ahead != {QUEUE_COUNT_BITS{1'b0}}) | filling);
    wire write_ready = write_filled & (~barrier | (writes_ahead != {QUEUE_COUNT_BITS{1'b0}}) | filling);
    wire queued_ready = read_ready | write_ready;
    wire pick_write = write_ready & (~read_ready | ~last_write);
    wire [70:0] queue_head = issue_write ? write_head : read_head;
    wire [70:0] pick_head = pick_write ? write_head : read_head;
    wire flush_ready = flush_waiting & ~queued_ready & (disk_tags == 32'd0);

    wire log_start = issue_idle & ~any_event & error_pending & ~read_active & ~write_active;
    wire flush_start = issue_idle & ~any_event & ~error_pending & flush_ready;
    wire queued_start = issue_idle & ~any_event & ~error_pending & queued_ready;

    nsb_port_queue #(
        .WIDTH(71),
        .DEPTH(QUEUE_DEPTH),
        .COUNT_BITS(QUEUE_COUNT_BITS)
    ) u_reads (
        .clock(clock),
        .reset(reset),
        .clear(1'b0),
        .push(command_take & ~command_flush & ~command_write),
        .push_data({command_data[71], command_data[69:0]}),
        .pop(read_pop),
        .head(read_head),
        .filled(read_filled),
        .space(read_space),
        .count(read_count)
    );

    nsb_port_queue #(
        .WIDTH(71),
        .DEPTH(QUEUE_DEPTH),
        .COUNT_BITS(QUEUE_COUNT_BITS)
    ) u_writes (
        .clock(clock),
        .reset(reset),
        .clear(1'b0),
        .push(command_take & ~command_flush & command_write),
        .push_data({command_data[71], command_data[69:0]}),
        .pop(write_pop),
        .head(write_head),
        .filled(write_filled),
        .space(write_space),
        .count(write_count)
    );

    // A flush needs no queue slot, so it is taken even while the queues are full.
    assign command_ready = command_flush | (command_write ? write_space : read_space);

    // COMPLETED TAGS
    // The answer to a command counts only once the command FIS has gone out.
    wire        issue_sent = ~issue_request;
    wire        register_done = event_register & ~event_busy;
    wire        register_expected = (issue_state == ISSUE_WAIT_REGISTER) & issue_sent & register_done;
    wire        log_waiting = (issue_state == ISSUE_LOG_WAIT) & issue_sent;
    wire        started = issue_state != ISSUE_SIGNATURE;
    wire [31:0] device_bits_done = (event_device_bits & started) ? (event_second & disk_tags) : 32'd0;
    wire        error_waiting;
    wire        completion_pending;
    wire [4:0]  setup_tag;
    wire        phase_push;

    wire flush_success = register_expected & (issue_kind == KIND_FLUSH) & ~event_failed;
    wire log_finish = (issue_state == ISSUE_LOG_DONE) & ~error_waiting;
    wire flush_error_finish = (issue_state == ISSUE_FLUSH_ERROR) & ~error_waiting;

    wire [31:0] log_failed_mask = (log_seen & log_finish) ? ((32'd1 << log_tag) & disk_tags) : 32'd0;
    wire [31:0] success_set = device_bits_done | (flush_success ? flush_issued : 32'd0);
    wire [31:0] abort_set = log_finish ? (disk_tags & ~log_failed_mask) : 32'd0;
    wire [31:0] error_set = log_failed_mask | (flush_error_finish ? flush_issued : 32'd0);

    nsb_port_completion u_completion (
        .clock(clock),
        .reset(reset),
        .success_set(success_set),
        .abort_set(abort_set),
        .error_set(error_set),
        .error_unrecovered(log_finish ? log_error[1] : flush_error[1]),
        .error_out_of_range(log_finish ? log_error[0] : flush_error[0]),
        .accept_valid(command_take),
        .accept_tag(command_data[4:0]),
        .phase_push(phase_push),
        .phase_tag(setup_tag),
        .phase_clear(host_reset_seen),
        .completion_valid(completion_valid),
        .completion_ready(completion_ready),
        .completion_data(completion_data),
        .tag_busy(tag_busy),
        .error_waiting(error_waiting),
        .pending(completion_pending)
    );

    // ISSUE SEQUENCE
    always @(posedge clock) begin
        if (reset) begin
            issue_state <= ISSUE_SIGNATURE;
        end else begin
            case (issue_state)
                ISSUE_SIGNATURE: begin
                    if (event_register) begin
                        issue_state <= ISSUE_IDLE;
                    end
                end
                ISSUE_IDLE: begin
                    if (log_start) begin
                        issue_state <= ISSUE_LOG_WAIT;
                    end else if (flush_start | queued_start) begin
                        issue_state <= ISSUE_WAIT_REGISTER;
                    end
                end
                ISSUE_WAIT_REGISTER: begin
                    if (register_expected) begin
                        if ((issue_kind == KIND_FLUSH) & event_failed) begin
                            issue_state <= ISSUE_FLUSH_ERROR;
                        end else begin
                            issue_state <= ISSUE_IDLE;
                        end
                    end
                end
                ISSUE_LOG_WAIT: begin
                    if (log_waiting & (event_data_end | (event_register & event_failed))) begin
                        issue_state <= ISSUE_LOG_DONE;
                    end
                end
                ISSUE_LOG_DONE: begin
                    if (log_finish) begin
                        issue_state <= ISSUE_IDLE;
                    end
                end
                default: begin
                    if (flush_error_finish) begin
                        issue_state <= ISSUE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            issue_request <= 1'b0;
        end else if (log_start | flush_start | queued_start) begin
            issue_request <= 1'b1;
        end else if (command_sent) begin
            issue_request <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (queued_start) begin
            issue_write <= pick_write;
        end
    end

    // A write goes first after each FLUSH CACHE EXT. Its D2H Register FIS and
    // DMA Setup then reach the port before a read's Data FIS can hold them back,
    // so the transmit stream restarts with the receive stream.
    always @(posedge clock) begin
        if (reset) begin
            last_write <= 1'b0;
        end else if (flush_start) begin
            last_write <= 1'b0;
        end else if (queued_start) begin
            last_write <= pick_write;
        end
    end

    always @(posedge clock) begin
        if (log_start) begin
            issue_kind <= KIND_LOG;
        end else if (flush_start) begin
            issue_kind <= KIND_FLUSH;
        end else if (queued_start) begin
            issue_kind <= KIND_QUEUED;
        end
    end

    // TAGS AT THE DISK
    wire [31:0] issued_mask = queued_start ? (32'd1 << pick_head[4:0]) : 32'd0;

    always @(posedge clock) begin
        if (reset | log_finish) begin
            disk_tags <= 32'd0;
        end else begin
            disk_tags <= (disk_tags & ~device_bits_done) | issued_mask;
        end
    end

    // FLUSHES
    wire [31:0] flush_arrived = (command_take & command_flush) ? (32'd1 << command_data[4:0]) : 32'd0;

    always @(posedge clock) begin
        if (reset) begin
            flush_pending <= 32'd0;
        end else if (flush_start) begin
            flush_pending <= flush_arrived;
        end else begin
            flush_pending <= flush_pending | flush_arrived;
        end
    end

    // ISSUE ORDER AROUND A FLUSH
    // Reads and writes keep issuing while flushes collect. After eight flushes,
    // or 511 cycles of waiting, the reads and writes queued at that moment are
    // issued before the drain, so one FLUSH CACHE EXT serves the batch.
    reg [5:0]            flush_count;
    reg [WAIT_BITS-1:0]  flush_wait;

    // Until those have all gone, later reads and writes may join them, which
    // keeps both streams busy in the drain. The wait counter runs on through
    // the barrier and ends this once the oldest flush has waited 511 cycles.
    wire wait_over = flush_wait == {WAIT_BITS{1'b1}};
    assign filling = barrier & ~wait_over &
                   ((reads_ahead != {QUEUE_COUNT_BITS{1'b0}}) | (writes_ahead != {QUEUE_COUNT_BITS{1'b0}}));

    wire flush_arrival = command_take & command_flush;
    wire barrier_start = flush_waiting & ~barrier & ~flush_start &
                         ((flush_count >= FLUSH_BATCH) | wait_over);
    wire [QUEUE_COUNT_BITS-1:0] reads_left = read_count - {{(QUEUE_COUNT_BITS-1){1'b0}}, read_pop};
    wire [QUEUE_COUNT_BITS-1:0] writes_left = write_count - {{(QUEUE_COUNT_BITS-1){1'b0}}, write_pop};

    always @(posedge clock) begin
        if (reset) begin
            flush_count <= 6'd0;
        end else if (flush_start) begin
            flush_count <= {5'd0, flush_arrival};
        end else if (flush_arrival) begin
            flush_count <= flush_count + 6'd1;
        end
    end

    always @(posedge clock) begin
        if (reset | flush_start | ~flush_waiting) begin
            flush_wait <= {WAIT_BITS{1'b0}};
        end else if (~wait_over) begin
            flush_wait <= flush_wait + {{(WAIT_BITS-1){1'b0}}, 1'b1};
        end
    end

    always @(posedge clock) begin
        if (reset | flush_start) begin
            barrier <= 1'b0;
        end else if (barrier_start) begin
            barrier <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            reads_ahead <= {QUEUE_COUNT_BITS{1'b0}};
        end else if (barrier_start) begin
            reads_ahead <= reads_left;
        end else if (read_pop & (reads_ahead != {QUEUE_COUNT_BITS{1'b0}})) begin
            reads_ahead <= reads_ahead - {{(QUEUE_COUNT_BITS-1){1'b0}}, 1'b1};
        end
    end

    always @(posedge clock) begin
        if (reset) begin
            writes_ahead <= {QUEUE_COUNT_BITS{1'b0}};
        end else if (barrier_start) begin
            writes_ahead <= writes_left;
        end else if (write_pop & (writes_ahead != {QUEUE_COUNT_BITS{1'b0}})) begin
            writes_ahead <= writes_ahead - {{(QUEUE_COUNT_BITS-1){1'b0}}, 1'b1};
        end
    end

    always @(posedge clock) begin
        if (reset | flush_success | flush_error_finish) begin
            flush_issued <= 32'd0;
        end else if (flush_start) begin
            flush_issued <= flush_pending;
        end
    end

    always @(posedge clock) begin
        if (register_expected & (issue_kind == KIND_FLUSH)) begin
            flush_error <= event_error;
        end
    end

    // ERROR RECOVERY
    // A D2H Register FIS with ERR stops the queue whenever it comes, also
    // while no command waits for its answer, except when it answers a flush.
    wire flush_failed = register_expected & (issue_kind == KIND_FLUSH) & event_failed;
    wire register_failed = event_register & started & event_failed & ~flush_failed;
    wire device_bits_failed = event_device_bits & started & event_failed;

    always @(posedge clock) begin
        if (reset | log_finish) begin
            error_pending <= 1'b0;
        end else if (register_failed | device_bits_failed) begin
            error_pending <= 1'b1;
        end
    end

    // The first data dword of the log holds the failed tag in byte 0 and its
    // error register in byte 3.
    wire log_capture = data_valid & data_first & log_waiting;

    always @(posedge clock) begin
        if (log_start) begin
            log_seen <= 1'b0;
        end else if (log_capture) begin
            log_seen <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (log_capture) begin
            log_tag <= data_word[4:0];
            log_error <= {data_word[30], data_word[28]};
        end
    end

    // DATA PHASE START
    assign setup_tag = event_second[4:0];
    wire [23:0] setup_dwords = event_count[25:2];
    wire        setup_valid = event_setup & started & disk_tags[setup_tag] & (setup_dwords != 24'd0);
    wire        read_start = setup_valid & event_direction & ~read_active;
    wire        write_start = setup_valid & ~event_direction & ~write_active;

    // READ PHASE
    reg        read_local;
    reg [23:0] read_remaining;

    wire read_word = data_valid & read_active & (issue_state != ISSUE_LOG_WAIT);
    wire read_keep = read_word & ~read_local & ~host_reset_seen;
    wire read_done = read_word & (read_remaining == 24'd1);

    always @(posedge clock) begin
        if (reset) begin
            read_active <= 1'b0;
        end else if (read_start) begin
            read_active <= 1'b1;
        end else if (read_done) begin
            read_active <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (read_start) begin
            read_remaining <= setup_dwords;
        end else if (read_word) begin
            read_remaining <= read_remaining - 24'd1;
        end
    end

    always @(posedge clock) begin
        if (read_start) begin
            read_local <= host_reset_seen;
        end else if (host_reset_seen) begin
            read_local <= 1'b1;
        end
    end

    // DATA PHASE WORDS
    // The walker can hold a word back while it finishes the previous phase of
    // that direction, so words queue here. The FIS input stops before the queue
    // is full, because a DMA Setup that finds it full would lose its phase.
    assign phase_push = (read_start | write_start) & ~host_reset_seen;
    wire [2:0] phase_count;

    nsb_port_queue #(
        .WIDTH(32),
        .DEPTH(4),
        .COUNT_BITS(3)
    ) u_phases (
        .clock(clock),
        .reset(reset),
        .clear(host_reset_seen),
        .push(phase_push),
        .push_data({event_direction, event_count[25:0], setup_tag}),
        .pop(phase_valid & phase_ready),
        .head(phase_data),
        .filled(phase_valid),
        .space(),
        .count(phase_count)
    );

    // RECEIVE GEARBOX
    wire [3:0] receive_stored;

    nsb_gearbox_receive u_gearbox_receive (
        .clock(clock),
        .reset(reset),
        .clear(host_reset_seen),
        .word_valid(read_keep),
        .word_data(data_word),
        .row_valid(rx_row_valid),
        .row_ready(rx_row_ready),
        .row_data(rx_row_data),
        .stored(receive_stored)
    );

    // The disk may send two more dwords before it sees fis_rx_ready low.
    wire [3:0] receive_load = receive_stored + {3'd0, receive_valid} + 4'd2;
    wire       receive_room = (receive_load <= RECEIVE_DWORDS_MAX) & (phase_count < 3'd3);

    always @(posedge clock_always) begin
        if (reset) begin
            receive_ready <= 1'b1;
        end else begin
            receive_ready <= receive_room;
        end
    end

    // TRANSMIT
    wire [1:0]  transmit_rows;
    wire [31:0] transmit_word;
    wire        word_take;
    wire        word_end;
    wire        transmit_busy;

    nsb_gearbox_transmit u_gearbox_transmit (
        .clock(clock),
        .reset(reset),
        .clear(host_reset_seen),
        .row_valid(tx_row_valid),
        .row_ready(tx_row_ready),
        .row_data(tx_row_data),
        .word_take(word_take),
        .word_end(word_end),
        .word_data(transmit_word),
        .row_count(transmit_rows)
    );

    nsb_port_transmit u_transmit (
        .clock(clock),
        .reset(reset),
        .host_reset(host_reset_seen),
        .command_request(issue_request),
        .command_kind(issue_kind),
        .command_tag(queue_head[4:0]),
        .command_lba(queue_head[52:5]),
        .command_count(queue_head[68:53]),
        .command_write(queue_head[69]),
        .command_fua(queue_head[70]),
        .command_sent(command_sent),
        .phase_start(write_start),
        .phase_dwords(setup_dwords),
        .phase_auto(event_auto),
        .activate(event_activate & started),
        .write_active(write_active),
        .row_count(transmit_rows),
        .row_word(transmit_word),
        .word_take(word_take),
        .word_end(word_end),
        .output_space(transmit_space),
        .next_valid(next_valid),
        .next_data(next_data),
        .next_last(next_last),
        .busy(transmit_busy)
    );

    // STATUS LEVELS
    // busy is registered, so every state that has work must follow a cycle
    // that had work too. Waiting for the disk is not work: its next FIS raises wake.
    wire issue_work = (issue_idle & (error_pending | queued_ready | flush_ready)) |
                      (issue_state == ISSUE_LOG_DONE) | (issue_state == ISSUE_FLUSH_ERROR) |
                      issue_request;
    wire data_work = (receive_stored != 4'd0) | rx_row_valid |
                     (transmit_rows != 2'd0) | tx_row_valid | phase_valid;
    wire work = receive_valid | any_event | data_work | issue_work | transmit_busy |
                command_valid | completion_pending;

    always @(posedge clock) begin
        if (reset) begin
            ready <= 1'b0;
            busy <= 1'b1;
        end else begin
            ready <= started & ~error_pending;
            busy <= work;
        end
    end

endmodule
