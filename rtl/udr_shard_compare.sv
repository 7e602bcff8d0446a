// Compare stage of one shard: forward, key compare, victim choice and per-way precompute.
module udr_shard_compare
  import udr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        check_enable,  // assertions only
  input  logic                        read_valid,
  input  udr_op_t                     read_op,
  input  logic                        read_forward,
  input  udr_entry_t [NUM_WAYS-1:0]   read_data,
  input  udr_entry_t [NUM_WAYS-1:0]   update_ways,
  input  logic [TIMEOUT_WIDTH-1:0]    timeout,
  input  logic [AGE_LIMIT_WIDTH-1:0]  age_limit,
  input  logic [RETRY_WIDTH-1:0]      retry_limit,

  output logic                        compare_valid,
  output udr_op_t                     compare_op,
  output udr_entry_t [NUM_WAYS-1:0]   compare_ways,
  output logic [NUM_WAYS-1:0]         compare_hit,
  output logic [NUM_WAYS-1:0]         compare_victim,
  output logic                        compare_full,
  output logic                        compare_idle,
  output logic [PSN_WIDTH-1:0]        compare_next,
  output logic                        compare_accept,
  output logic                        compare_moved,
  output logic [SACK_WIDTH-1:0]       compare_bitmap,
  output logic [NUM_WAYS-1:0]         compare_retransmit,
  output logic [NUM_WAYS-1:0]         compare_giveup,
  output logic [NUM_WAYS-1:0]         compare_aged,
  output logic [TIME_WIDTH-1:0]       compare_deadline
);

  udr_entry_t [NUM_WAYS-1:0]                ways;
  logic [NUM_WAYS-1:0]                      hit;
  logic [NUM_WAYS-1:0]                      idle;
  logic [NUM_WAYS-1:0]                      full;
  logic [NUM_WAYS-1:0][AGE_WIDTH-1:0]       idle_age;
  logic [NUM_WAYS-1:0]                      accept;
  logic [NUM_WAYS-1:0]                      moved;
  logic [NUM_WAYS-1:0][SACK_WIDTH-1:0]      aligned;
  logic [NUM_WAYS-1:0]                      retransmit;
  logic [NUM_WAYS-1:0]                      giveup;
  logic [NUM_WAYS-1:0]                      aged;

  logic [NUM_WAYS-1:0]                      free;
  logic [NUM_WAYS-1:0]                      candidate;
  logic [NUM_WAYS-1:0]                      oldest_idle;
  logic [NUM_WAYS-1:0]                      victim;

  logic                                     hit_full;
  logic                                     hit_idle;
  logic [PSN_WIDTH-1:0]                     hit_next;
  logic                                     hit_accept;
  logic                                     hit_moved;
  logic [SACK_WIDTH-1:0]                    hit_bitmap;

  // FORWARD
  // A read two cycles after the previous read of the same set misses that
  // operation's write-back, so the update register stands in for the SRAMs.
  assign ways = read_forward ? update_ways : read_data;

  // WAY TESTS
  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
    udr_shard_way_check u_check (
      .entry       (ways[way]),
      .key         (read_op.key),
      .ack_psn     (read_op.psn),
      .ack_sack    (read_op.sack),
      .now         (read_op.now),
      .age_limit   (age_limit),
      .retry_limit (retry_limit),
      .hit         (hit[way]),
      .idle        (idle[way]),
      .full        (full[way]),
      .idle_age    (idle_age[way]),
      .accept      (accept[way]),
      .moved       (moved[way]),
      .aligned     (aligned[way]),
      .retransmit  (retransmit[way]),
      .giveup      (giveup[way]),
      .aged        (aged[way])
    );

    assign free[way] = !ways[way].valid;
    assign candidate[way] = ways[way].valid && idle[way];
  end

  // VICTIM
  // The lowest free way wins. Otherwise the idle way with the largest idle
  // age wins, ties going to the lower way.
  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      oldest_idle[way] = candidate[way];
      for (int other = 0; other < NUM_WAYS; other++) begin
        if (other < way) begin
          oldest_idle[way] = oldest_idle[way] && !(candidate[other] && (idle_age[other] >= idle_age[way]));
        end else if (other > way) begin
          oldest_idle[way] = oldest_idle[way] && !(candidate[other] && (idle_age[other] > idle_age[way]));
        end
      end
    end
  end

  always_comb begin
    victim = '0;
    if (free != '0) begin
      victim = free & ~(free - 1'b1);
    end else begin
      victim = oldest_idle;
    end
  end

  // HIT WAY SELECT
  always_comb begin
    hit_full = 1'b0;
    hit_idle = 1'b0;
    hit_next = '0;
    hit_accept = 1'b0;
    hit_moved = 1'b0;
    hit_bitmap = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      hit_full = hit_full | (hit[way] & full[way]);
      hit_idle = hit_idle | (hit[way] & idle[way]);
      hit_next = hit_next | ({PSN_WIDTH{hit[way]}} & ways[way].next);
      hit_accept = hit_accept | (hit[way] & accept[way]);
      hit_moved = hit_moved | (hit[way] & moved[way]);
      hit_bitmap = hit_bitmap | ({SACK_WIDTH{hit[way]}} & aligned[way]);
    end
  end

  // COMPARE REGISTER
  // Control bits are cleared while the stage is empty so that an unread SRAM
  // output never reaches them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
      compare_hit <= '0;
      compare_victim <= '0;
      compare_full <= 1'b0;
      compare_idle <= 1'b0;
      compare_accept <= 1'b0;
      compare_moved <= 1'b0;
      compare_retransmit <= '0;
      compare_giveup <= '0;
      compare_aged <= '0;
    end else begin
      compare_valid <= read_valid;
      compare_hit <= hit & {NUM_WAYS{read_valid}};
      compare_victim <= victim & {NUM_WAYS{read_valid}};
      compare_full <= hit_full && read_valid;
      compare_idle <= hit_idle && read_valid;
      compare_accept <= hit_accept && read_valid;
      compare_moved <= hit_moved && read_valid;
      compare_retransmit <= retransmit & {NUM_WAYS{read_valid}};
      compare_giveup <= giveup & {NUM_WAYS{read_valid}};
      compare_aged <= aged & {NUM_WAYS{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      compare_op <= read_op;
      compare_ways <= ways;
      compare_next <= hit_next;
      compare_bitmap <= hit_bitmap;
      compare_deadline <= read_op.now + TIME_WIDTH'(timeout);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable && read_valid) begin
      assert ($onehot0(hit))
        else $error("key present in more than one way of a set");
    end
  end

endmodule
