// Reset synchronizer whose assertion and release both follow the clock.
module udr_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic ready_reset_n,  // clears the ready flop of the domain
  output logic reset_n         // clears everything else, one edge later
);

  udr_sync u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (ready_reset_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= ready_reset_n;
  end

endmodule
