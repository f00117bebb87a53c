// Progress of one data phase of the PRP walker, for one port and one direction.
module nsb_prp_channel #(
    parameter TO_HOST = 0                   // 1 for disk reads, drained over AW and W
) (
    input         clock,
    input         reset,
    input         drop,                     // sata reset, ends the phase

    // PHASE START
    input         start,
    input         start_context,            // tag context was present
    input         start_chunk,              // first list entries already prefetched
    input  [4:0]  start_tag,
    input  [21:0] start_rows,
    input  [59:0] start_first_page,         // PRP entry 1 bits 63:4
    input  [60:0] start_second_entry,       // PRP entry 2 bits 63:3
    input         start_list,
    output        can_start,
    output        active,
    output [4:0]  tag,

    // PAGE WALK
    output        walk_request,
    output        walk_from_list,
    output [1:0]  walk_index,
    input         walk_load,
    input  [63:3] walk_entry,

    // LIST READS
    output        list_request,
    output [58:0] list_address,             // bits 63:5
    input         list_issue,
    input         list_return,
    input         list_error,
    output        engaged,

    // BURSTS
    output        burst_request,
    output        burst_discard,            // rows dropped for want of an address
    output [5:0]  burst_rows,
    output [58:0] burst_address,            // bits 63:5
    output [3:0]  burst_length,
    output        burst_first_half,
    output        burst_last_half,
    input         burst_issue,
    input  [1:0]  burst_complete,           // bursts finished in this cycle

    // ROWS INTO THE TRANSMIT RING
    output        rows_pending,
    output        rows_last,                // one row left
    output        first_beat_odd,
    output        fill_request,
    input         rows_written,
    input         rows_written_two,

    input         error_hit,

    // DONE
    output        done_request,
    output        done_error,
    output        done_owed,                // done of a dropped phase not yet taken
    input         done_taken
);

    // STATE
    reg        phase_active;
    reg [4:0]  phase_tag;
    reg        phase_error;
    reg        failed;                      // no more addresses for this phase
    reg [59:0] page_address;                // next request, bits 63:4
    reg [8:0]  page_rows;                   // rows left in the current page
    reg [21:0] unmapped;                    // rows beyond the current page
    reg        is_list;
    reg [60:0] pointer;                     // PRP entry 2 or next list entry, bits 63:3
    reg        chunk_valid;
    reg        list_wanted;
    reg        list_pending;
    reg [2:0]  pending;                     // bursts in flight
    reg [21:0] rows_left;                   // rows not yet in the transmit ring
    reg        first_beat;
    reg        start_odd;
    reg        dropped;                     // phase cut by a drop, its done still owed

    // START VALUES
    wire [8:0]  first_page_room = 9'd256 - {1'b0, start_first_page[7:0]};
    wire [8:0]  first_page_rows = (start_rows > {13'd0, first_page_room}) ? first_page_room : start_rows[8:0];
    wire [8:0]  start_page_rows = start_context ? first_page_rows : 9'd0;
    wire [21:0] start_unmapped = start_rows - {13'd0, start_page_rows};

    // NEXT PAGE
    wire [8:0]  next_page_rows = (unmapped > 22'd255) ? 9'd256 : unmapped[8:0];
    wire [21:0] unmapped_after = unmapped - {13'd0, next_page_rows};
    wire        chain_entry = is_list & (pointer[8:0] == 9'h1ff) & (unmapped > 22'd256);
    wire [60:0] pointer_next = pointer + 1'b1;
    wire [51:0] next_page = is_list ? walk_entry[63:12] : pointer[60:9];

    // BURST SIZE
    wire        odd_start = page_address[0] & ~failed;
    wire [5:0]  burst_room = 6'd32 - {5'd0, odd_start};
    wire [5:0]  page_limit = (page_rows > {3'd0, burst_room}) ? burst_room : page_rows[5:0];
    wire [5:0]  drop_limit = (unmapped > 22'd31) ? 6'd32 : unmapped[5:0];
    wire [5:0]  rows = failed ? drop_limit : page_limit;
    // Rows plus the skipped half row, modulo 32, and the last of them: a full
    // 16-beat burst wraps to 0 and ends at 31.
    wire [4:0]  row_span = {4'd0, odd_start} + rows[4:0];
    wire [4:0]  last_row = row_span - 1'b1;

    assign burst_rows = rows;
    assign burst_address = page_address[59:1];
    assign burst_length = last_row[4:1];
    assign burst_first_half = odd_start;
    assign burst_last_half = ~last_row[0];
    assign burst_discard = failed;

    generate
        if (TO_HOST != 0) begin : gen_to_host
            assign burst_request = phase_active & (pending != 3'd7)
                                 & (failed ? (unmapped != 22'd0) : (page_rows != 9'd0));
            assign done_request = ((phase_active & (page_rows == 9'd0) & (unmapped == 22'd0)) | dropped)
                                & (pending == 3'd0) & ~list_pending;
        end else begin : gen_to_disk
            assign burst_request = phase_active & (pending != 3'd7) & ~failed & (page_rows != 9'd0);
            assign done_request = ((phase_active & (rows_left == 22'd0)) | dropped)
                                & (pending == 3'd0) & ~list_pending;
        end
    endgenerate

    assign can_start = ~phase_active & ~dropped & (pending == 3'd0) & ~list_pending & ~drop;
    assign active = phase_active;
    assign tag = phase_tag;
    assign done_error = phase_error;
    assign done_owed = dropped;

    assign walk_request = phase_active & ~failed & (page_rows == 9'd0) & (unmapped != 22'd0)
                        & (~is_list | chunk_valid);
    assign walk_from_list = is_list;
    assign walk_index = pointer[1:0];

    assign list_request = phase_active & ~failed & list_wanted & ~list_pending;
    assign list_address = pointer[60:2];
    assign engaged = phase_active | dropped | (pending != 3'd0) | list_pending;

    assign rows_pending = rows_left != 22'd0;
    assign rows_last = rows_left == 22'd1;
    assign first_beat_odd = first_beat & start_odd;
    assign fill_request = phase_active & failed & (pending == 3'd0) & (rows_left != 22'd0);

    // PHASE AND ERRORS
    always @(posedge clock) begin
        if (reset | drop) begin
            phase_active <= 1'b0;
            phase_error <= 1'b0;
            failed <= 1'b0;
        end else if (start) begin
            phase_active <= 1'b1;
            phase_error <= ~start_context;
            failed <= ~start_context;
        end else begin
            if (done_taken) begin
                phase_active <= 1'b0;
            end
            if (error_hit | (list_return & list_error)) begin
                phase_error <= 1'b1;
            end
            if (list_return & list_error) begin
                failed <= 1'b1;
            end
        end
    end

    // A dropped phase still reports its done once its bursts and list read
    // in flight have ended, because its CQE must wait for their writes.
    always @(posedge clock) begin
        if (reset) begin
            dropped <= 1'b0;
        end else if (done_taken) begin
            dropped <= 1'b0;
        end else if (drop & phase_active) begin
            dropped <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (start) begin
            phase_tag <= start_tag;
            is_list <= start_list;
            start_odd <= start_first_page[0];
        end
    end

    // PAGES
    always @(posedge clock) begin
        if (reset | drop) begin
            page_rows <= 9'd0;
            unmapped <= 22'd0;
        end else if (start) begin
            page_rows <= start_page_rows;
            unmapped <= start_unmapped;
        end else if (list_return & list_error & phase_active) begin
            // A burst issued in this same cycle keeps its rows.
            page_rows <= 9'd0;
            unmapped <= unmapped + {13'd0, page_rows} - (burst_issue ? {16'd0, rows} : 22'd0);
        end else if (walk_load & phase_active & ~chain_entry) begin
            page_rows <= next_page_rows;
            unmapped <= unmapped_after;
        end else if (burst_issue) begin
            if (failed) begin
                unmapped <= unmapped - {16'd0, rows};
            end else begin
                page_rows <= page_rows - {3'd0, rows};
            end
        end
    end

    always @(posedge clock) begin
        if (start) begin
            page_address <= start_first_page;
        end else if (walk_load & ~chain_entry) begin
            page_address <= {next_page, 8'd0};
        end else if (burst_issue) begin
            page_address[7:0] <= page_address[7:0] + {2'd0, rows};
        end
    end

    // LIST ENTRIES
    always @(posedge clock) begin
        if (start) begin
            pointer <= start_second_entry;
        end else if (walk_load & chain_entry) begin
            pointer <= walk_entry[63:3];
        end else if (walk_load & is_list) begin
            pointer <= pointer_next;
        end
    end

    always @(posedge clock) begin
        if (reset | drop) begin
            chunk_valid <= 1'b0;
            list_wanted <= 1'b0;
        end else if (start) begin
            chunk_valid <= start_list & start_chunk;
            list_wanted <= start_context & start_list & ~start_chunk & (start_unmapped != 22'd0);
        end else if (walk_load & phase_active & is_list) begin
            if (chain_entry) begin
                chunk_valid <= 1'b0;
                list_wanted <= 1'b1;
            end else if (pointer[1:0] == 2'b11) begin
                chunk_valid <= 1'b0;
                list_wanted <= unmapped_after != 22'd0;
            end
        end else begin
            if (list_issue) begin
                list_wanted <= 1'b0;
            end
            if (list_return & ~list_error & phase_active) begin
                chunk_valid <= 1'b1;
            end
        end
    end

    // A list read in flight survives a drop, so that the channel waits for it.
    always @(posedge clock) begin
        if (reset) begin
            list_pending <= 1'b0;
        end else if (list_issue) begin
            list_pending <= 1'b1;
        end else if (list_return) begin
            list_pending <= 1'b0;
        end
    end

    // BURSTS IN FLIGHT
    always @(posedge clock) begin
        if (reset) begin
            pending <= 3'd0;
        end else begin
            pending <= pending + {2'd0, burst_issue} - {1'b0, burst_complete};
        end
    end

    // TRANSMIT RING ROWS
    always @(posedge clock) begin
        if (reset | drop) begin
            rows_left <= 22'd0;
            first_beat <= 1'b0;
        end else if (start) begin
            rows_left <= start_rows;
            first_beat <= 1'b1;
        end else if (rows_written) begin
            rows_left <= rows_left - (rows_written_two ? 22'd2 : 22'd1);
            first_beat <= 1'b0;
        end
    end

endmodule
