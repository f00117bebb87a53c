// Splits the FIS words from the disk into one event per FIS and the data dwords of Data FISes.
module nsb_port_receive (
    input             clock,
    input             reset,

    input             word_valid,
    input             word_last,
    input      [31:0] word_data,

    output reg        event_register,     // D2H Register FIS
    output reg        event_activate,     // DMA Activate
    output reg        event_setup,        // DMA Setup
    output reg        event_device_bits,  // Set Device Bits
    output reg        event_pio_setup,    // PIO Setup
    output reg        event_data_end,     // last dword of a Data FIS

    // Fields of the FIS that ended, valid in the cycle of its event
    output reg        event_failed,       // status ERR
    output reg        event_busy,         // status BSY
    output reg [1:0]  event_error,        // error register UNC and IDNF
    output reg        event_direction,    // DMA Setup D bit
    output reg        event_auto,         // DMA Setup A bit
    output reg [31:0] event_second,       // dword 1: tag or completed tags
    output reg [25:0] event_count,        // DMA Setup transfer count in bytes

    output            data_valid,
    output            data_first,
    output     [31:0] data_word
);

    localparam TYPE_REGISTER = 8'h34;
    localparam TYPE_ACTIVATE = 8'h39;
    localparam TYPE_SETUP = 8'h41;
    localparam TYPE_DATA = 8'h46;
    localparam TYPE_DEVICE_BITS = 8'hA1;
    localparam TYPE_PIO_SETUP = 8'h5F;

    // POSITION IN THE FIS
    reg [2:0] index;                      // saturates at 7
    reg [7:0] type_saved;

    wire       starting = index == 3'd0;
    wire [7:0] fis_type = starting ? word_data[7:0] : type_saved;
    wire       ending = word_valid & word_last;

    always @(posedge clock) begin
        if (reset) begin
            index <= 3'd0;
        end else if (word_valid) begin
            if (word_last) begin
                index <= 3'd0;
            end else if (index != 3'd7) begin
                index <= index + 3'd1;
            end
        end
    end

    // FIELDS
    // A FIS ends at the earliest one cycle after the previous one, so these
    // hold while the control logic takes the event.
    always @(posedge clock) begin
        if (word_valid & starting) begin
            type_saved <= word_data[7:0];
            event_failed <= word_data[16];
            event_busy <= word_data[23];
            event_error <= {word_data[30], word_data[28]};
            event_direction <= word_data[13];
            event_auto <= word_data[15];
        end
        if (word_valid & (index == 3'd1)) begin
            event_second <= word_data;
        end
        if (word_valid & (index == 3'd5)) begin
            event_count <= word_data[25:0];
        end
    end

    // EVENTS
    always @(posedge clock) begin
        if (reset) begin
            event_register <= 1'b0;
            event_activate <= 1'b0;
            event_setup <= 1'b0;
            event_device_bits <= 1'b0;
            event_pio_setup <= 1'b0;
            event_data_end <= 1'b0;
        end else begin
            event_register <= ending & (fis_type == TYPE_REGISTER);
            event_activate <= ending & (fis_type == TYPE_ACTIVATE);
            event_setup <= ending & (fis_type == TYPE_SETUP);
            event_device_bits <= ending & (fis_type == TYPE_DEVICE_BITS);
            event_pio_setup <= ending & (fis_type == TYPE_PIO_SETUP);
            event_data_end <= ending & (fis_type == TYPE_DATA);
        end
    end

    // DATA DWORDS
    assign data_valid = word_valid & ~starting & (type_saved == TYPE_DATA);
    assign data_first = index == 3'd1;
    assign data_word = word_data;

endmodule
