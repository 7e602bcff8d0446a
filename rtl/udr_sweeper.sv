// Timestamp, sweep timer and clamped configuration of the core clock domain.
module udr_sweeper
  import udr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       core_ready,

  // configuration from the crossing
  input  logic                       config_sweep_enable,
  input  logic [15:0]                config_tick,
  input  logic [TIMEOUT_WIDTH-1:0]   config_timeout,
  input  logic [15:0]                config_sweep_interval,
  input  logic                       config_capture,

  // retransmit credits
  input  logic                       rtx_credit_full,
  output logic                       sweep_issue,

  // shard inputs
  output logic                       swp_in_valid,
  output logic [SET_WIDTH-1:0]       swp_in_set,
  output logic [TIME_WIDTH-1:0]      cfg_now,
  output logic [TIMEOUT_WIDTH-1:0]   cfg_timeout,

  output logic                       config_loaded
);

  // Ticks shorter than 4 cycles act as 4. The sweep interval is at least 16
  // cycles and at most one cycle short of 8 ticks. A round of 256 sets then
  // ends 256 cycles before 2048 ticks, which covers the wait of a sweep inside
  // a shard, so no deadline can fall between two visits of its set.
  function automatic logic [15:0] tick_clamp(input logic [15:0] tick);
    return (tick[15:2] == '0) ? 16'd4 : tick;
  endfunction

  function automatic logic [15:0] floor_clamp(input logic [15:0] interval);
    return (interval[15:4] == '0) ? 16'd16 : interval;
  endfunction

  function automatic logic [15:0] ceiling_clamp(input logic [15:0] floor,
                                                input logic [15:0] tick);
    return ({3'b000, floor} < {tick, 3'b000}) ? floor : {tick[12:0] - 13'd1, 3'b111};
  endfunction

  localparam logic [15:0] DEFAULT_TICK_PERIOD = tick_clamp(DEFAULT_TICK);
  localparam logic [15:0] DEFAULT_SWEEP_FLOOR = floor_clamp(DEFAULT_SWEEP_INTERVAL);
  localparam logic [15:0] DEFAULT_SWEEP_PERIOD =
      ceiling_clamp(DEFAULT_SWEEP_FLOOR, DEFAULT_TICK_PERIOD);

  logic [15:0]          tick_period;
  logic [15:0]          sweep_floor;
  logic [15:0]          sweep_period;
  logic [15:0]          tick_count;
  logic                 tick_elapsed;
  logic [15:0]          sweep_count;
  logic                 sweep_elapsed;
  logic [SET_WIDTH-1:0] sweep_pointer;
  logic                 sweep_due;
  logic                 time_hold;

  // CLAMPS
  // Two register stages, as the settings change only by a crossing transfer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_period <= DEFAULT_TICK_PERIOD;
      sweep_floor <= DEFAULT_SWEEP_FLOOR;
      sweep_period <= DEFAULT_SWEEP_PERIOD;
      cfg_timeout <= DEFAULT_TIMEOUT;
    end else begin
      tick_period <= tick_clamp(config_tick);
      sweep_floor <= floor_clamp(config_sweep_interval);
      sweep_period <= ceiling_clamp(sweep_floor, tick_period);
      cfg_timeout <= (config_timeout == '0) ? TIMEOUT_WIDTH'(1) : config_timeout;
    end
  end

  // SWEEP TIMER
  // The counters restart at 2 and register their compare, so that a period
  // of P cycles still gives one event every P edges.
  assign sweep_due = config_sweep_enable && core_ready && sweep_elapsed;
  assign sweep_issue = sweep_due && rtx_credit_full;

  // A due sweep that finds too few retransmit credits waits, and time stands
  // still meanwhile. No deadline can then pass unswept.
  assign time_hold = sweep_due && !rtx_credit_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_count <= 16'd2;
      sweep_elapsed <= 1'b0;
      sweep_pointer <= '0;
    end else begin
      if (!config_sweep_enable || !core_ready || sweep_issue) begin
        sweep_count <= 16'd2;
        sweep_elapsed <= 1'b0;
      end else if (!sweep_elapsed) begin
        sweep_count <= sweep_count + 16'd1;
        sweep_elapsed <= (sweep_count >= sweep_period);
      end
      if (sweep_issue) begin
        sweep_pointer <= sweep_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swp_in_valid <= 1'b0;
      swp_in_set <= '0;
    end else begin
      swp_in_valid <= sweep_issue;
      if (sweep_issue) begin
        swp_in_set <= sweep_pointer;
      end
    end
  end

  // TIMESTAMP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= 16'd2;
      tick_elapsed <= 1'b0;
      cfg_now <= '0;
    end else if (!time_hold) begin
      if (tick_elapsed) begin
        tick_count <= 16'd2;
        tick_elapsed <= 1'b0;
        cfg_now <= cfg_now + 1'b1;
      end else begin
        tick_count <= tick_count + 16'd1;
        tick_elapsed <= (tick_count >= tick_period);
      end
    end
  end

  // CONFIGURATION LOADED
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_loaded <= 1'b0;
    end else if (config_capture) begin
      config_loaded <= 1'b1;
    end
  end

endmodule
