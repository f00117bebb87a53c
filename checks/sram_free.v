// Staging and tag context SRAM wrapper with a free read port, for the proofs.
module nsb_sram_256x128 (
  input          clock,
  input          enable,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);

  (* anyseq *) wire [127:0] any_data;

  assign read_data = any_data;

endmodule
