// APB slave with the configuration registers, counters and status of the shim.
module udr_apb
  import udr_pkg::*;
(
  input  logic                       pclk,
  input  logic                       ready_reset_n,
  input  logic                       reset_n,

  // bus
  input  logic                       psel,
  input  logic                       penable,
  input  logic                       pwrite,
  input  logic [11:0]                paddr,
  input  logic [31:0]                pwdata,
  output logic [31:0]                prdata,
  output logic                       pready,
  output logic                       pslverr,

  // configuration
  output logic                       sweep_enable,
  output logic [15:0]                tick,
  output logic [TIMEOUT_WIDTH-1:0]   timeout,
  output logic [AGE_LIMIT_WIDTH-1:0] age_limit,
  output logic [15:0]                sweep_interval,
  output logic [RETRY_WIDTH-1:0]     retry_limit,
  input  logic                       config_done,

  // status snapshots from the core
  input  logic [31:0]                ack_drops,
  input  logic [31:0]                retransmits,
  input  logic [31:0]                giveups,
  input  logic                       core_ready,
  input  logic                       core_loaded
);

  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_TICK           = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT        = 12'h008;
  localparam logic [11:0] ADDR_AGE_LIMIT      = 12'h00C;
  localparam logic [11:0] ADDR_SWEEP_INTERVAL = 12'h010;
  localparam logic [11:0] ADDR_RETRY_LIMIT    = 12'h014;
  localparam logic [11:0] ADDR_ACK_DROPS      = 12'h020;
  localparam logic [11:0] ADDR_RETRANSMITS    = 12'h024;
  localparam logic [11:0] ADDR_GIVEUPS        = 12'h028;
  localparam logic [11:0] ADDR_STATUS         = 12'h02C;
  localparam logic [11:0] ADDR_ID             = 12'h030;

  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        access;
  logic        write;
  logic        apb_loaded;

  // DECODE
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (paddr)
      ADDR_CTRL: begin
        read_value = 32'(sweep_enable);
        writable = 1'b1;
      end
      ADDR_TICK: begin
        read_value = 32'(tick);
        writable = 1'b1;
      end
      ADDR_TIMEOUT: begin
        read_value = 32'(timeout);
        writable = 1'b1;
      end
      ADDR_AGE_LIMIT: begin
        read_value = 32'(age_limit);
        writable = 1'b1;
      end
      ADDR_SWEEP_INTERVAL: begin
        read_value = 32'(sweep_interval);
        writable = 1'b1;
      end
      ADDR_RETRY_LIMIT: begin
        read_value = 32'(retry_limit);
        writable = 1'b1;
      end
      ADDR_ACK_DROPS: begin
        read_value = ack_drops;
      end
      ADDR_RETRANSMITS: begin
        read_value = retransmits;
      end
      ADDR_GIVEUPS: begin
        read_value = giveups;
      end
      ADDR_STATUS: begin
        read_value = {30'b0, core_loaded && apb_loaded, core_ready};
      end
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access = psel && penable && pready;
  assign write = access && pwrite && writable;

  // READY
  always_ff @(posedge pclk) begin
    if (!ready_reset_n) begin
      pready <= 1'b0;
    end else begin
      pready <= 1'b1;
    end
  end

  // READ DATA AND ERROR
  // Both are decoded straight from the address and held at 0 while pready is
  // low. A transfer whose setup phase fell in reset completes in the first
  // cycle that pready is high, before the rest of the domain leaves reset, and
  // a register here would miss it.
  assign prdata = (psel && !pwrite && pready) ? read_value : '0;
  assign pslverr = access && (!mapped || (pwrite && !writable));

  // CONFIGURATION REGISTERS
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      sweep_enable <= DEFAULT_SWEEP_ENABLE;
      tick <= DEFAULT_TICK;
      timeout <= DEFAULT_TIMEOUT;
      age_limit <= DEFAULT_AGE_LIMIT;
      sweep_interval <= DEFAULT_SWEEP_INTERVAL;
      retry_limit <= DEFAULT_RETRY_LIMIT;
    end else if (write) begin
      case (paddr)
        ADDR_CTRL: begin
          sweep_enable <= pwdata[0];
        end
        ADDR_TICK: begin
          tick <= pwdata[15:0];
        end
        ADDR_TIMEOUT: begin
          timeout <= pwdata[TIMEOUT_WIDTH-1:0];
        end
        ADDR_AGE_LIMIT: begin
          age_limit <= pwdata[AGE_LIMIT_WIDTH-1:0];
        end
        ADDR_SWEEP_INTERVAL: begin
          sweep_interval <= pwdata[15:0];
        end
        ADDR_RETRY_LIMIT: begin
          retry_limit <= pwdata[RETRY_WIDTH-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CONFIGURATION LOADED
  // A transfer that started after the last APB reset and was acknowledged sets
  // the bit here. The core clears its own half on a core reset.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_loaded <= 1'b0;
    end else if (config_done) begin
      apb_loaded <= 1'b1;
    end
  end

endmodule
