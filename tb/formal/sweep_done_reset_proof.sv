module sweep_done_reset_proof
  import udr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,          // the block's reset port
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
  input  logic [SET_WIDTH-1:0]        swp_in_set
);

  logic                        snd_out_valid;
  logic [TAG_WIDTH-1:0]        snd_out_tag;
  logic [PSN_WIDTH-1:0]        snd_out_psn;
  logic [STATUS_WIDTH-1:0]     snd_out_status;
  logic                        rtx_out_valid;
  logic [KEY_WIDTH-1:0]        rtx_out_key;
  logic [PSN_WIDTH-1:0]        rtx_out_psn;
  logic                        swp_done;
  logic [2:0]                  swp_rtx_count;
  logic                        snd_pop;
  logic                        ack_pop;
  logic                        init_done;
  logic                        evt_ack_drop;
  logic [2:0]                  evt_giveup_count;
  logic [3:0]                  scan_out;

  // CORE RESET PIPELINE
  // As in the top: synchronizer, then two flops to the shard pins.
  logic core_ready_reset_n;
  logic core_reset_n;
  logic shard_reset_stage;
  logic shard_reset_n;

  udr_reset_sync u_core_reset (
    .clk           (clk),
    .reset_in_n    (rst_n),
    .ready_reset_n (core_ready_reset_n),
    .reset_n       (core_reset_n)
  );

  always_ff @(posedge clk) begin
    shard_reset_stage <= core_ready_reset_n;
    shard_reset_n <= shard_reset_stage;
  end

  udr_shard dut (
    .clk              (clk),
    .rst_n            (shard_reset_n),
    .scan_en          (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .cfg_now          (cfg_now),
    .cfg_timeout      (cfg_timeout),
    .cfg_age_limit    (cfg_age_limit),
    .cfg_retry_limit  (cfg_retry_limit),
    .snd_in_valid     (snd_in_valid),
    .snd_in_key       (snd_in_key),
    .snd_in_set       (snd_in_set),
    .snd_in_tag       (snd_in_tag),
    .snd_in_first     (snd_in_first),
    .ack_in_valid     (ack_in_valid),
    .ack_in_key       (ack_in_key),
    .ack_in_set       (ack_in_set),
    .ack_in_psn       (ack_in_psn),
    .ack_in_sack      (ack_in_sack),
    .swp_in_valid     (swp_in_valid),
    .swp_in_set       (swp_in_set),
    .snd_out_valid    (snd_out_valid),
    .snd_out_tag      (snd_out_tag),
    .snd_out_psn      (snd_out_psn),
    .snd_out_status   (snd_out_status),
    .rtx_out_valid    (rtx_out_valid),
    .rtx_out_key      (rtx_out_key),
    .rtx_out_psn      (rtx_out_psn),
    .swp_done         (swp_done),
    .swp_rtx_count    (swp_rtx_count),
    .snd_pop          (snd_pop),
    .ack_pop          (ack_pop),
    .init_done        (init_done),
    .evt_ack_drop     (evt_ack_drop),
    .evt_giveup_count (evt_giveup_count)
  );

  // RESET LENGTH
  // Every low run of the reset port lasts at least RESET_LOW_CYCLES samples.
  logic       rst_n_last;
  logic [5:0] low_run;

  initial begin
    rst_n_last = 1'b1;
    low_run = '0;
  end

  always_ff @(posedge clk) begin
    rst_n_last <= rst_n;
    if (rst_n) begin
      low_run <= '0;
    end else if (low_run != 6'd63) begin
      low_run <= low_run + 6'd1;
    end
  end

  always_comb begin
    if (rst_n && !rst_n_last) assume (low_run >= 6'(`RESET_LOW_CYCLES));
  end

  // MUTANT
  // swp_done as the mutant makes it, a copy of the sweep flag without reset.
  logic swp_done_mutant;

  always_ff @(posedge clk) begin
    swp_done_mutant <= dut.u_update.sweep;
  end

  // MERGE INPUT REGISTER
  // The merge is the only reader of swp_done, through this register on the
  // top's logic reset. One copy takes the shard's swp_done and one the mutant's.
  logic swp_done_in;
  logic swp_done_in_mutant;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      swp_done_in <= 1'b0;
      swp_done_in_mutant <= 1'b0;
    end else begin
      swp_done_in <= swp_done;
      swp_done_in_mutant <= swp_done_mutant;
    end
  end

  // CHECK
  // The registers start in any state, so the check starts once a whole reset
  // of the port has reached the top's logic.
  logic port_reset_done;
  logic armed;

  initial begin
    port_reset_done = 1'b0;
    armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && (low_run >= 6'(`RESET_LOW_CYCLES - 1))) begin
      port_reset_done <= 1'b1;
    end
    if (port_reset_done && !core_reset_n) begin
      armed <= 1'b1;
    end
  end

  always_comb begin
    if (armed) assert (swp_done_in == swp_done_in_mutant);
  end

endmodule
