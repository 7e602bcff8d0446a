// The four way SRAMs of one shard, with their port control and the table clear after reset.
module udr_shard_memory
  import udr_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          check_enable,  // assertions only
  input  logic                          read_enable,
  input  logic [SET_WIDTH-1:0]          read_set,
  input  logic [NUM_WAYS-1:0]           write_enable,
  input  logic [SET_WIDTH-1:0]          write_set,
  input  udr_entry_t [NUM_WAYS-1:0]     write_data,
  output udr_entry_t [NUM_WAYS-1:0]     read_data,
  output logic                          table_ready,
  output logic                          init_done
);

  logic [SET_WIDTH-1:0] clear_set;
  logic                 writing;
  logic [SET_WIDTH-1:0] address;

  // TABLE CLEAR
  // The port copy of the ready bit drives nothing else, to keep the port
  // timing apart from the SRAM control fan-out.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_set <= '0;
      table_ready <= 1'b0;
      init_done <= 1'b0;
    end else if (!table_ready) begin
      clear_set <= clear_set + 1'b1;
      table_ready <= (clear_set == SET_WIDTH'(NUM_SETS - 1));
      init_done <= (clear_set == SET_WIDTH'(NUM_SETS - 1));
    end
  end

  // PORT CONTROL
  // Every way shares the address. Only the ways that changed are written.
  assign writing = |write_enable;

  always_comb begin
    if (!table_ready) begin
      address = clear_set;
    end else if (writing) begin
      address = write_set;
    end else begin
      address = read_set;
    end
  end

  // SRAMS
  for (genvar way = 0; way < NUM_WAYS; way++) begin : g_way
    udr_sram_256x128 u_sram (
      .clk     (clk),
      .ce_in   (!table_ready || write_enable[way] || read_enable),
      .we_in   (!table_ready || write_enable[way]),
      .addr_in (address),
      .wd_in   (table_ready ? write_data[way] : '0),
      .rd_out  (read_data[way])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(read_enable && writing))
        else $error("SRAM read and write in one cycle");
      assert (!(read_enable && !table_ready))
        else $error("SRAM read during the table clear");
    end
  end

endmodule
