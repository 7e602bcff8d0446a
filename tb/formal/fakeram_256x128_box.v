module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  // Read data is free in every cycle, so the proofs hold for any table contents.
  (* anyseq *) wire [127:0] read_data;

  assign rd_out = read_data;

endmodule
