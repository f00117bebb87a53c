module shape_fifo_check (
  input           clock,
  input           reset,
  input           drop,
  input  [7:0]    rx_row_valid,
  input  [1023:0] rx_row_data,
  input  [7:0]    tx_row_ready,
  input           write_valid,
  input  [2:0]    write_port,
  input           write_low,
  input           write_high,
  input  [255:0]  write_data,
  input           read_valid,
  input  [2:0]    read_port,
  input           read_low,
  input           read_high
);

  wire [2:0] fill;
  reg        started = 1'b0;

  nsb_staging u_staging (
    .clock             (clock),
    .reset             (reset),
    .drop              (drop),
    .rx_row_valid      (rx_row_valid),
    .rx_row_ready      (),
    .rx_row_data       (rx_row_data),
    .tx_row_valid      (),
    .tx_row_ready      (tx_row_ready),
    .tx_row_data       (),
    .write_valid       (write_valid),
    .write_ready       (),
    .write_port        (write_port),
    .write_low         (write_low),
    .write_high        (write_high),
    .write_data        (write_data),
    .read_valid        (read_valid),
    .read_ready        (),
    .read_port         (read_port),
    .read_low          (read_low),
    .read_high         (read_high),
    .read_return_valid (),
    .read_return_data  (),
    .rx_write_pointers (),
    .tx_read_pointers  (),
    .busy              (),
    .\u_read_shapes.fill (fill)
  );

  // PROPERTY
  // From one reset on, with every input free, the read-shape FIFO never
  // holds four beats, so its full test never refuses a push.
  always @(posedge clock) begin
    started <= 1'b1;
    if (!started)
      assume (reset);
    if (started && !reset)
      assert (fill != 3'd4);
  end

endmodule
