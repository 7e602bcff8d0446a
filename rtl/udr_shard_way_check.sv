// Tests of one way against the operation in the compare stage.
module udr_shard_way_check
  import udr_pkg::*;
(
  input  udr_entry_t                  entry,
  input  logic [KEY_WIDTH-1:0]        key,
  input  logic [PSN_WIDTH-1:0]        ack_psn,
  input  logic [SACK_WIDTH-1:0]       ack_sack,
  input  logic [TIME_WIDTH-1:0]       now,
  input  logic [AGE_LIMIT_WIDTH-1:0]  age_limit,
  input  logic [RETRY_WIDTH-1:0]      retry_limit,
  output logic                        hit,
  output logic                        idle,
  output logic                        full,
  output logic [AGE_WIDTH-1:0]        idle_age,
  output logic                        accept,
  output logic                        moved,
  output logic [SACK_WIDTH-1:0]       aligned,
  output logic                        retransmit,
  output logic                        giveup,
  output logic                        aged
);

  logic [5:0]            window;
  logic [PSN_WIDTH-1:0]  offset;
  logic [5:0]            room;
  logic [SACK_WIDTH-1:0] mask;
  logic [TIME_WIDTH-1:0] late;
  logic                  due;

  // KEY
  assign hit = entry.valid && (entry.key == key);

  // WINDOW
  // The window never exceeds 32, so the low six bits of each PSN decide it.
  assign window = entry.next[5:0] - entry.oldest[5:0];
  assign idle = (window == 6'd0);
  assign full = window[5];

  // ACKNOWLEDGMENT OFFSET
  assign offset = ack_psn - entry.oldest;
  assign accept = (offset[PSN_WIDTH-1:6] == '0) && (offset[5:0] <= window);
  assign moved = (offset[5:0] != 6'd0);
  assign room = window - offset[5:0];

  always_comb begin
    for (int i = 0; i < SACK_WIDTH; i++) begin
      mask[i] = (room > 6'(i));
    end
  end

  assign aligned = (entry.bitmap >> offset[5:0]) | (ack_sack & mask);

  // DEADLINE
  assign late = now - entry.deadline;
  assign due = entry.valid && !idle && !late[TIME_WIDTH-1];
  assign giveup = due && (entry.retry >= retry_limit);
  assign retransmit = due && (entry.retry < retry_limit);

  // IDLE AGE
  assign idle_age = now[TIME_WIDTH-1 -: AGE_WIDTH] - entry.age;
  assign aged = entry.valid && idle && (idle_age > {1'b0, age_limit});

endmodule
