// Shared widths, entry layout, status codes, hash and configuration defaults of the shim.
package udr_pkg;

  // WIDTHS
  localparam int KEY_WIDTH      = 24;
  localparam int TAG_WIDTH      = 16;
  localparam int PSN_WIDTH      = 24;
  localparam int SACK_WIDTH     = 32;
  localparam int SET_WIDTH      = 8;
  localparam int NUM_SETS       = 256;
  localparam int NUM_WAYS       = 4;
  localparam int ENTRY_WIDTH    = 128;
  localparam int TIME_WIDTH     = 12;
  localparam int TIMEOUT_WIDTH  = 11;
  localparam int AGE_WIDTH      = 7;
  localparam int AGE_LIMIT_WIDTH = 6;
  localparam int RETRY_WIDTH    = 4;
  localparam int STATUS_WIDTH   = 2;
  localparam int WINDOW_SIZE    = 32;
  localparam int MAX_SHARDS     = 8;
  localparam int SHARD_WIDTH    = 3;
  localparam int SHARD_SCAN_CHAINS = 4;

  // QUEUE DEPTHS AND CREDITS
  localparam int SEND_QUEUE_DEPTH  = 6;
  localparam int ACK_QUEUE_DEPTH   = 6;
  localparam int ORDER_FIFO_DEPTH  = 12;
  localparam int RESULT_CREDITS    = 8;
  localparam int RTX_QUEUE_DEPTH   = 4;
  localparam int SWEEP_WAIT_LIMIT  = 4;

  // ENTRY FIELD POSITIONS
  localparam int ENTRY_VALID_BIT    = 0;
  localparam int ENTRY_KEY_LSB      = 1;
  localparam int ENTRY_NEXT_LSB     = 25;
  localparam int ENTRY_OLDEST_LSB   = 49;
  localparam int ENTRY_BITMAP_LSB   = 73;
  localparam int ENTRY_DEADLINE_LSB = 105;
  localparam int ENTRY_RETRY_LSB    = 117;
  localparam int ENTRY_AGE_LSB      = 121;

  // Field order is MSB first, so valid lands on bit 0.
  typedef struct packed {
    logic [AGE_WIDTH-1:0]   age;       // [127:121]
    logic [RETRY_WIDTH-1:0] retry;     // [120:117]
    logic [TIME_WIDTH-1:0]  deadline;  // [116:105]
    logic [SACK_WIDTH-1:0]  bitmap;    // [104:73]
    logic [PSN_WIDTH-1:0]   oldest;    // [72:49]
    logic [PSN_WIDTH-1:0]   next;      // [48:25]
    logic [KEY_WIDTH-1:0]   key;       // [24:1]
    logic                   valid;     // [0]
  } udr_entry_t;

  // SHARD OPERATION
  // Exactly one of send, ack and sweep is set in a valid operation.
  typedef struct packed {
    logic                   send;
    logic                   ack;
    logic                   sweep;
    logic [SET_WIDTH-1:0]   set;
    logic [KEY_WIDTH-1:0]   key;
    logic [TAG_WIDTH-1:0]   tag;
    logic [PSN_WIDTH-1:0]   psn;
    logic [SACK_WIDTH-1:0]  sack;
    logic [TIME_WIDTH-1:0]  now;
  } udr_op_t;

  // STATUS CODES
  localparam logic [STATUS_WIDTH-1:0] STATUS_SENT     = 2'd0;
  localparam logic [STATUS_WIDTH-1:0] STATUS_STALLED  = 2'd1;
  localparam logic [STATUS_WIDTH-1:0] STATUS_NO_ENTRY = 2'd2;
  localparam logic [STATUS_WIDTH-1:0] STATUS_SENT_NEW = 2'd3;

  // CONFIGURATION DEFAULTS
  localparam logic        DEFAULT_SWEEP_ENABLE   = 1'b1;
  localparam logic [15:0] DEFAULT_TICK           = 16'd850;
  localparam logic [10:0] DEFAULT_TIMEOUT        = 11'd100;
  localparam logic [5:0]  DEFAULT_AGE_LIMIT      = 6'd16;
  localparam logic [15:0] DEFAULT_SWEEP_INTERVAL = 16'd64;
  localparam logic [3:0]  DEFAULT_RETRY_LIMIT    = 4'd7;
  localparam logic [31:0] ID_VALUE               = 32'h5544_5201;

  // HASH
  function automatic logic [SET_WIDTH-1:0] udr_hash_set(input logic [KEY_WIDTH-1:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16];
  endfunction

  function automatic logic [7:0] udr_hash_mix(input logic [KEY_WIDTH-1:0] key);
    return key[15:8] ^ {key[3:0], key[7:4]} ^ {key[20:16], key[23:21]};
  endfunction

  // Shard index is (mix * num_shards) >> 8, which is mix[7:5] for eight shards.
  function automatic logic [SHARD_WIDTH-1:0] udr_hash_shard(input logic [KEY_WIDTH-1:0] key,
                                                           input int num_shards);
    return SHARD_WIDTH'((32'(udr_hash_mix(key)) * 32'(num_shards)) >> 8);
  endfunction

endpackage
