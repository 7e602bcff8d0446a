// Request queue of one shard, a shift register whose head is always entry 0.
module udr_shard_queue #(
  parameter int WIDTH = 48,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             check_enable,  // assertions only
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] write_index;

  assign head_data = entries[0];
  assign empty = (count == '0);

  // COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
    end
  end

  // ENTRIES
  assign write_index = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_index == COUNT_WIDTH'(i))) begin
        entries[i] <= push_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entries[i] <= entries[(i + 1) % DEPTH];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(push && !pop && (count == COUNT_WIDTH'(DEPTH))))
        else $error("request queue overflow");
      assert (!(pop && empty))
        else $error("request queue underflow");
    end
  end

endmodule
