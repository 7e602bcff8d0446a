module fakeram_256x128 (
  output reg [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  reg [127:0] mem [0:255];

  // Read data is defined only after a read. A write or an idle cycle leaves rd_out unknown, so a
  // design that uses it then shows X in a four-state simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        rd_out <= {128{1'bx}};
      end
      else if (we_in === 1'b0)
        rd_out <= mem[addr_in];
      else
        rd_out <= {128{1'bx}};
    end
    else
      rd_out <= {128{1'bx}};
  end

endmodule
