// Result or retransmit buffer of one shard at the merge, a head register with a ring behind it.
module udr_merge_buffer #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   in_valid,
  input  logic [WIDTH-1:0]       in_data,
  input  logic                   pop,
  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data
);

  localparam int RING_DEPTH = DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(RING_DEPTH);
  localparam int COUNT_WIDTH = $clog2(RING_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(RING_DEPTH - 1);

  logic                   head_valid;
  logic [WIDTH-1:0]       head_data;

  logic [WIDTH-1:0]       ring_data [RING_DEPTH];
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [COUNT_WIDTH-1:0] ring_count;
  logic                   ring_empty;

  logic                   head_refill;
  logic                   head_from_input;
  logic                   ring_push;
  logic                   head_from_ring;
  logic                   head_load;
  logic [WIDTH-1:0]       ring_head_data;
  logic [4:0]             reset_history;  // assertions only
  logic                   reset_seen;  // assertions only

  // CANDIDATE
  // With the head register empty the incoming entry is offered in the same cycle.
  assign out_valid = head_valid || in_valid;
  assign out_data = head_valid ? head_data : in_data;

  // MOVES
  assign ring_empty = (ring_count == '0);
  assign head_refill = head_valid && pop && !ring_empty;
  assign head_from_input = in_valid && (head_valid ? (pop && ring_empty) : !pop);
  assign ring_push = in_valid && head_valid && !(pop && ring_empty);

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (head_valid) begin
      if (pop) begin
        head_valid <= !ring_empty || in_valid;
      end
    end else begin
      head_valid <= in_valid && !pop;
    end
  end

  always_comb begin
    ring_head_data = '0;
    for (int index = 0; index < RING_DEPTH; index++) begin
      if (read_index == INDEX_WIDTH'(index)) begin
        ring_head_data = ring_data[index];
      end
    end
  end

  // The source of the head register is known before the merge decides. Only
  // the load enable waits for the pop.
  assign head_from_ring = head_valid && !ring_empty;
  assign head_load = head_refill || head_from_input;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_from_ring ? ring_head_data : in_data;
    end
  end

  // RING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= '0;
      write_index <= '0;
      ring_count <= '0;
    end else begin
      if (head_refill) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (ring_push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      ring_count <= ring_count + COUNT_WIDTH'(ring_push) - COUNT_WIDTH'(head_refill);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_data[write_index] <= in_data;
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
      assert (!(ring_push && !head_refill && (ring_count == COUNT_WIDTH'(RING_DEPTH))))
        else $error("merge buffer overflow");
      assert (!(pop && !out_valid))
        else $error("merge buffer popped while empty");
    end
  end

endmodule
