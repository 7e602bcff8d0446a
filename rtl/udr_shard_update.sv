// Update stage of one shard: applies the operation to its way and drives the results.
module udr_shard_update
  import udr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        compare_valid,
  input  udr_op_t                     compare_op,
  input  udr_entry_t [NUM_WAYS-1:0]   compare_ways,
  input  logic [NUM_WAYS-1:0]         compare_hit,
  input  logic [NUM_WAYS-1:0]         compare_victim,
  input  logic                        compare_full,
  input  logic                        compare_idle,
  input  logic [PSN_WIDTH-1:0]        compare_next,
  input  logic                        compare_accept,
  input  logic                        compare_moved,
  input  logic [SACK_WIDTH-1:0]       compare_bitmap,
  input  logic [NUM_WAYS-1:0]         compare_retransmit,
  input  logic [NUM_WAYS-1:0]         compare_giveup,
  input  logic [NUM_WAYS-1:0]         compare_aged,
  input  logic [TIME_WIDTH-1:0]       compare_deadline,

  output logic [SET_WIDTH-1:0]        update_set,
  output udr_entry_t [NUM_WAYS-1:0]   update_ways,
  output logic [NUM_WAYS-1:0]         update_write,
  output logic [NUM_WAYS-1:0]         update_retransmit,
  output logic                        update_sweep,

  output logic                        snd_out_valid,
  output logic [TAG_WIDTH-1:0]        snd_out_tag,
  output logic [PSN_WIDTH-1:0]        snd_out_psn,
  output logic [STATUS_WIDTH-1:0]     snd_out_status,
  output logic                        evt_ack_drop,
  output logic                        swp_done,
  output logic [2:0]                  swp_rtx_count,
  output logic [2:0]                  evt_giveup_count
);

  logic                       send;
  logic                       ack;
  logic                       sweep;
  logic                       any_hit;
  logic                       send_advance;
  logic                       send_stall;
  logic                       send_insert;
  logic                       ack_apply;
  logic [PSN_WIDTH-1:0]       first_psn;
  logic [11:0]                insert_count;       // insertions since reset
  logic [PSN_WIDTH-1:0]       next_plus;
  logic [AGE_WIDTH-1:0]       age_now;
  logic [5:0]                 ones;
  logic [PSN_WIDTH-1:0]       new_oldest;
  logic [SACK_WIDTH-1:0]      new_bitmap;
  logic                       progress;
  udr_entry_t                 inserted;
  udr_entry_t [NUM_WAYS-1:0]  next_ways;
  logic [NUM_WAYS-1:0]        write;
  logic [PSN_WIDTH-1:0]       result_psn;
  logic [STATUS_WIDTH-1:0]    result_status;

  // DECODE
  assign send = compare_valid && compare_op.send;
  assign ack = compare_valid && compare_op.ack;
  assign sweep = compare_valid && compare_op.sweep;
  assign any_hit = (compare_hit != '0);
  assign send_advance = send && any_hit && !compare_full;
  assign send_stall = send && any_hit && compare_full;
  assign send_insert = send && !any_hit && (compare_victim != '0);
  assign ack_apply = ack && compare_accept;

  assign age_now = compare_op.now[TIME_WIDTH-1 -: AGE_WIDTH];
  assign first_psn = {compare_op.now, insert_count};
  assign next_plus = compare_next + 1'b1;

  // ACKNOWLEDGMENT ADVANCE
  always_comb begin
    ones = 6'd32;
    for (int i = SACK_WIDTH - 1; i >= 0; i--) begin
      if (!compare_bitmap[i]) begin
        ones = 6'(i);
      end
    end
  end

  assign new_oldest = compare_op.psn + PSN_WIDTH'(ones);
  assign new_bitmap = compare_bitmap >> ones;
  assign progress = compare_moved || compare_bitmap[0];

  // NEW ENTRY
  always_comb begin
    inserted.valid = 1'b1;
    inserted.key = compare_op.key;
    inserted.oldest = first_psn;
    inserted.next = first_psn + 1'b1;
    inserted.bitmap = '0;
    inserted.deadline = compare_deadline;
    inserted.retry = '0;
    inserted.age = age_now;
  end

  // WAY MERGE
  always_comb begin
    for (int way = 0; way < NUM_WAYS; way++) begin
      next_ways[way] = compare_ways[way];
      write[way] = 1'b0;

      if (send_advance && compare_hit[way]) begin
        next_ways[way].next = next_plus;
        next_ways[way].age = age_now;
        if (compare_idle) begin
          next_ways[way].deadline = compare_deadline;
        end
        write[way] = 1'b1;
      end

      if (send_insert && compare_victim[way]) begin
        next_ways[way] = inserted;
        write[way] = 1'b1;
      end

      if (ack_apply && compare_hit[way]) begin
        next_ways[way].oldest = new_oldest;
        next_ways[way].bitmap = new_bitmap;
        next_ways[way].age = age_now;
        if (progress) begin
          next_ways[way].deadline = compare_deadline;
          next_ways[way].retry = '0;
        end
        write[way] = 1'b1;
      end

      if (sweep && compare_retransmit[way]) begin
        next_ways[way].retry = compare_ways[way].retry + 1'b1;
        next_ways[way].deadline = compare_deadline;
        write[way] = 1'b1;
      end

      if (sweep && (compare_giveup[way] || compare_aged[way])) begin
        next_ways[way].valid = 1'b0;
        write[way] = 1'b1;
      end
    end
  end

  // SEND RESULT
  always_comb begin
    if (send_advance) begin
      result_status = STATUS_SENT;
      result_psn = compare_next;
    end else if (send_stall) begin
      result_status = STATUS_STALLED;
      result_psn = '0;
    end else if (send_insert) begin
      result_status = STATUS_SENT_NEW;
      result_psn = first_psn;
    end else begin
      result_status = STATUS_NO_ENTRY;
      result_psn = '0;
    end
  end

  // INSERTION COUNT
  // The low half of a first PSN counts insertions, so two lives of one key
  // started in the same tick still get different first PSNs.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      insert_count <= '0;
    end else if (send_insert) begin
      insert_count <= insert_count + 1'b1;
    end
  end

  // UPDATE REGISTER
  // Result ports have registers of their own that drive nothing inside.
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      update_set <= compare_op.set;
      update_ways <= next_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_write <= '0;
      update_retransmit <= '0;
      update_sweep <= 1'b0;
      snd_out_valid <= 1'b0;
      snd_out_tag <= '0;
      snd_out_psn <= '0;
      snd_out_status <= '0;
      evt_ack_drop <= 1'b0;
      swp_done <= 1'b0;
      swp_rtx_count <= '0;
      evt_giveup_count <= '0;
    end else begin
      update_write <= write;
      update_retransmit <= compare_retransmit & {NUM_WAYS{sweep}};
      update_sweep <= sweep;
      snd_out_valid <= send;
      if (send) begin
        snd_out_tag <= compare_op.tag;
        snd_out_psn <= result_psn;
        snd_out_status <= result_status;
      end
      evt_ack_drop <= ack && !compare_accept;
      swp_done <= sweep;
      swp_rtx_count <= sweep ? 3'($countones(compare_retransmit)) : 3'd0;
      evt_giveup_count <= sweep ? 3'($countones(compare_giveup)) : 3'd0;
    end
  end

endmodule
