// Request queues, arbiter and issue of one shard, up to the SRAM read stage.
module udr_shard_issue
  import udr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  check_enable,  // assertions only
  input  logic                  table_ready,

  input  logic                  in_snd_valid,
  input  logic [KEY_WIDTH-1:0]  in_snd_key,
  input  logic [SET_WIDTH-1:0]  in_snd_set,
  input  logic [TAG_WIDTH-1:0]  in_snd_tag,
  input  logic                  in_snd_first,
  input  logic                  in_ack_valid,
  input  logic [KEY_WIDTH-1:0]  in_ack_key,
  input  logic [SET_WIDTH-1:0]  in_ack_set,
  input  logic [PSN_WIDTH-1:0]  in_ack_psn,
  input  logic [SACK_WIDTH-1:0] in_ack_sack,
  input  logic [TIME_WIDTH-1:0] now,

  input  logic                  in_swp_valid,
  input  logic [SET_WIDTH-1:0]  in_swp_set,

  input  logic                  compare_valid,
  input  logic                  compare_sweep,
  input  logic [SET_WIDTH-1:0]  compare_set,
  input  logic                  update_sweep,
  input  logic                  staging_empty,

  output logic                  issue_valid,
  output udr_op_t               issue_op,
  output logic                  read_valid,
  output udr_op_t               read_op,
  output logic                  read_forward,

  output logic                  snd_pop,
  output logic                  ack_pop
);

  localparam int SEND_WIDTH = KEY_WIDTH + SET_WIDTH + TAG_WIDTH;
  localparam int ACK_WIDTH  = KEY_WIDTH + SET_WIDTH + PSN_WIDTH + SACK_WIDTH;

  logic                  queued;
  logic                  order_head_is_ack;
  logic                  order_empty;
  logic                  in_ack_first;
  logic                  request_waiting;
  logic                  pick_ack;

  logic                  sweep_pending;
  logic [SET_WIDTH-1:0]  sweep_set;
  logic [2:0]            sweep_wait;
  logic                  sweep_in_flight;
  logic                  sweep_first;

  logic                  slot_free;
  logic                  take_sweep;
  logic                  take_request;
  logic                  take_send;
  logic                  take_ack;

  logic                  push_send;
  logic                  push_ack;
  logic                  pop_send;
  logic                  pop_ack;
  logic                  send_queue_empty;
  logic                  ack_queue_empty;
  logic [SEND_WIDTH-1:0] send_head;
  logic [ACK_WIDTH-1:0]  ack_head;
  logic [SEND_WIDTH-1:0] send_source;
  logic [ACK_WIDTH-1:0]  ack_source;
  udr_op_t               next_op;

  // ARBITRATION
  // Requests in the input register count as waiting. They issue directly when
  // the queues are empty and are pushed into the queues otherwise.
  assign queued = !order_empty;
  assign in_ack_first = in_ack_valid && (!in_snd_valid || !in_snd_first);
  assign request_waiting = queued || in_snd_valid || in_ack_valid;
  assign pick_ack = queued ? order_head_is_ack : in_ack_first;

  assign sweep_in_flight = (issue_valid && issue_op.sweep)
                        || (read_valid && read_op.sweep)
                        || compare_sweep
                        || update_sweep;
  assign sweep_first = sweep_pending
                    && staging_empty
                    && !sweep_in_flight
                    && (!request_waiting || (sweep_wait == 3'd4));

  // A read at r writes back at r+3, so no read may follow at r+1 or r+3.
  assign slot_free = table_ready && !issue_valid && !compare_valid;

  assign take_sweep = slot_free && sweep_first;
  assign take_request = slot_free && request_waiting && !sweep_first;
  assign take_send = take_request && !pick_ack;
  assign take_ack = take_request && pick_ack;

  // QUEUES
  assign push_send = in_snd_valid && !(take_send && !queued);
  assign push_ack = in_ack_valid && !(take_ack && !queued);
  assign pop_send = take_send && queued;
  assign pop_ack = take_ack && queued;

  udr_shard_queue #(
    .WIDTH (SEND_WIDTH),
    .DEPTH (SEND_QUEUE_DEPTH)
  ) u_send_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .check_enable (check_enable),
    .push         (push_send),
    .push_data    ({in_snd_key, in_snd_set, in_snd_tag}),
    .pop          (pop_send),
    .head_data    (send_head),
    .empty        (send_queue_empty)
  );

  udr_shard_queue #(
    .WIDTH (ACK_WIDTH),
    .DEPTH (ACK_QUEUE_DEPTH)
  ) u_ack_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .check_enable (check_enable),
    .push         (push_ack),
    .push_data    ({in_ack_key, in_ack_set, in_ack_psn, in_ack_sack}),
    .pop          (pop_ack),
    .head_data    (ack_head),
    .empty        (ack_queue_empty)
  );

  udr_shard_order #(
    .DEPTH (ORDER_FIFO_DEPTH)
  ) u_order (
    .clk           (clk),
    .reset_n       (reset_n),
    .check_enable  (check_enable),
    .push_first    (push_send || push_ack),
    .first_is_ack  (push_ack && (!push_send || in_ack_first)),
    .push_second   (push_send && push_ack),
    .second_is_ack (!in_ack_first),
    .pop           (take_request && queued),
    .head_is_ack   (order_head_is_ack),
    .empty         (order_empty)
  );

  // PENDING SWEEP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
    end else if (in_swp_valid) begin
      sweep_pending <= 1'b1;
    end else if (take_sweep) begin
      sweep_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_swp_valid) begin
      sweep_set <= in_swp_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !sweep_pending || take_sweep) begin
      sweep_wait <= 3'd0;
    end else if (sweep_wait != 3'd4) begin
      sweep_wait <= sweep_wait + 3'd1;
    end
  end

  // ISSUE REGISTER
  assign send_source = queued ? send_head : {in_snd_key, in_snd_set, in_snd_tag};
  assign ack_source = queued ? ack_head : {in_ack_key, in_ack_set, in_ack_psn, in_ack_sack};

  always_comb begin
    next_op.send = take_send;
    next_op.ack = take_ack;
    next_op.sweep = take_sweep;
    next_op.key = pick_ack ? ack_source[ACK_WIDTH-1 -: KEY_WIDTH] : send_source[SEND_WIDTH-1 -: KEY_WIDTH];
    next_op.tag = send_source[TAG_WIDTH-1:0];
    next_op.psn = ack_source[SACK_WIDTH +: PSN_WIDTH];
    next_op.sack = ack_source[SACK_WIDTH-1:0];
    next_op.now = now;
    if (take_sweep) begin
      next_op.set = sweep_set;
    end else if (pick_ack) begin
      next_op.set = ack_source[PSN_WIDTH + SACK_WIDTH +: SET_WIDTH];
    end else begin
      next_op.set = send_source[TAG_WIDTH +: SET_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= take_sweep || take_request;
    end
  end

  always_ff @(posedge clk) begin
    if (take_sweep || take_request) begin
      issue_op <= next_op;
    end
  end

  // READ STAGE REGISTER
  // The operation now in the compare register reaches the update register at
  // this edge, so its set decides the forward for the whole compare cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_forward <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_forward <= issue_valid && compare_valid && (compare_set == issue_op.set);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_op <= issue_op;
    end
  end

  // QUEUE POPS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snd_pop <= 1'b0;
      ack_pop <= 1'b0;
    end else begin
      snd_pop <= take_send;
      ack_pop <= take_ack;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(in_swp_valid && sweep_pending && !take_sweep))
        else $error("sweep arrived while another was pending");
      assert (send_queue_empty || queued)
        else $error("send queue holds a request the order queue lost");
      assert (ack_queue_empty || queued)
        else $error("acknowledgment queue holds a request the order queue lost");
    end
  end

endmodule
