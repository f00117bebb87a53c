// Staging rings of the eight ports in four mirrored bank pairs, with bank arbitration.
module nsb_staging (
    input           clock,
    input           reset,
    input           drop,                    // sata reset, empties every ring

    // GEARBOX SIDE
    input  [7:0]    rx_row_valid,
    output [7:0]    rx_row_ready,
    input  [1023:0] rx_row_data,
    output [7:0]    tx_row_valid,
    input  [7:0]    tx_row_ready,
    output [1023:0] tx_row_data,

    // WALKER BEAT INTO A TRANSMIT RING
    input           write_valid,
    output          write_ready,
    input  [2:0]    write_port,
    input           write_low,
    input           write_high,
    input  [255:0]  write_data,

    // WALKER BEAT FROM A RECEIVE RING
    input           read_valid,
    output          read_ready,
    input  [2:0]    read_port,
    input           read_low,
    input           read_high,
    output          read_return_valid,
    output [255:0]  read_return_data,

    // RING POINTERS
    output [63:0]   rx_write_pointers,       // port p at [8p+7:8p]
    output [63:0]   tx_read_pointers,

    output          busy
);

    // Each ring holds 128 rows and its positions count modulo 256. Row r of port p
    // lies in bank 2(p/2) + r[0] at address {p[0], direction, r[6:1]}, where direction
    // is 1 for the transmit ring. Walker rows wait in one register per bank and are
    // written or read whenever the gearboxes leave that bank free, so one busy bank
    // does not hold up a whole beat.

    // GEARBOX STATE
    reg [7:0]   rx_write [0:7];              // next receive row from the gearbox
    reg [7:0]   tx_read [0:7];               // next transmit row to the gearbox
    reg [7:0]   tx_filled [0:7];             // transmit rows written so far
    reg [7:0]   rx_emptied [0:7];            // receive rows read so far
    reg [7:0]   rx_hold_valid;
    reg [127:0] rx_hold [0:7];
    reg [7:0]   rx_ready;
    reg [7:0]   tx_out_valid;
    reg [127:0] tx_out [0:7];
    reg [7:0]   tx_stage_one;
    reg [7:0]   tx_stage_two;
    reg [7:0]   tx_parity_one;
    reg [7:0]   tx_parity_two;

    // WALKER STATE
    reg [7:0]   tx_assign [0:7];             // next transmit row for the walker
    reg [7:0]   rx_assign [0:7];             // next receive row for the walker
    reg [7:0]   row_valid;                   // row waiting to be written, per bank
    reg [7:0]   row_position [0:7];
    reg [7:0]   row_port;                    // bit 0 of the port
    reg [127:0] row_data [0:7];
    reg [7:0]   slot_valid;                  // row waiting to be read, per bank
    reg [7:0]   slot_position [0:7];
    reg [7:0]   slot_port;
    reg [7:0]   bank_turn;                   // walker read before write when set

    reg  [127:0] bank_data [0:7];            // registered macro outputs
    wire [7:0]   bank_free;                  // no gearbox access this cycle
    wire [7:0]   row_issue;
    wire [7:0]   slot_issue;
    wire [7:0]   rx_take = rx_row_valid & rx_ready;
    wire [7:0]   tx_taken = tx_out_valid & tx_row_ready;
    wire [7:0]   rx_request;
    wire [7:0]   tx_request;
    wire [7:0]   rx_grant;
    wire [7:0]   tx_grant;
    wire [7:0]   ring_used;

    // WALKER ACCEPTANCE
    wire [7:0] write_first = tx_assign[write_port];
    wire [7:0] read_first = rx_assign[read_port];
    wire       write_two = write_low & write_high;
    wire       read_two = read_low & read_high;
    wire [7:0] write_banks;
    wire [7:0] row_room = ~row_valid | row_issue;
    wire [7:0] slot_room = ~slot_valid | slot_issue;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_need
            localparam integer PAIR = bank / 2;
            localparam integer PARITY = bank % 2;

            assign write_banks[bank] = (write_port[2:1] == PAIR[1:0]) & (write_two | (write_first[0] == PARITY[0]));
        end
    endgenerate

    wire write_accept = write_valid & ((write_banks & ~row_room) == 8'd0) & ~drop;
    // A read waits until every older row has gone to its bank, so rows come back
    // in beat order whatever the banks they use.
    wire read_accept = read_valid & (slot_room == 8'hff) & ~drop;

    assign write_ready = write_accept;
    assign read_ready = read_accept;

    // GEARBOX ARBITRATION
    // Transmit reads go before receive writes and the even port before the odd one.
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : gen_port
            localparam PARTNER = port ^ 1;
            localparam integer ODD = port % 2;

            wire tx_partner_first = (ODD == 1) & tx_request[PARTNER]
                                  & (tx_read[PARTNER][0] == tx_read[port][0]);
            wire rx_tx_conflict = (tx_request[port] & (tx_read[port][0] == rx_write[port][0]))
                                | (tx_request[PARTNER] & (tx_read[PARTNER][0] == rx_write[port][0]));
            wire rx_partner_first = (ODD == 1) & rx_request[PARTNER]
                                  & (rx_write[PARTNER][0] == rx_write[port][0]);

            wire [7:0] rx_fill = rx_write[port] - rx_emptied[port];

            assign rx_request[port] = rx_hold_valid[port] & (rx_fill < 8'd128) & ~drop;
            assign tx_request[port] = (~tx_out_valid[port] | tx_taken[port])
                                    & ~tx_stage_one[port] & ~tx_stage_two[port]
                                    & (tx_filled[port] != tx_read[port]) & ~drop;
            assign tx_grant[port] = tx_request[port] & ~tx_partner_first;
            assign rx_grant[port] = rx_request[port] & ~rx_tx_conflict & ~rx_partner_first;
            assign ring_used[port] = (rx_write[port] != rx_emptied[port]) | (tx_assign[port] != tx_read[port]);

            assign rx_row_ready[port] = rx_ready[port];
            assign tx_row_valid[port] = tx_out_valid[port];
            assign tx_row_data[128*port+127:128*port] = tx_out[port];
            assign rx_write_pointers[8*port+7:8*port] = rx_write[port];
            assign tx_read_pointers[8*port+7:8*port] = tx_read[port];

            always @(posedge clock) begin
                if (reset | drop) begin
                    rx_hold_valid[port] <= 1'b0;
                    rx_ready[port] <= 1'b0;
                end else begin
                    rx_hold_valid[port] <= (rx_hold_valid[port] & ~rx_grant[port]) | rx_take[port];
                    rx_ready[port] <= ~((rx_hold_valid[port] & ~rx_grant[port]) | rx_take[port]);
                end
            end

            always @(posedge clock) begin
                if (rx_take[port]) begin
                    rx_hold[port] <= rx_row_data[128*port+127:128*port];
                end
            end

            always @(posedge clock) begin
                if (reset | drop) begin
                    tx_stage_one[port] <= 1'b0;
                    tx_stage_two[port] <= 1'b0;
                    tx_out_valid[port] <= 1'b0;
                end else begin
                    tx_stage_one[port] <= tx_grant[port];
                    tx_stage_two[port] <= tx_stage_one[port];
                    if (tx_stage_two[port]) begin
                        tx_out_valid[port] <= 1'b1;
                    end else if (tx_taken[port]) begin
                        tx_out_valid[port] <= 1'b0;
                    end
                end
            end

            always @(posedge clock) begin
                tx_parity_one[port] <= tx_read[port][0];
                tx_parity_two[port] <= tx_parity_one[port];
            end

            always @(posedge clock) begin
                if (tx_stage_two[port]) begin
                    tx_out[port] <= bank_data[(port & 6) + tx_parity_two[port]];
                end
            end

            // Gearbox pointers
            always @(posedge clock) begin
                if (reset | drop) begin
                    rx_write[port] <= 8'd0;
                    tx_read[port] <= 8'd0;
                end else begin
                    if (rx_grant[port]) begin
                        rx_write[port] <= rx_write[port] + 1'b1;
                    end
                    if (tx_grant[port]) begin
                        tx_read[port] <= tx_read[port] + 1'b1;
                    end
                end
            end

            // Walker pointers
            always @(posedge clock) begin
                if (reset | drop) begin
                    tx_assign[port] <= 8'd0;
                    rx_assign[port] <= 8'd0;
                end else begin
                    if (write_accept & (write_port == port)) begin
                        tx_assign[port] <= tx_assign[port] + (write_two ? 8'd2 : 8'd1);
                    end
                    if (read_accept & (read_port == port)) begin
                        rx_assign[port] <= rx_assign[port] + (read_two ? 8'd2 : 8'd1);
                    end
                end
            end

            // A beat leaves at most its two rows waiting, one in each bank of the pair, so
            // the rows done so far end at the older waiting row of this port.
            wire       row_even = row_valid[port & 6] & (row_port[port & 6] == ODD[0]);
            wire       row_odd = row_valid[(port & 6) + 1] & (row_port[(port & 6) + 1] == ODD[0]);
            wire [7:0] row_even_position = row_position[port & 6];
            wire [7:0] row_odd_position = row_position[(port & 6) + 1];
            wire       slot_even = slot_valid[port & 6] & (slot_port[port & 6] == ODD[0]);
            wire       slot_odd = slot_valid[(port & 6) + 1] & (slot_port[(port & 6) + 1] == ODD[0]);
            wire [7:0] slot_even_position = slot_position[port & 6];
            wire [7:0] slot_odd_position = slot_position[(port & 6) + 1];

            always @(posedge clock) begin
                if (reset | drop) begin
                    tx_filled[port] <= 8'd0;
                    rx_emptied[port] <= 8'd0;
                end else begin
                    if (row_even & row_odd) begin
                        tx_filled[port] <= (row_even_position + 1'b1 == row_odd_position) ? row_even_position : row_odd_position;
                    end else if (row_even) begin
                        tx_filled[port] <= row_even_position;
                    end else if (row_odd) begin
                        tx_filled[port] <= row_odd_position;
                    end else begin
                        tx_filled[port] <= tx_assign[port];
                    end
                    if (slot_even & slot_odd) begin
                        rx_emptied[port] <= (slot_even_position + 1'b1 == slot_odd_position) ? slot_even_position : slot_odd_position;
                    end else if (slot_even) begin
                        rx_emptied[port] <= slot_even_position;
                    end else if (slot_odd) begin
                        rx_emptied[port] <= slot_odd_position;
                    end else begin
                        rx_emptied[port] <= rx_assign[port];
                    end
                end
            end
        end
    endgenerate

    // BANKS
    wire [7:0]    bank_enable;
    wire [7:0]    bank_write;
    wire [63:0]   bank_address;
    wire [1023:0] bank_write_data;
    wire [1023:0] bank_read_data;
    reg  [7:0]    bank_reading;
    reg  [7:0]    walker_stage_one;
    reg  [7:0]    walker_stage_two;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
            localparam EVEN = bank - (bank % 2);
            localparam ODD = EVEN + 1;
            localparam integer PAIR = bank / 2;
            localparam integer PARITY = bank % 2;

            wire tx_even = tx_grant[EVEN] & (tx_read[EVEN][0] == PARITY[0]);
            wire tx_odd = tx_grant[ODD] & (tx_read[ODD][0] == PARITY[0]);
            wire rx_even = rx_grant[EVEN] & (rx_write[EVEN][0] == PARITY[0]);
            wire rx_odd = rx_grant[ODD] & (rx_write[ODD][0] == PARITY[0]);

            // Gearbox requests always win, so the free test uses requests, not grants.
            assign bank_free[bank] = ~((tx_request[EVEN] & (tx_read[EVEN][0] == PARITY[0]))
                                     | (tx_request[ODD] & (tx_read[ODD][0] == PARITY[0]))
                                     | (rx_request[EVEN] & (rx_write[EVEN][0] == PARITY[0]))
                                     | (rx_request[ODD] & (rx_write[ODD][0] == PARITY[0])));
            assign slot_issue[bank] = slot_valid[bank] & bank_free[bank] & (bank_turn[bank] | ~row_valid[bank]);
            assign row_issue[bank] = row_valid[bank] & bank_free[bank] & ~slot_issue[bank];

            // Rows entering from the walker
            wire       write_here = write_accept & write_banks[bank];
            wire       write_is_first = write_first[0] == PARITY[0];
            wire [7:0] write_position = write_is_first ? write_first : write_first + 1'b1;
            wire       read_is_first = read_first[0] == PARITY[0];
            wire       read_here = read_accept & (read_port[2:1] == PAIR[1:0]) & (read_two | read_is_first);
            wire [7:0] read_position = read_is_first ? read_first : read_first + 1'b1;

            always @(posedge clock) begin
                if (reset | drop) begin
                    row_valid[bank] <= 1'b0;
                end else begin
                    row_valid[bank] <= (row_valid[bank] & ~row_issue[bank]) | write_here;
                end
            end

            // Reads already accepted finish through a sata reset, because the walker
            // waits for their data.
            always @(posedge clock) begin
                if (reset) begin
                    slot_valid[bank] <= 1'b0;
                    bank_turn[bank] <= 1'b0;
                end else begin
                    slot_valid[bank] <= (slot_valid[bank] & ~slot_issue[bank]) | read_here;
                    if (slot_valid[bank] & row_valid[bank] & bank_free[bank]) begin
                        bank_turn[bank] <= ~bank_turn[bank];
                    end
                end
            end

            always @(posedge clock) begin
                if (write_here) begin
                    row_position[bank] <= write_position;
                    row_port[bank] <= write_port[0];
                    row_data[bank] <= (write_is_first & write_low) ? write_data[127:0] : write_data[255:128];
                end
                if (read_here) begin
                    slot_position[bank] <= read_position;
                    slot_port[bank] <= read_port[0];
                end
            end

            assign bank_enable[bank] = tx_even | tx_odd | rx_even | rx_odd | row_issue[bank] | slot_issue[bank];
            assign bank_write[bank] = rx_even | rx_odd | row_issue[bank];

            assign bank_address[8*bank+7:8*bank] = tx_even ? {1'b0, 1'b1, tx_read[EVEN][6:1]}
                                                 : tx_odd ? {1'b1, 1'b1, tx_read[ODD][6:1]}
                                                 : rx_even ? {1'b0, 1'b0, rx_write[EVEN][6:1]}
                                                 : rx_odd ? {1'b1, 1'b0, rx_write[ODD][6:1]}
                                                 : row_issue[bank] ? {row_port[bank], 1'b1, row_position[bank][6:1]}
                                                 : {slot_port[bank], 1'b0, slot_position[bank][6:1]};

            assign bank_write_data[128*bank+127:128*bank] = rx_even ? rx_hold[EVEN]
                                                          : rx_odd ? rx_hold[ODD]
                                                          : row_data[bank];

            always @(posedge clock) begin
                if (reset) begin
                    bank_reading[bank] <= 1'b0;
                    walker_stage_one[bank] <= 1'b0;
                    walker_stage_two[bank] <= 1'b0;
                end else begin
                    bank_reading[bank] <= bank_enable[bank] & ~bank_write[bank];
                    walker_stage_one[bank] <= slot_issue[bank];
                    walker_stage_two[bank] <= walker_stage_one[bank];
                end
            end

            always @(posedge clock) begin
                if (bank_reading[bank]) begin
                    bank_data[bank] <= bank_read_data[128*bank+127:128*bank];
                end
            end
        end
    endgenerate

    // STAGING BANKS
    nsb_sram_256x128 u_bank_0 (
        .clock      (clock),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[7:0]),
        .write_data (bank_write_data[127:0]),
        .read_data  (bank_read_data[127:0])
    );

    nsb_sram_256x128 u_bank_1 (
        .clock      (clock),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[15:8]),
        .write_data (bank_write_data[255:128]),
        .read_data  (bank_read_data[255:128])
    );

    nsb_sram_256x128 u_bank_2 (
        .clock      (clock),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[23:16]),
        .write_data (bank_write_data[383:256]),
        .read_data  (bank_read_data[383:256])
    );

    nsb_sram_256x128 u_bank_3 (
        .clock      (clock),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[31:24]),
        .write_data (bank_write_data[511:384]),
        .read_data  (bank_read_data[511:384])
    );

    nsb_sram_256x128 u_bank_4 (
        .clock      (clock),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_address[39:32]),
        .write_data (bank_write_data[639:512]),
        .read_data  (bank_read_data[639:512])
    );

    nsb_sram_256x128 u_bank_5 (
        .clock      (clock),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_address[47:40]),
        .write_data (bank_write_data[767:640]),
        .read_data  (bank_read_data[767:640])
    );

    nsb_sram_256x128 u_bank_6 (
        .clock      (clock),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_address[55:48]),
        .write_data (bank_write_data[895:768]),
        .read_data  (bank_read_data[895:768])
    );

    nsb_sram_256x128 u_bank_7 (
        .clock      (clock),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_address[63:56]),
        .write_data (bank_write_data[1023:896]),
        .read_data  (bank_read_data[1023:896])
    );

    // WALKER READ RETURN
    // The two rows of a beat can come back in either order, but never after a row
    // of the next beat, so a small queue of beat shapes is enough to pair them.
    // [2:0] bank of the first row, [3] low half used, [4] high half used
    wire [4:0]   shape;
    wire         shape_empty;
    wire [2:0]   first_bank = shape[2:0];
    wire [2:0]   second_bank = shape[2:0] ^ 3'd1;
    wire         shape_two = shape[3] & shape[4];
    wire         first_arrives = ~shape_empty & walker_stage_two[first_bank];
    wire         second_arrives = ~shape_empty & shape_two & walker_stage_two[second_bank];
    reg          first_held;
    reg          second_held;
    reg  [127:0] first_row;
    reg  [127:0] second_row;

    wire beat_done = ~shape_empty & (first_held | first_arrives) & (~shape_two | second_held | second_arrives);
    wire [127:0] first_data = first_held ? first_row : bank_data[first_bank];
    wire [127:0] second_data = second_held ? second_row : bank_data[second_bank];

    nsb_host_fifo #(
        .WIDTH(5),
        .DEPTH(4),
        .INDEX_WIDTH(2),
        .COUNT_WIDTH(3)
    ) u_read_shapes (
        .clock     (clock),
        .reset     (reset),
        .clear     (1'b0),
        .push      (read_accept),
        .push_data ({read_high, read_low, read_port[2:1], read_first[0]}),
        .pop       (beat_done),
        .head      (shape),
        .empty     (shape_empty),
        .full      (),
        .count     ()
    );

    always @(posedge clock) begin
        if (reset | beat_done) begin
            first_held <= 1'b0;
            second_held <= 1'b0;
        end else begin
            if (first_arrives) begin
                first_held <= 1'b1;
            end
            if (second_arrives) begin
                second_held <= 1'b1;
            end
        end
    end

    always @(posedge clock) begin
        if (first_arrives) begin
            first_row <= bank_data[first_bank];
        end
        if (second_arrives) begin
            second_row <= bank_data[second_bank];
        end
    end

    assign read_return_valid = beat_done;
    assign read_return_data[127:0] = shape[3] ? first_data : 128'd0;
    assign read_return_data[255:128] = ~shape[3] ? first_data
                                     : shape[4] ? second_data : 128'd0;

    assign busy = (rx_hold_valid != 8'd0) | (tx_out_valid != 8'd0) | (tx_stage_one != 8'd0)
                | (tx_stage_two != 8'd0) | (row_valid != 8'd0) | (slot_valid != 8'd0)
                | (walker_stage_one != 8'd0) | (walker_stage_two != 8'd0) | ~shape_empty
                | (ring_used != 8'd0);

endmodule
