// Two-entry skid buffer of a request input, whose entry 0 is the input register.
module udr_skid #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             ready_reset_n,
  input  logic             reset_n,
  input  logic             open,       // the logic behind is ready for traffic
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  input  logic             head_take
);

  logic accept;
  logic load_head;
  logic load_next;
  logic next_valid_new;
  logic [4:0] reset_history;  // assertions only
  logic reset_seen;  // assertions only

  assign accept = in_valid && in_ready;
  assign load_head = head_take || !head_valid;
  assign load_next = head_valid && !head_take && !next_valid;
  assign next_valid_new = !head_take && (next_valid || (head_valid && accept));

  // READY
  // Ready comes from a flop and is high only while entry 1 is free, so a request
  // accepted in the cycle that the head stalls still has a place.
  always_ff @(posedge clk) begin
    if (!ready_reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open && !next_valid_new;
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (load_head) begin
        head_valid <= next_valid || accept;
      end
      next_valid <= next_valid_new;
    end
  end

  // ENTRIES
  // The entries load whenever their slot is free, valid or not, which keeps the
  // input valid off the enables of the data flops. They are reset because the
  // dispatch decision hashes the head key whether or not the head is valid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_data <= '0;
      next_data <= '0;
    end else begin
      if (load_head) begin
        head_data <= next_valid ? next_data : in_data;
      end
      if (load_next) begin
        next_data <= in_data;
      end
    end
  end

  // CHECKS
  // Registers may start in any state, and so may the reset synchronizer,
  // which can give a short false reset before the real one. Checks
  // therefore wait until this block has been held in reset for five edges.
  // The flags start only in simulation, and nothing in hardware reads them.
  initial begin
    reset_history = '1;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_history <= {reset_history[3:0], reset_n};
    if (reset_history == '0) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      assert (!(head_take && !head_valid))
        else $error("skid buffer taken while empty");
      assert (!(accept && next_valid))
        else $error("skid buffer accepted while full");
    end
  end

endmodule
