// Arrival order of the entries waiting at the merge, kept as a queue of per-cycle shard masks.
module udr_merge_order #(
  parameter int COUNT  = 8,
  parameter int GROUPS = 64   // entries that can wait at once
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [COUNT-1:0] arrivals,
  input  logic             take,
  output logic [COUNT-1:0] win
);

  // Each group holds the shards whose entries reached the merge in one cycle.
  // A shard's oldest waiting entry belongs to the oldest group that names the
  // shard, so the lowest shard of the oldest group is the oldest entry, with
  // ties to the lower shard. Every group names at least one waiting entry,
  // which bounds the queue by the number of entries.
  localparam int RING_DEPTH = 2 ** $clog2(GROUPS - 1);
  localparam int INDEX_WIDTH = $clog2(RING_DEPTH);

  logic                   head_valid;
  logic [COUNT-1:0]       head_group;
  logic [COUNT-1:0]       ring_group [RING_DEPTH];
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH:0]   ring_count;
  logic                   ring_empty;

  logic [COUNT-1:0]       current;
  logic [COUNT-1:0]       lowest;
  logic [COUNT-1:0]       remaining;
  logic                   head_done;
  logic                   ring_pop;
  logic                   ring_push;
  logic [4:0]             reset_history;  // assertions only
  logic                   reset_seen;  // assertions only

  // CHOICE
  // With nothing waiting, this cycle's arrivals form the oldest group.
  assign current = head_valid ? head_group : arrivals;

  always_comb begin
    lowest = '0;
    for (int shard = COUNT - 1; shard >= 0; shard--) begin
      if (current[shard]) begin
        lowest = '0;
        lowest[shard] = 1'b1;
      end
    end
  end

  assign win = take ? lowest : '0;
  assign remaining = current & ~win;

  // QUEUE MOVES
  assign ring_empty = (ring_count == '0);
  assign head_done = (remaining == '0);
  assign ring_pop = head_valid && head_done && !ring_empty;
  assign ring_push = head_valid && (arrivals != '0) && !(head_done && ring_empty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_group <= '0;
    end else if (!head_done) begin
      head_valid <= 1'b1;
      head_group <= remaining;
    end else if (ring_pop) begin
      head_valid <= 1'b1;
      head_group <= ring_group[read_index];
    end else if (head_valid) begin
      head_valid <= (arrivals != '0);
      head_group <= arrivals;
    end else begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= '0;
      write_index <= '0;
      ring_count <= '0;
    end else begin
      if (ring_pop) begin
        read_index <= read_index + 1'b1;
      end
      if (ring_push) begin
        write_index <= write_index + 1'b1;
      end
      ring_count <= ring_count + (INDEX_WIDTH + 1)'(ring_push) - (INDEX_WIDTH + 1)'(ring_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring_group[write_index] <= arrivals;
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
      assert (!(ring_push && !ring_pop && (ring_count == (INDEX_WIDTH + 1)'(RING_DEPTH))))
        else $error("merge order queue overflow");
    end
  end

endmodule
