// Staging queue that drains the retransmits of one sweep, one per cycle, in way order.
module udr_shard_retransmit
  import udr_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              check_enable,  // assertions only
  input  logic                              load,
  input  logic [NUM_WAYS-1:0]               load_flags,
  input  logic [NUM_WAYS-1:0][KEY_WIDTH-1:0] load_keys,
  input  logic [NUM_WAYS-1:0][PSN_WIDTH-1:0] load_psns,
  output logic                              rtx_out_valid,
  output logic [KEY_WIDTH-1:0]              rtx_out_key,
  output logic [PSN_WIDTH-1:0]              rtx_out_psn,
  output logic                              empty
);

  localparam int DEPTH = RTX_QUEUE_DEPTH;

  logic [DEPTH-1:0]                 slot_valid;
  logic [DEPTH-1:0][KEY_WIDTH-1:0]  slot_key;
  logic [DEPTH-1:0][PSN_WIDTH-1:0]  slot_psn;
  logic [DEPTH-1:0]                 packed_valid;
  logic [DEPTH-1:0][KEY_WIDTH-1:0]  packed_key;
  logic [DEPTH-1:0][PSN_WIDTH-1:0]  packed_psn;
  logic [1:0]                       rank;

  assign rtx_out_valid = slot_valid[0];
  assign rtx_out_key = slot_key[0];
  assign rtx_out_psn = slot_psn[0];
  assign empty = (slot_valid == '0);

  // PACK FLAGGED WAYS
  always_comb begin
    packed_valid = '0;
    packed_key = '0;
    packed_psn = '0;
    rank = '0;
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (load_flags[way]) begin
        packed_valid[rank] = 1'b1;
        packed_key[rank] = load_keys[way];
        packed_psn[rank] = load_psns[way];
        rank = rank + 1'b1;
      end
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else if (load) begin
      slot_valid <= packed_valid;
    end else begin
      slot_valid <= {1'b0, slot_valid[DEPTH-1:1]};
    end
  end

  // Slot 0 drives the outputs, so it is reset and only takes valid data.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_key[0] <= '0;
      slot_psn[0] <= '0;
    end else if (load && packed_valid[0]) begin
      slot_key[0] <= packed_key[0];
      slot_psn[0] <= packed_psn[0];
    end else if (!load && slot_valid[1]) begin
      slot_key[0] <= slot_key[1];
      slot_psn[0] <= slot_psn[1];
    end
  end

  for (genvar slot = 1; slot < DEPTH; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load) begin
        slot_key[slot] <= packed_key[slot];
        slot_psn[slot] <= packed_psn[slot];
      end else if (slot < DEPTH - 1) begin
        slot_key[slot] <= slot_key[(slot + 1) % DEPTH];
        slot_psn[slot] <= slot_psn[(slot + 1) % DEPTH];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(load && (slot_valid[DEPTH-1:1] != '0)))
        else $error("retransmit staging loaded while not drained");
    end
  end

endmodule
