// Arrival order of queued requests, one bit per request (1 for an acknowledgment).
module udr_shard_order #(
  parameter int DEPTH = 12
) (
  input  logic clk,
  input  logic reset_n,
  input  logic check_enable,  // assertions only
  input  logic push_first,
  input  logic first_is_ack,
  input  logic push_second,   // only together with push_first
  input  logic second_is_ack,
  input  logic pop,
  output logic head_is_ack,
  output logic empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]       entries;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] base;

  assign head_is_ack = entries[0];
  assign empty = (count == '0);

  // COUNT
  assign base = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= base + COUNT_WIDTH'(push_first) + COUNT_WIDTH'(push_second);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_first && (base == COUNT_WIDTH'(i))) begin
        entries[i] <= first_is_ack;
      end else if (push_second && (base + 1'b1 == COUNT_WIDTH'(i))) begin
        entries[i] <= second_is_ack;
      end else if (pop && (i < DEPTH - 1)) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (32'(base) + 32'(push_first) + 32'(push_second) <= DEPTH)
        else $error("order queue overflow");
      assert (!(pop && empty))
        else $error("order queue underflow");
      assert (!(push_second && !push_first))
        else $error("order queue second push alone");
    end
  end

endmodule
