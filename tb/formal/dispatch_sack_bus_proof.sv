module dispatch_sack_bus_proof
  import udr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       snd_head_valid,
  input  logic [KEY_WIDTH-1:0]       snd_head_key,
  input  logic [TAG_WIDTH-1:0]       snd_head_tag,
  input  logic                       snd_next_valid,
  input  logic [KEY_WIDTH-1:0]       snd_next_key,
  input  logic                       ack_head_valid,
  input  logic [KEY_WIDTH-1:0]       ack_head_key,
  input  logic [PSN_WIDTH-1:0]       ack_head_psn,
  input  logic [SACK_WIDTH-1:0]      ack_head_sack,
  input  logic                       ack_next_valid,
  input  logic [KEY_WIDTH-1:0]       ack_next_key,
  input  logic [7:0]                 snd_pop,
  input  logic [7:0]                 ack_pop,
  input  logic [7:0]                 result_return,
  input  logic [7:0][2:0]            rtx_return,
  input  logic                       sweep_issue
);

  // DISPATCH AND ITS MUTANT
  // Both take the same inputs. Index 0 is the RTL and 1 the mutant.
  logic [1:0]                        snd_take;
  logic [1:0]                        ack_take;
  logic [1:0]                        rtx_credit_full;
  logic [1:0][7:0]                   snd_in_valid;
  logic [1:0][7:0]                   ack_in_valid;
  logic [1:0][1:0]                   snd_in_first;
  logic [1:0][1:0][KEY_WIDTH-1:0]    snd_bus_key;
  logic [1:0][1:0][SET_WIDTH-1:0]    snd_bus_set;
  logic [1:0][1:0][TAG_WIDTH-1:0]    snd_bus_tag;
  logic [1:0][1:0][KEY_WIDTH-1:0]    ack_bus_key;
  logic [1:0][1:0][SET_WIDTH-1:0]    ack_bus_set;
  logic [1:0][1:0][PSN_WIDTH-1:0]    ack_bus_psn;
  logic [1:0][1:0][SACK_WIDTH-1:0]   ack_bus_sack;

  udr_dispatch #(.NUM_SHARDS(8)) u_dispatch (
    .clk             (clk),
    .reset_n         (reset_n),
    .snd_head_valid  (snd_head_valid),
    .snd_head_key    (snd_head_key),
    .snd_head_tag    (snd_head_tag),
    .snd_next_valid  (snd_next_valid),
    .snd_next_key    (snd_next_key),
    .snd_take        (snd_take[0]),
    .ack_head_valid  (ack_head_valid),
    .ack_head_key    (ack_head_key),
    .ack_head_psn    (ack_head_psn),
    .ack_head_sack   (ack_head_sack),
    .ack_next_valid  (ack_next_valid),
    .ack_next_key    (ack_next_key),
    .ack_take        (ack_take[0]),
    .snd_pop         (snd_pop),
    .ack_pop         (ack_pop),
    .result_return   (result_return),
    .rtx_return      (rtx_return),
    .sweep_issue     (sweep_issue),
    .rtx_credit_full (rtx_credit_full[0]),
    .snd_in_valid    (snd_in_valid[0]),
    .ack_in_valid    (ack_in_valid[0]),
    .snd_in_first    (snd_in_first[0]),
    .snd_bus_key     (snd_bus_key[0]),
    .snd_bus_set     (snd_bus_set[0]),
    .snd_bus_tag     (snd_bus_tag[0]),
    .ack_bus_key     (ack_bus_key[0]),
    .ack_bus_set     (ack_bus_set[0]),
    .ack_bus_psn     (ack_bus_psn[0]),
    .ack_bus_sack    (ack_bus_sack[0])
  );

  udr_dispatch_mutant #(.NUM_SHARDS(8)) u_mutant (
    .clk             (clk),
    .reset_n         (reset_n),
    .snd_head_valid  (snd_head_valid),
    .snd_head_key    (snd_head_key),
    .snd_head_tag    (snd_head_tag),
    .snd_next_valid  (snd_next_valid),
    .snd_next_key    (snd_next_key),
    .snd_take        (snd_take[1]),
    .ack_head_valid  (ack_head_valid),
    .ack_head_key    (ack_head_key),
    .ack_head_psn    (ack_head_psn),
    .ack_head_sack   (ack_head_sack),
    .ack_next_valid  (ack_next_valid),
    .ack_next_key    (ack_next_key),
    .ack_take        (ack_take[1]),
    .snd_pop         (snd_pop),
    .ack_pop         (ack_pop),
    .result_return   (result_return),
    .rtx_return      (rtx_return),
    .sweep_issue     (sweep_issue),
    .rtx_credit_full (rtx_credit_full[1]),
    .snd_in_valid    (snd_in_valid[1]),
    .ack_in_valid    (ack_in_valid[1]),
    .snd_in_first    (snd_in_first[1]),
    .snd_bus_key     (snd_bus_key[1]),
    .snd_bus_set     (snd_bus_set[1]),
    .snd_bus_tag     (snd_bus_tag[1]),
    .ack_bus_key     (ack_bus_key[1]),
    .ack_bus_set     (ack_bus_set[1]),
    .ack_bus_psn     (ack_bus_psn[1]),
    .ack_bus_sack    (ack_bus_sack[1])
  );

  // RESET
  // Both start in any state, and the check starts after the first reset.
  logic first_cycle;
  logic started;

  initial begin
    first_cycle = 1'b1;
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!reset_n) started <= 1'b1;
  end

  always_comb begin
    if (first_cycle) assume (!reset_n);
  end

  // WHAT THE SHARDS SEE
  // A shard's input register takes the acknowledgment bus of its side at
  // every edge, but the shard uses the value only when its ack_in_valid was
  // high in the same cycle. The bus of a side is therefore compared only in
  // cycles in which one of its shards has a valid.
  logic [1:0] ack_bus_read;

`ifdef SACK_EVERY_CYCLE
  assign ack_bus_read = 2'b11;
`else
  assign ack_bus_read = {(ack_in_valid[0][7:4] != '0), (ack_in_valid[0][3:0] != '0)};
`endif

  always_comb begin
    if (started) begin
      assert (snd_take[0] == snd_take[1]);
      assert (ack_take[0] == ack_take[1]);
      assert (rtx_credit_full[0] == rtx_credit_full[1]);
      assert (snd_in_valid[0] == snd_in_valid[1]);
      assert (ack_in_valid[0] == ack_in_valid[1]);
      assert (snd_in_first[0] == snd_in_first[1]);
      assert (snd_bus_key[0] == snd_bus_key[1]);
      assert (snd_bus_set[0] == snd_bus_set[1]);
      assert (snd_bus_tag[0] == snd_bus_tag[1]);
      for (int side = 0; side < 2; side++) begin
        if (ack_bus_read[side]) begin
          assert (ack_bus_key[0][side] == ack_bus_key[1][side]);
          assert (ack_bus_set[0][side] == ack_bus_set[1][side]);
          assert (ack_bus_psn[0][side] == ack_bus_psn[1][side]);
          assert (ack_bus_sack[0][side] == ack_bus_sack[1][side]);
        end
      end
    end
  end

endmodule
