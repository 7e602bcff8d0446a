// Merge of the shards' send results and retransmits onto the output ports.
module udr_merge
  import udr_pkg::*;
#(
  parameter int NUM_SHARDS = 8
) (
  input  logic                                 clk,
  input  logic                                 reset_n,

  // shard outputs
  input  logic [NUM_SHARDS-1:0]                snd_out_valid,
  input  logic [NUM_SHARDS-1:0][TAG_WIDTH-1:0] snd_out_tag,
  input  logic [NUM_SHARDS-1:0][PSN_WIDTH-1:0] snd_out_psn,
  input  logic [NUM_SHARDS-1:0][STATUS_WIDTH-1:0] snd_out_status,
  input  logic [NUM_SHARDS-1:0]                rtx_out_valid,
  input  logic [NUM_SHARDS-1:0][KEY_WIDTH-1:0] rtx_out_key,
  input  logic [NUM_SHARDS-1:0][PSN_WIDTH-1:0] rtx_out_psn,
  input  logic [NUM_SHARDS-1:0]                swp_done,
  input  logic [NUM_SHARDS-1:0][2:0]           swp_rtx_count,
  input  logic [NUM_SHARDS-1:0]                snd_pop,
  input  logic [NUM_SHARDS-1:0]                ack_pop,
  input  logic [NUM_SHARDS-1:0]                init_done,
  input  logic [NUM_SHARDS-1:0]                evt_ack_drop,
  input  logic [NUM_SHARDS-1:0][2:0]           evt_giveup_count,

  // send result port
  output logic                                 snd_rsp_valid,
  output logic [TAG_WIDTH-1:0]                 snd_rsp_tag,
  output logic [PSN_WIDTH-1:0]                 snd_rsp_psn,
  output logic [STATUS_WIDTH-1:0]              snd_rsp_status,

  // retransmit port
  output logic                                 rtx_valid,
  input  logic                                 rtx_ready,
  output logic [KEY_WIDTH-1:0]                 rtx_key,
  output logic [PSN_WIDTH-1:0]                 rtx_psn,

  // credit returns
  output logic [NUM_SHARDS-1:0]                snd_credit_return,
  output logic [NUM_SHARDS-1:0]                ack_credit_return,
  output logic [NUM_SHARDS-1:0]                result_credit_return,
  output logic [NUM_SHARDS-1:0][2:0]           rtx_credit_return,

  // status
  output logic                                 core_ready,
  output logic [31:0]                          ack_drops,
  output logic [31:0]                          retransmits,
  output logic [31:0]                          giveups
);

  localparam int RESULT_WIDTH = STATUS_WIDTH + PSN_WIDTH + TAG_WIDTH;
  localparam int RTX_WIDTH = KEY_WIDTH + PSN_WIDTH;
  localparam int DROP_WIDTH = $clog2(NUM_SHARDS + 1);

  logic [NUM_SHARDS-1:0]                     result_in_valid;
  logic [RESULT_WIDTH-1:0]                   result_in_data [NUM_SHARDS];
  logic [NUM_SHARDS-1:0]                     rtx_in_valid;
  logic [RTX_WIDTH-1:0]                      rtx_in_data [NUM_SHARDS];
  logic [NUM_SHARDS-1:0]                     swp_done_in;
  logic [NUM_SHARDS-1:0][2:0]                swp_rtx_count_in;
  logic [NUM_SHARDS-1:0]                     init_done_in;
  logic [NUM_SHARDS-1:0]                     ack_drop_in;
  logic [NUM_SHARDS-1:0][2:0]                giveup_count_in;

  logic [NUM_SHARDS-1:0]                     result_valid;
  logic [RESULT_WIDTH-1:0]                   result_data [NUM_SHARDS];
  logic [NUM_SHARDS-1:0]                     result_win;
  logic [RESULT_WIDTH-1:0]                   result_pick;

  logic [NUM_SHARDS-1:0]                     rtx_cand_valid;
  logic [RTX_WIDTH-1:0]                      rtx_cand_data [NUM_SHARDS];
  logic [NUM_SHARDS-1:0]                     rtx_win;
  logic                                      rtx_pick_valid;
  logic [RTX_WIDTH-1:0]                      rtx_pick;
  logic [SHARD_WIDTH-1:0]                    rtx_pick_shard;

  logic [SHARD_WIDTH-1:0]                    rtx_shard;
  logic                                      spare_valid;
  logic [RTX_WIDTH-1:0]                      spare_data;
  logic [SHARD_WIDTH-1:0]                    spare_shard;
  logic                                      rtx_free;
  logic                                      rtx_leave;
  logic                                      rtx_left;
  logic [SHARD_WIDTH-1:0]                    rtx_left_shard;

  logic [DROP_WIDTH-1:0]                     ack_drop_total;
  logic [5:0]                                giveup_total;
  logic [DROP_WIDTH-1:0]                     ack_drop_sum;
  logic [5:0]                                giveup_sum;
  logic [4:0]                                reset_history;  // assertions only
  logic                                      reset_seen;  // assertions only

  // MERGE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_in_valid <= '0;
      rtx_in_valid <= '0;
      swp_done_in <= '0;
      swp_rtx_count_in <= '0;
      snd_credit_return <= '0;
      ack_credit_return <= '0;
      init_done_in <= '0;
      ack_drop_in <= '0;
      giveup_count_in <= '0;
    end else begin
      result_in_valid <= snd_out_valid;
      rtx_in_valid <= rtx_out_valid;
      swp_done_in <= swp_done;
      swp_rtx_count_in <= swp_rtx_count;
      snd_credit_return <= snd_pop;
      ack_credit_return <= ack_pop;
      init_done_in <= init_done;
      ack_drop_in <= evt_ack_drop;
      giveup_count_in <= evt_giveup_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      if (snd_out_valid[shard]) begin
        result_in_data[shard] <= {snd_out_status[shard], snd_out_psn[shard], snd_out_tag[shard]};
      end
      if (rtx_out_valid[shard]) begin
        rtx_in_data[shard] <= {rtx_out_key[shard], rtx_out_psn[shard]};
      end
    end
  end

  // SHARD BUFFERS
  for (genvar shard = 0; shard < NUM_SHARDS; shard++) begin : g_lane
    udr_merge_buffer #(
      .WIDTH (RESULT_WIDTH),
      .DEPTH (RESULT_CREDITS)
    ) u_result_buffer (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (result_in_valid[shard]),
      .in_data   (result_in_data[shard]),
      .pop       (result_win[shard]),
      .out_valid (result_valid[shard]),
      .out_data  (result_data[shard])
    );

    udr_merge_buffer #(
      .WIDTH (RTX_WIDTH),
      .DEPTH (RTX_QUEUE_DEPTH)
    ) u_rtx_buffer (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (rtx_in_valid[shard]),
      .in_data   (rtx_in_data[shard]),
      .pop       (rtx_win[shard]),
      .out_valid (rtx_cand_valid[shard]),
      .out_data  (rtx_cand_data[shard])
    );
  end

  // SEND RESULT CHOICE
  udr_merge_order #(
    .COUNT  (NUM_SHARDS),
    .GROUPS (NUM_SHARDS * RESULT_CREDITS)
  ) u_result_order (
    .clk      (clk),
    .reset_n  (reset_n),
    .arrivals (result_in_valid),
    .take     (1'b1),
    .win      (result_win)
  );

  always_comb begin
    result_pick = '0;
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      result_pick = result_pick | (result_data[shard] & {RESULT_WIDTH{result_win[shard]}});
    end
  end

  // SEND RESULT PORT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snd_rsp_valid <= 1'b0;
      snd_rsp_tag <= '0;
      snd_rsp_psn <= '0;
      snd_rsp_status <= '0;
      result_credit_return <= '0;
    end else begin
      snd_rsp_valid <= |result_win;
      result_credit_return <= result_win;
      if (|result_win) begin
        {snd_rsp_status, snd_rsp_psn, snd_rsp_tag} <= result_pick;
      end
    end
  end

  // RETRANSMIT CHOICE
  // The buffers give up an entry only while the spare register is free, which
  // keeps rtx_ready off the merge and on the two output registers alone.
  udr_merge_order #(
    .COUNT  (NUM_SHARDS),
    .GROUPS (NUM_SHARDS * RTX_QUEUE_DEPTH)
  ) u_rtx_order (
    .clk      (clk),
    .reset_n  (reset_n),
    .arrivals (rtx_in_valid),
    .take     (!spare_valid),
    .win      (rtx_win)
  );

  assign rtx_pick_valid = |rtx_win;

  always_comb begin
    rtx_pick = '0;
    rtx_pick_shard = '0;
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      rtx_pick = rtx_pick | (rtx_cand_data[shard] & {RTX_WIDTH{rtx_win[shard]}});
      rtx_pick_shard = rtx_pick_shard | (SHARD_WIDTH'(shard) & {SHARD_WIDTH{rtx_win[shard]}});
    end
  end

  // RETRANSMIT PORT
  // rtx_* hold still while rtx_valid is high and rtx_ready low.
  assign rtx_free = !rtx_valid || rtx_ready;
  assign rtx_leave = rtx_valid && rtx_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rtx_valid <= 1'b0;
      rtx_key <= '0;
      rtx_psn <= '0;
      rtx_shard <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (rtx_free) begin
        rtx_valid <= spare_valid || rtx_pick_valid;
        if (spare_valid) begin
          {rtx_key, rtx_psn} <= spare_data;
          rtx_shard <= spare_shard;
        end else if (rtx_pick_valid) begin
          {rtx_key, rtx_psn} <= rtx_pick;
          rtx_shard <= rtx_pick_shard;
        end
        spare_valid <= 1'b0;
      end else if (rtx_pick_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rtx_free && rtx_pick_valid) begin
      spare_data <= rtx_pick;
      spare_shard <= rtx_pick_shard;
    end
  end

  // RETRANSMIT CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rtx_left <= 1'b0;
      rtx_left_shard <= '0;
    end else begin
      rtx_left <= rtx_leave;
      if (rtx_leave) begin
        rtx_left_shard <= rtx_shard;
      end
    end
  end

  // A finished sweep returns the slots it did not fill, and each retransmit
  // returns its own slot when it leaves the port.
  always_comb begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      rtx_credit_return[shard] = (swp_done_in[shard] ? 3'(RTX_QUEUE_DEPTH) - swp_rtx_count_in[shard] : 3'd0)
                                 + 3'(rtx_left && (rtx_left_shard == SHARD_WIDTH'(shard)));
    end
  end

  // CORE READY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= &init_done_in;
    end
  end

  // EVENT COUNTERS
  // The per-cycle sums are registered first and added one cycle later.
  always_comb begin
    ack_drop_total = '0;
    giveup_total = '0;
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      ack_drop_total = ack_drop_total + DROP_WIDTH'(ack_drop_in[shard]);
      if (swp_done_in[shard]) begin
        giveup_total = giveup_total + 6'(giveup_count_in[shard]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack_drop_sum <= '0;
      giveup_sum <= '0;
      ack_drops <= '0;
      retransmits <= '0;
      giveups <= '0;
    end else begin
      ack_drop_sum <= ack_drop_total;
      giveup_sum <= giveup_total;
      ack_drops <= ack_drops + 32'(ack_drop_sum);
      retransmits <= retransmits + 32'(rtx_left);
      giveups <= giveups + 32'(giveup_sum);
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
      assert ((result_win & ~result_valid) == '0)
        else $error("send result chosen from an empty buffer");
      assert ((rtx_win & ~rtx_cand_valid) == '0)
        else $error("retransmit chosen from an empty buffer");
    end
  end

endmodule
