// Completion queue pointer records in the two-port register file, with forwarding.
module nsb_qptr #(
    parameter NUM_QUEUES = 32
) (
    input             clock,
    input             reset,

    // QUEUE EVENTS
    input             cq_create_valid,
    input      [5:0]  cq_create_queue,
    input      [15:0] cq_create_last,
    input             cq_delete_valid,
    input      [5:0]  cq_delete_queue,
    input             cq_doorbell_valid,
    input      [5:0]  cq_doorbell_queue,
    input      [15:0] cq_doorbell_value,

    // SLOT REQUESTS
    input             post_valid,
    output            post_ready,
    input      [5:0]  post_queue,
    output reg        result_valid,
    output reg        result_accepted,       // low when the CQ is full
    output reg [15:0] result_slot,
    output reg        result_phase,
    output reg        head_moved,            // a head doorbell took effect

    output            busy
);

    // RECORD
    // [15:0] tail, [16] phase, [32:17] head, [48:33] last slot
    localparam KIND_POST = 2'd0;
    localparam KIND_DOORBELL = 2'd1;
    localparam KIND_CREATE = 2'd2;

    localparam QUEUE_BITS = $clog2(NUM_QUEUES);

    reg [NUM_QUEUES-1:0] created;

    // The flags share one enable and an AND-OR next state, so that they
    // share clock gates.
    wire created_load = reset | cq_create_valid | cq_delete_valid;

    genvar queue;
    generate
        for (queue = 0; queue < NUM_QUEUES; queue = queue + 1) begin : queue_slot
            wire creating = cq_create_valid & (cq_create_queue == queue);
            wire deleting = cq_delete_valid & (cq_delete_queue == queue);

            always @(posedge clock) begin
                if (created_load) begin
                    created[queue] <= ~reset & (creating | (created[queue] & ~deleting));
                end
            end
        end
    endgenerate

    // ISSUE
    // Queue events from the intake cannot wait, so slot requests yield to them.
    wire        doorbell_issue = cq_doorbell_valid & created[cq_doorbell_queue[QUEUE_BITS-1:0]];
    wire        event_issue = cq_create_valid | doorbell_issue;
    wire        post_issue = post_valid & ~event_issue;
    wire        issue_valid = event_issue | post_issue;
    wire [1:0]  issue_kind = cq_create_valid ? KIND_CREATE : doorbell_issue ? KIND_DOORBELL : KIND_POST;
    wire [5:0]  issue_queue = cq_create_valid ? cq_create_queue : doorbell_issue ? cq_doorbell_queue : post_queue;
    wire [15:0] issue_value = cq_create_valid ? cq_create_last : cq_doorbell_value;
    wire        issue_known = created[post_queue[QUEUE_BITS-1:0]];

    assign post_ready = ~event_issue;

    // READ STAGE
    reg        read_valid;
    reg [1:0]  read_kind;
    reg [5:0]  read_queue;
    reg [15:0] read_value;
    reg        read_known;

    always @(posedge clock) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_valid;
        end
    end

    always @(posedge clock) begin
        if (issue_valid) begin
            read_kind <= issue_kind;
            read_queue <= issue_queue;
            read_value <= issue_value;
            read_known <= issue_known;
        end
    end

    // UPDATE STAGE
    reg        update_valid;
    reg [1:0]  update_kind;
    reg [5:0]  update_queue;
    reg [15:0] update_value;
    reg        update_known;
    reg [48:0] stored_record;

    wire [63:0] file_read_data;

    always @(posedge clock) begin
        if (reset) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= read_valid;
        end
    end

    always @(posedge clock) begin
        if (read_valid) begin
            update_kind <= read_kind;
            update_queue <= read_queue;
            update_value <= read_value;
            update_known <= read_known;
            stored_record <= file_read_data[48:0];
        end
    end

    // FORWARDING
    // A record written on either of the two edges before this stage is not
    // yet in the word read, so the newest of those writes is used instead.
    reg        recent_valid;
    reg [5:0]  recent_queue;
    reg [48:0] recent_record;
    reg        older_valid;
    reg [5:0]  older_queue;
    reg [48:0] older_record;

    wire [48:0] record = (recent_valid & (recent_queue == update_queue)) ? recent_record
                       : (older_valid & (older_queue == update_queue)) ? older_record
                       : stored_record;

    wire [15:0] tail = record[15:0];
    wire        phase = record[16];
    wire [15:0] head = record[32:17];
    wire [15:0] last = record[48:33];
    wire        wrap = tail == last;
    wire [15:0] tail_next = wrap ? 16'd0 : tail + 16'd1;
    wire        full = tail_next == head;

    wire        post_accepted = update_known & ~full;
    wire        head_valid = update_value <= last;

    reg         write_enable;
    reg  [48:0] write_record;

    always @(*) begin
        write_enable = 1'b0;
        write_record = record;
        case (update_kind)
            KIND_CREATE: begin
                write_enable = update_valid;
                write_record = {update_value, 16'd0, 1'b1, 16'd0};
            end
            KIND_DOORBELL: begin
                write_enable = update_valid & head_valid;
                write_record = {last, update_value, phase, tail};
            end
            default: begin
                write_enable = update_valid & post_accepted;
                write_record = {last, head, phase ^ wrap, tail_next};
            end
        endcase
    end

    always @(posedge clock) begin
        if (reset) begin
            recent_valid <= 1'b0;
            older_valid <= 1'b0;
        end else begin
            recent_valid <= write_enable;
            older_valid <= recent_valid;
        end
    end

    // Each forwarding register is read only while its valid flag is set
    always @(posedge clock) begin
        if (write_enable) begin
            recent_queue <= update_queue;
            recent_record <= write_record;
        end
    end

    always @(posedge clock) begin
        if (recent_valid) begin
            older_queue <= recent_queue;
            older_record <= recent_record;
        end
    end

    nsb_rf_64x64 u_pointers (
        .clock         (clock),
        .read_enable   (issue_valid),
        .read_address  (issue_queue),
        .read_data     (file_read_data),
        .write_enable  (write_enable),
        .write_address (update_queue),
        .write_data    ({15'd0, write_record})
    );

    // RESULTS
    always @(posedge clock) begin
        if (reset) begin
            result_valid <= 1'b0;
            head_moved <= 1'b0;
        end else begin
            result_valid <= update_valid & (update_kind == KIND_POST);
            head_moved <= update_valid & (update_kind == KIND_DOORBELL) & head_valid;
        end
    end

    always @(posedge clock) begin
        if (update_valid & (update_kind == KIND_POST)) begin
            result_accepted <= post_accepted;
            result_slot <= tail;
            result_phase <= phase;
        end
    end

    // BUSY
    assign busy = read_valid | update_valid | recent_valid | older_valid | result_valid | head_moved;

endmodule
