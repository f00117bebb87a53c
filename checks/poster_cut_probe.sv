// Counts the poster's allocations, cancels and reset cuts, and fails on an allocation that meets either for its tag.
module poster_cut_probe (
  input         clock,
  input         reset,
  input         host_reset,
  input         sata_reset,
  input [255:0] allocate_hit,
  input [255:0] cancel_hit,
  input [255:0] context_valid,
  input [255:0] is_flush,
  input [255:0] port_seen,
  input [255:0] data_seen
);

  wire [255:0] host_cut = {256{host_reset | sata_reset}} & context_valid & ~is_flush & ~(data_seen & port_seen);

  longint allocations = 0;
  longint cancels = 0;
  longint cut_cycles = 0;
  longint meetings = 0;

  always @(posedge clock) begin
    if (!reset) begin
      if (allocate_hit != 0)
        allocations++;
      if (cancel_hit != 0)
        cancels++;
      if (host_cut != 0)
        cut_cycles++;
      if ((allocate_hit & (cancel_hit | host_cut)) != 0) begin
        meetings++;
        $error("poster: allocation of a tag meets its cancel or reset cut (%h)", allocate_hit);
      end
    end
  end

  final
    $display("POSTER PROBE %0d allocations, %0d cancels, %0d cycles with reset cuts, %0d meetings", allocations, cancels,
             cut_cycles, meetings);

endmodule

bind nsb_completion poster_cut_probe u_poster_cut_probe (
  .clock         (clock),
  .reset         (reset),
  .host_reset    (host_reset),
  .sata_reset    (sata_reset),
  .allocate_hit  (allocate_hit),
  .cancel_hit    (cancel_hit),
  .context_valid (context_valid),
  .is_flush      (is_flush),
  .port_seen     (port_seen),
  .data_seen     (data_seen)
);
