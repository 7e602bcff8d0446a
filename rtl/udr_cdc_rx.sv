// Receiving half of the four-phase handshake that carries a word from the other clock.
module udr_cdc_rx #(
  parameter int             WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             req_async,
  input  logic [WIDTH-1:0] hold_data,
  output logic             ack,
  output logic [WIDTH-1:0] data_out,
  output logic             captured
);

  logic req;

  udr_sync u_req_sync (
    .clk      (clk),
    .data_in  (req_async),
    .data_out (req)
  );

  assign captured = reset_n && req && !ack;

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack <= 1'b0;
    end else if (captured) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  // CAPTURED WORD
  // The sender holds its word stable from before req rises until after the
  // synchronized ack falls. The word is sampled only while req is seen high.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_out <= RESET_VALUE;
    end else if (captured) begin
      data_out <= hold_data;
    end
  end

endmodule
