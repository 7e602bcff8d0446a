// One shard of the reliability table: four ways of 256 sets with their request pipeline.
module udr_shard
  import udr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SHARD_SCAN_CHAINS-1:0] scan_in,
  output logic [SHARD_SCAN_CHAINS-1:0] scan_out,

  input  logic [TIME_WIDTH-1:0]       cfg_now,
  input  logic [TIMEOUT_WIDTH-1:0]    cfg_timeout,
  input  logic [AGE_LIMIT_WIDTH-1:0]  cfg_age_limit,
  input  logic [RETRY_WIDTH-1:0]      cfg_retry_limit,

  input  logic                        snd_in_valid,
  input  logic [KEY_WIDTH-1:0]        snd_in_key,
  input  logic [SET_WIDTH-1:0]        snd_in_set,
  input  logic [TAG_WIDTH-1:0]        snd_in_tag,
  input  logic                        snd_in_first,
  input  logic                        ack_in_valid,
  input  logic [KEY_WIDTH-1:0]        ack_in_key,
  input  logic [SET_WIDTH-1:0]        ack_in_set,
  input  logic [PSN_WIDTH-1:0]        ack_in_psn,
  input  logic [SACK_WIDTH-1:0]       ack_in_sack,
  input  logic                        swp_in_valid,
  input  logic [SET_WIDTH-1:0]        swp_in_set,

  output logic                        snd_out_valid,
  output logic [TAG_WIDTH-1:0]        snd_out_tag,
  output logic [PSN_WIDTH-1:0]        snd_out_psn,
  output logic [STATUS_WIDTH-1:0]     snd_out_status,
  output logic                        rtx_out_valid,
  output logic [KEY_WIDTH-1:0]        rtx_out_key,
  output logic [PSN_WIDTH-1:0]        rtx_out_psn,
  output logic                        swp_done,
  output logic [2:0]                  swp_rtx_count,
  output logic                        snd_pop,
  output logic                        ack_pop,
  output logic                        init_done,
  output logic                        evt_ack_drop,
  output logic [2:0]                  evt_giveup_count
);

  logic                        reset_n;
  logic                        check_enable;
  logic [4:0]                  reset_history;  // assertions only
  logic                        reset_seen;  // assertions only

  logic                        in_snd_valid;
  logic [KEY_WIDTH-1:0]        in_snd_key;
  logic [SET_WIDTH-1:0]        in_snd_set;
  logic [TAG_WIDTH-1:0]        in_snd_tag;
  logic                        in_snd_first;
  logic                        in_ack_valid;
  logic [KEY_WIDTH-1:0]        in_ack_key;
  logic [SET_WIDTH-1:0]        in_ack_set;
  logic [PSN_WIDTH-1:0]        in_ack_psn;
  logic [SACK_WIDTH-1:0]       in_ack_sack;
  logic                        in_swp_valid;
  logic [SET_WIDTH-1:0]        in_swp_set;
  logic [TIME_WIDTH-1:0]       now;
  logic [TIMEOUT_WIDTH-1:0]    timeout;
  logic [AGE_LIMIT_WIDTH-1:0]  age_limit;
  logic [RETRY_WIDTH-1:0]      retry_limit;

  logic                        issue_valid;
  udr_op_t                     issue_op;
  logic                        read_valid;
  udr_op_t                     read_op;
  logic                        read_forward;
  udr_entry_t [NUM_WAYS-1:0]   read_data;

  logic                        compare_valid;
  udr_op_t                     compare_op;
  udr_entry_t [NUM_WAYS-1:0]   compare_ways;
  logic [NUM_WAYS-1:0]         compare_hit;
  logic [NUM_WAYS-1:0]         compare_victim;
  logic                        compare_full;
  logic                        compare_idle;
  logic [PSN_WIDTH-1:0]        compare_next;
  logic                        compare_accept;
  logic                        compare_moved;
  logic [SACK_WIDTH-1:0]       compare_bitmap;
  logic [NUM_WAYS-1:0]         compare_retransmit;
  logic [NUM_WAYS-1:0]         compare_giveup;
  logic [NUM_WAYS-1:0]         compare_aged;
  logic [TIME_WIDTH-1:0]       compare_deadline;

  logic [SET_WIDTH-1:0]        update_set;
  udr_entry_t [NUM_WAYS-1:0]   update_ways;
  logic [NUM_WAYS-1:0]         update_write;
  logic [NUM_WAYS-1:0]         update_retransmit;
  logic                        update_sweep;
  logic                        table_ready;
  logic [NUM_WAYS-1:0][KEY_WIDTH-1:0] update_keys;
  logic [NUM_WAYS-1:0][PSN_WIDTH-1:0] update_oldest;
  logic                        staging_empty;

  // SCAN
  // Chains are stitched after placement, so the ports stay unconnected here.
  assign scan_out = '0;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CHECK ENABLE
  // Registers may start in any state, and the five reset flops from the
  // synchronizer to here may give a short false reset before the real one.
  // Checks therefore wait until the shard has been held in reset for five
  // edges. The flags start only in simulation, and nothing in hardware
  // reads them.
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

  assign check_enable = reset_n && reset_seen;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_snd_valid <= 1'b0;
      in_ack_valid <= 1'b0;
      in_swp_valid <= 1'b0;
    end else begin
      in_snd_valid <= snd_in_valid;
      in_ack_valid <= ack_in_valid;
      in_swp_valid <= swp_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_snd_key <= snd_in_key;
    in_snd_set <= snd_in_set;
    in_snd_tag <= snd_in_tag;
    in_snd_first <= snd_in_first;
    in_ack_key <= ack_in_key;
    in_ack_set <= ack_in_set;
    in_ack_psn <= ack_in_psn;
    in_ack_sack <= ack_in_sack;
    in_swp_set <= swp_in_set;
  end

  // Configuration is reloaded every cycle, so it needs no reset.
  always_ff @(posedge clk) begin
    now <= cfg_now;
    timeout <= cfg_timeout;
    age_limit <= cfg_age_limit;
    retry_limit <= cfg_retry_limit;
  end

  // ISSUE
  udr_shard_issue u_issue (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .table_ready   (table_ready),
    .in_snd_valid  (in_snd_valid),
    .in_snd_key    (in_snd_key),
    .in_snd_set    (in_snd_set),
    .in_snd_tag    (in_snd_tag),
    .in_snd_first  (in_snd_first),
    .in_ack_valid  (in_ack_valid),
    .in_ack_key    (in_ack_key),
    .in_ack_set    (in_ack_set),
    .in_ack_psn    (in_ack_psn),
    .in_ack_sack   (in_ack_sack),
    .now           (now),
    .in_swp_valid  (in_swp_valid),
    .in_swp_set    (in_swp_set),
    .compare_valid (compare_valid),
    .compare_sweep (compare_valid && compare_op.sweep),
    .compare_set   (compare_op.set),
    .update_sweep  (update_sweep),
    .staging_empty (staging_empty),
    .issue_valid   (issue_valid),
    .issue_op      (issue_op),
    .read_valid    (read_valid),
    .read_op       (read_op),
    .read_forward  (read_forward),
    .snd_pop       (snd_pop),
    .ack_pop       (ack_pop)
  );

  // MEMORY
  udr_shard_memory u_memory (
    .clk          (clk),
    .reset_n      (reset_n),
    .check_enable (check_enable),
    .read_enable  (issue_valid),
    .read_set     (issue_op.set),
    .write_enable (update_write),
    .write_set    (update_set),
    .write_data   (update_ways),
    .read_data    (read_data),
    .table_ready  (table_ready),
    .init_done    (init_done)
  );

  // COMPARE
  udr_shard_compare u_compare (
    .clk                (clk),
    .reset_n            (reset_n),
    .check_enable       (check_enable),
    .read_valid         (read_valid),
    .read_op            (read_op),
    .read_forward       (read_forward),
    .read_data          (read_data),
    .update_ways        (update_ways),
    .timeout            (timeout),
    .age_limit          (age_limit),
    .retry_limit        (retry_limit),
    .compare_valid      (compare_valid),
    .compare_op         (compare_op),
    .compare_ways       (compare_ways),
    .compare_hit        (compare_hit),
    .compare_victim     (compare_victim),
    .compare_full       (compare_full),
    .compare_idle       (compare_idle),
    .compare_next       (compare_next),
    .compare_accept     (compare_accept),
    .compare_moved      (compare_moved),
    .compare_bitmap     (compare_bitmap),
    .compare_retransmit (compare_retransmit),
    .compare_giveup     (compare_giveup),
    .compare_aged     (compare_aged),
    .compare_deadline   (compare_deadline)
  );

  // UPDATE
  udr_shard_update u_update (
    .clk                (clk),
    .reset_n            (reset_n),
    .compare_valid      (compare_valid),
    .compare_op         (compare_op),
    .compare_ways       (compare_ways),
    .compare_hit        (compare_hit),
    .compare_victim     (compare_victim),
    .compare_full       (compare_full),
    .compare_idle       (compare_idle),
    .compare_next       (compare_next),
    .compare_accept     (compare_accept),
    .compare_moved      (compare_moved),
    .compare_bitmap     (compare_bitmap),
    .compare_retransmit (compare_retransmit),
    .compare_giveup     (compare_giveup),
    .compare_aged     (compare_aged),
    .compare_deadline   (compare_deadline),
    .update_set         (update_set),
    .update_ways        (update_ways),
    .update_write       (update_write),
    .update_retransmit  (update_retransmit),
    .update_sweep       (update_sweep),
    .snd_out_valid      (snd_out_valid),
    .snd_out_tag        (snd_out_tag),
    .snd_out_psn        (snd_out_psn),
    .snd_out_status     (snd_out_status),
    .evt_ack_drop       (evt_ack_drop),
    .swp_done           (swp_done),
    .swp_rtx_count      (swp_rtx_count),
    .evt_giveup_count   (evt_giveup_count)
  );

  // RETRANSMIT STAGING
  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_staging
    assign update_keys[way] = update_ways[way].key;
    assign update_oldest[way] = update_ways[way].oldest;
  end

  udr_shard_retransmit u_retransmit (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .load          (update_sweep),
    .load_flags    (update_retransmit),
    .load_keys     (update_keys),
    .load_psns     (update_oldest),
    .rtx_out_valid (rtx_out_valid),
    .rtx_out_key   (rtx_out_key),
    .rtx_out_psn   (rtx_out_psn),
    .empty         (staging_empty)
  );

endmodule
