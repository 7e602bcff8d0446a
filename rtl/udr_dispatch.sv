// Hash, credits and per-shard order rule that dispatch sends and acknowledgments to the shards.
module udr_dispatch
  import udr_pkg::*;
#(
  parameter int NUM_SHARDS = 8
) (
  input  logic                                  clk,
  input  logic                                  reset_n,

  // send skid buffer
  input  logic                                  snd_head_valid,
  input  logic [KEY_WIDTH-1:0]                  snd_head_key,
  input  logic [TAG_WIDTH-1:0]                  snd_head_tag,
  input  logic                                  snd_next_valid,
  input  logic [KEY_WIDTH-1:0]                  snd_next_key,
  output logic                                  snd_take,

  // acknowledgment skid buffer
  input  logic                                  ack_head_valid,
  input  logic [KEY_WIDTH-1:0]                  ack_head_key,
  input  logic [PSN_WIDTH-1:0]                  ack_head_psn,
  input  logic [SACK_WIDTH-1:0]                 ack_head_sack,
  input  logic                                  ack_next_valid,
  input  logic [KEY_WIDTH-1:0]                  ack_next_key,
  output logic                                  ack_take,

  // credit returns
  input  logic [NUM_SHARDS-1:0]                 snd_pop,
  input  logic [NUM_SHARDS-1:0]                 ack_pop,
  input  logic [NUM_SHARDS-1:0]                 result_return,
  input  logic [NUM_SHARDS-1:0][2:0]            rtx_return,
  input  logic                                  sweep_issue,
  output logic                                  rtx_credit_full,

  // hash registers, index 0 west and 1 east
  output logic [NUM_SHARDS-1:0]                 snd_in_valid,
  output logic [NUM_SHARDS-1:0]                 ack_in_valid,
  output logic [1:0]                            snd_in_first,
  output logic [1:0][KEY_WIDTH-1:0]             snd_bus_key,
  output logic [1:0][SET_WIDTH-1:0]             snd_bus_set,
  output logic [1:0][TAG_WIDTH-1:0]             snd_bus_tag,
  output logic [1:0][KEY_WIDTH-1:0]             ack_bus_key,
  output logic [1:0][SET_WIDTH-1:0]             ack_bus_set,
  output logic [1:0][PSN_WIDTH-1:0]             ack_bus_psn,
  output logic [1:0][SACK_WIDTH-1:0]            ack_bus_sack
);

  localparam int WEST_SHARDS = NUM_SHARDS / 2;
  localparam int SEND_CREDIT_WIDTH = $clog2(SEND_QUEUE_DEPTH + 1);
  localparam int ACK_CREDIT_WIDTH = $clog2(ACK_QUEUE_DEPTH + 1);
  localparam int RESULT_CREDIT_WIDTH = $clog2(RESULT_CREDITS + 1);
  localparam int RTX_CREDIT_WIDTH = $clog2(RTX_QUEUE_DEPTH + 1);

  logic [SHARD_WIDTH-1:0]         snd_head_shard;
  logic [SHARD_WIDTH-1:0]         snd_next_shard;
  logic [SHARD_WIDTH-1:0]         ack_head_shard;
  logic [SHARD_WIDTH-1:0]         ack_next_shard;
  logic                           snd_head_side;
  logic                           ack_head_side;

  logic [SEND_CREDIT_WIDTH-1:0]   send_credit [NUM_SHARDS];
  logic [ACK_CREDIT_WIDTH-1:0]    ack_credit [NUM_SHARDS];
  logic [RESULT_CREDIT_WIDTH-1:0] result_credit [NUM_SHARDS];
  logic [RTX_CREDIT_WIDTH-1:0]    rtx_credit [NUM_SHARDS];
  logic [MAX_SHARDS-1:0]          send_open;
  logic [MAX_SHARDS-1:0]          ack_open;
  logic [NUM_SHARDS-1:0]          snd_sent;
  logic [NUM_SHARDS-1:0]          ack_sent;

  logic [1:0][1:0]                send_older;    // [send entry][ack entry]
  logic [1:0]                     snd_fresh;
  logic [1:0]                     ack_fresh;
  logic [1:0]                     snd_source;
  logic [1:0]                     ack_source;

  logic                           heads_same;
  logic                           snd_behind_ack;
  logic                           ack_behind_snd;
  logic                           snd_can_go;
  logic                           ack_can_go;
  logic [4:0]                     reset_history;  // assertions only
  logic                           reset_seen;  // assertions only

  // HASH
  assign snd_head_shard = udr_hash_shard(snd_head_key, NUM_SHARDS);
  assign snd_next_shard = udr_hash_shard(snd_next_key, NUM_SHARDS);
  assign ack_head_shard = udr_hash_shard(ack_head_key, NUM_SHARDS);
  assign ack_next_shard = udr_hash_shard(ack_next_key, NUM_SHARDS);
  assign snd_head_side = (snd_head_shard >= SHARD_WIDTH'(WEST_SHARDS));
  assign ack_head_side = (ack_head_shard >= SHARD_WIDTH'(WEST_SHARDS));

  // CREDIT CHECK
  always_comb begin
    send_open = '0;
    ack_open = '0;
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      send_open[shard] = (send_credit[shard] != '0) && (result_credit[shard] != '0);
      ack_open[shard] = (ack_credit[shard] != '0);
    end
  end

  // ORDER RULE
  // A head also waits for an older entry 1 of the other stream bound for the same
  // shard, because that entry cannot leave before its own head.
  assign heads_same = (snd_head_shard == ack_head_shard);
  assign snd_behind_ack = ack_next_valid && !send_older[0][1] && (ack_next_shard == snd_head_shard);
  assign ack_behind_snd = snd_next_valid && send_older[1][0] && (snd_next_shard == ack_head_shard);
  assign snd_can_go = snd_head_valid && send_open[snd_head_shard] && !snd_behind_ack;
  assign ack_can_go = ack_head_valid && ack_open[ack_head_shard] && !ack_behind_snd;

  // Only the older head can hold the other back, which keeps the two terms free of a loop.
  assign snd_take = snd_can_go && !(ack_head_valid && !send_older[0][0] && heads_same && !ack_can_go);
  assign ack_take = ack_can_go && !(snd_head_valid && send_older[0][0] && heads_same && !snd_can_go);

  always_comb begin
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      snd_sent[shard] = snd_take && (snd_head_shard == SHARD_WIDTH'(shard));
      ack_sent[shard] = ack_take && (ack_head_shard == SHARD_WIDTH'(shard));
    end
  end

  // RELATIVE AGE
  // An entry that arrives now is younger than every waiting entry of the other
  // stream, and an acknowledgment counts as older than a send of the same cycle.
  assign snd_fresh[0] = snd_take ? !snd_next_valid : !snd_head_valid;
  assign snd_fresh[1] = !snd_take && !snd_next_valid;
  assign snd_source[0] = snd_take;
  assign snd_source[1] = 1'b1;
  assign ack_fresh[0] = ack_take ? !ack_next_valid : !ack_head_valid;
  assign ack_fresh[1] = !ack_take && !ack_next_valid;
  assign ack_source[0] = ack_take;
  assign ack_source[1] = 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_older <= '0;
    end else begin
      for (int send = 0; send < 2; send++) begin
        for (int ack = 0; ack < 2; ack++) begin
          if (snd_fresh[send]) begin
            send_older[send][ack] <= 1'b0;
          end else if (ack_fresh[ack]) begin
            send_older[send][ack] <= 1'b1;
          end else begin
            send_older[send][ack] <= send_older[snd_source[send]][ack_source[ack]];
          end
        end
      end
    end
  end

  // CREDIT COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        send_credit[shard] <= SEND_CREDIT_WIDTH'(SEND_QUEUE_DEPTH);
        ack_credit[shard] <= ACK_CREDIT_WIDTH'(ACK_QUEUE_DEPTH);
        result_credit[shard] <= RESULT_CREDIT_WIDTH'(RESULT_CREDITS);
        rtx_credit[shard] <= RTX_CREDIT_WIDTH'(RTX_QUEUE_DEPTH);
      end
    end else begin
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        send_credit[shard] <= send_credit[shard] - SEND_CREDIT_WIDTH'(snd_sent[shard])
                              + SEND_CREDIT_WIDTH'(snd_pop[shard]);
        ack_credit[shard] <= ack_credit[shard] - ACK_CREDIT_WIDTH'(ack_sent[shard])
                             + ACK_CREDIT_WIDTH'(ack_pop[shard]);
        result_credit[shard] <= result_credit[shard] - RESULT_CREDIT_WIDTH'(snd_sent[shard])
                                + RESULT_CREDIT_WIDTH'(result_return[shard]);
        rtx_credit[shard] <= rtx_credit[shard]
                             - (sweep_issue ? RTX_CREDIT_WIDTH'(RTX_QUEUE_DEPTH) : '0)
                             + RTX_CREDIT_WIDTH'(rtx_return[shard]);
      end
    end
  end

  // A sweep can expire all four ways of a set and therefore waits for four
  // free retransmit slots in every shard.
  always_comb begin
    rtx_credit_full = 1'b1;
    for (int shard = 0; shard < NUM_SHARDS; shard++) begin
      rtx_credit_full = rtx_credit_full && (rtx_credit[shard] == RTX_CREDIT_WIDTH'(RTX_QUEUE_DEPTH));
    end
  end

  // HASH REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snd_in_valid <= '0;
      ack_in_valid <= '0;
      snd_in_first <= '0;
    end else begin
      snd_in_valid <= snd_sent;
      ack_in_valid <= ack_sent;
      for (int side = 0; side < 2; side++) begin
        snd_in_first[side] <= snd_take && ack_take && heads_same && send_older[0][0]
                              && (snd_head_side == side[0]);
      end
    end
  end

  // The bus registers of a side load only for a request bound for that side.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snd_bus_key <= '0;
      snd_bus_set <= '0;
      snd_bus_tag <= '0;
      ack_bus_key <= '0;
      ack_bus_set <= '0;
      ack_bus_psn <= '0;
      ack_bus_sack <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (snd_take && (snd_head_side == side[0])) begin
          snd_bus_key[side] <= snd_head_key;
          snd_bus_set[side] <= udr_hash_set(snd_head_key);
          snd_bus_tag[side] <= snd_head_tag;
        end
        if (ack_take && (ack_head_side == side[0])) begin
          ack_bus_key[side] <= ack_head_key;
          ack_bus_set[side] <= udr_hash_set(ack_head_key);
          ack_bus_psn[side] <= ack_head_psn;
          ack_bus_sack[side] <= ack_head_sack;
        end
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
      for (int shard = 0; shard < NUM_SHARDS; shard++) begin
        assert (send_credit[shard] <= SEND_CREDIT_WIDTH'(SEND_QUEUE_DEPTH))
          else $error("send queue credit overflow");
        assert (ack_credit[shard] <= ACK_CREDIT_WIDTH'(ACK_QUEUE_DEPTH))
          else $error("acknowledgment queue credit overflow");
        assert (result_credit[shard] <= RESULT_CREDIT_WIDTH'(RESULT_CREDITS))
          else $error("result credit overflow");
        assert (rtx_credit[shard] <= RTX_CREDIT_WIDTH'(RTX_QUEUE_DEPTH))
          else $error("retransmit credit overflow");
      end
    end
  end

endmodule
