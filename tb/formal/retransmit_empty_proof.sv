module retransmit_empty_proof
  import udr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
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

  udr_shard dut (
    .clk              (clk),
    .rst_n            (rst_n),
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

  // RETRANSMIT CREDITS AT THE SHARD PINS
  // The count is taken when a sweep reaches the pins and returned when
  // swp_done or a retransmit leaves them. The top takes its credits earlier
  // and returns them later, so every sweep that the top issues is allowed
  // here too. The count restarts with the shard's reset, because the top
  // issues no sweep before the table clear that follows it.
  logic [3:0] credit;
  logic [3:0] credit_next;
  logic       started;    // first shard reset seen

  initial started = 1'b0;

  always_comb begin
    credit_next = credit;
    if (swp_in_valid) credit_next = credit_next - 4'd4;
    if (swp_done) credit_next = credit_next + (4'd4 - {1'b0, swp_rtx_count});
    if (rtx_out_valid) credit_next = credit_next + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!dut.reset_n) begin
      credit <= 4'd4;
      started <= 1'b1;
    end else begin
      credit <= credit_next;
    end
  end

  // SWEEP INPUT
  // Without the credit rule a sweep only waits for the one before it, which is
  // all that the shard's own assertions ask.
  always_comb begin
`ifdef WITHOUT_CREDIT_RULE
    if (swp_in_valid) assume (!dut.in_swp_valid && !dut.u_issue.sweep_pending);
`else
    if (swp_in_valid) assume (credit == 4'd4);
`endif
  end

  // SWEEP STATE
  logic       in_flight;
  logic [2:0] staged;

  assign in_flight = dut.in_swp_valid
                  || dut.u_issue.sweep_pending
                  || (dut.issue_valid && dut.issue_op.sweep)
                  || (dut.read_valid && dut.read_op.sweep)
                  || (dut.compare_valid && dut.compare_op.sweep)
                  || dut.update_sweep;
  assign staged = 3'(dut.u_retransmit.slot_valid[0]) + 3'(dut.u_retransmit.slot_valid[1])
                + 3'(dut.u_retransmit.slot_valid[2]) + 3'(dut.u_retransmit.slot_valid[3]);

`ifdef REACH
  // REACHABILITY
  // Each of these must fail, which shows that a sweep can fill the staging
  // queue and that a later sweep still arrives.
  logic full_sweep_seen;

  initial full_sweep_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (started && dut.reset_n && (staged == 3'd4)) full_sweep_seen <= 1'b1;
  end

  always_comb begin
    if (started && dut.reset_n) begin
`ifdef REACH_FOUR_STAGED
      assert (staged != 3'd4);
`else
      assert (!(full_sweep_seen && dut.in_swp_valid));
`endif
    end
  end
`else
  // EMPTY WHEREVER IT IS READ
  // The issue stage reads staging_empty only with a sweep pending, so a queue
  // that is empty there makes the stuck-at-1 mutant change nothing.
  always_comb begin
    if (started && dut.reset_n) begin
      assert (!(dut.u_issue.sweep_pending && !dut.staging_empty));
`ifndef WITHOUT_CREDIT_RULE
      assert (credit <= 4'd4);
      assert (!in_flight || ((credit == 4'd0) && (staged == 3'd0)));
      assert (in_flight || (({1'b0, staged} + credit) == 4'd4));
      assert (swp_done == dut.update_sweep);
      assert (!dut.update_sweep || (swp_rtx_count == 3'($countones(dut.update_retransmit))));
`endif
    end
  end
`endif

endmodule
