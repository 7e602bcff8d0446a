// Sending half of the four-phase handshake that carries a word to the other clock.
module udr_cdc_tx #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack_async,
  output logic             req,
  output logic [WIDTH-1:0] hold_data,
  output logic             done
);

  logic ack;
  logic load;

  udr_sync u_ack_sync (
    .clk      (clk),
    .data_in  (ack_async),
    .data_out (ack)
  );

  assign load = reset_n && !req && !ack;
  assign done = reset_n && req && ack;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (done) begin
      req <= 1'b0;
    end
  end

  // HOLDING REGISTER
  // The holding register has no reset. The receiver may still be capturing it
  // while this side is in reset, and it changes only while req and the
  // synchronized ack are both low.
  always_ff @(posedge clk) begin
    if (load) begin
      hold_data <= data_in;
    end
  end

endmodule
