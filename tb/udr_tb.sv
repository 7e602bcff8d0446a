module udr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import udr_ref_model::*;

  localparam int SCAN_CHAINS = 4 * SHARDS + 1;
  localparam int CORE_READY_EDGES = 3;      // ready may still be high at the first three edges after rst_n falls
  localparam int APB_READY_EDGES = 3;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int TABLE_CLEAR_EDGES = 256;
  localparam int READY_RISE_EDGES = 300;
  localparam int LATENCY_LIMIT = 9;
  localparam real PCLK_PERIOD = 10.0;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_TICK = 12'h004;
  localparam bit [11:0] ADDR_TIMEOUT = 12'h008;
  localparam bit [11:0] ADDR_AGE_LIMIT = 12'h00C;
  localparam bit [11:0] ADDR_SWEEP_INTERVAL = 12'h010;
  localparam bit [11:0] ADDR_RETRY_LIMIT = 12'h014;
  localparam bit [11:0] ADDR_ACK_DROPS = 12'h020;
  localparam bit [11:0] ADDR_RETRANSMITS = 12'h024;
  localparam bit [11:0] ADDR_GIVEUPS = 12'h028;
  localparam bit [11:0] ADDR_STATUS = 12'h02C;
  localparam bit [11:0] ADDR_ID = 12'h030;
  localparam bit [31:0] ID_VALUE = 32'h5544_5201;

  // CLOCKS AND RESETS
  real period_ns = 1.176;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts out of phase, and 10 ns is no multiple of the core period, so the phase drifts.
  initial begin
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DESIGN
  logic snd_req_valid = 0;
  logic snd_req_ready;
  logic [23:0] snd_req_key = 0;
  logic [15:0] snd_req_tag = 0;
  logic snd_rsp_valid;
  logic [15:0] snd_rsp_tag;
  logic [23:0] snd_rsp_psn;
  logic [1:0] snd_rsp_status;
  logic ack_valid = 0;
  logic ack_ready;
  logic [23:0] ack_key = 0;
  logic [23:0] ack_psn = 0;
  logic [31:0] ack_sack = 0;
  logic rtx_valid;
  logic rtx_ready = 1;
  logic [23:0] rtx_key;
  logic [23:0] rtx_psn;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  udr_shim dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .snd_req_valid(snd_req_valid),
    .snd_req_ready(snd_req_ready),
    .snd_req_key(snd_req_key),
    .snd_req_tag(snd_req_tag),
    .snd_rsp_valid(snd_rsp_valid),
    .snd_rsp_tag(snd_rsp_tag),
    .snd_rsp_psn(snd_rsp_psn),
    .snd_rsp_status(snd_rsp_status),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_key(ack_key),
    .ack_psn(ack_psn),
    .ack_sack(ack_sack),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_key(rtx_key),
    .rtx_psn(rtx_psn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  shim_model model;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint edge_count = 0;
  longint pclk_edges = 0;
  longint max_edges = 40000;
  bit trace = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns edge %0d: %s", $realtime, edge_count, text);
  endfunction

  // SOURCES
  typedef struct {
    int id;
    bit [23:0] key;
    longint at;                  // earliest edge of acceptance
    longint after_acks;          // acknowledgments accepted before it may be shown
    bit exact;                   // must be accepted at edge 'at'
    int expect_status;           // -1 when only the model decides
  } send_item_t;

  typedef struct {
    bit [23:0] key;
    bit [23:0] psn;
    bit [31:0] sack;
    longint at;
    longint after_sends;
    bit exact;
  } ack_item_t;

  send_item_t send_queue[$];
  ack_item_t ack_queue[$];
  send_item_t send_current;
  ack_item_t ack_current;
  bit send_showing = 0;
  bit ack_showing = 0;
  int send_ids = 0;
  bit [15:0] next_tag = 0;

  int send_auto_pct = 0;
  int ack_auto_pct = 0;
  int rtx_ready_pct = 100;
  bit ack_no_drop = 0;             // acknowledgments of the pool only merge an empty bitmap at oldest
  bit [23:0] key_pool[$];

  longint sends_accepted = 0;
  longint acks_accepted = 0;
  longint send_accept_edge[bit [15:0]];
  int tag_item[bit [15:0]];
  int item_status[int];
  bit [23:0] item_psn[int];
  longint item_accept_edge[int];
  int expected_status[int];
  bit [23:0] expected_key[int];

  // per-shard history of accepted requests, for the latency bound
  longint shard_last[SHARDS];
  longint shard_before_last[SHARDS];
  bit latency_bound_on = 0;
  int latency_max = 0;
  int latency_count = 0;

  // RESET TRACKING
  int core_reset_edges = 0;      // edges seen with rst_n low, in the current reset
  longint core_release_edge = -100000;
  bit core_seen_release = 0;
  int apb_reset_edges = 0;
  longint apb_release_edge = -100000;
  bit apb_seen_release = 0;
  bit ready_rose = 0;

  // MEASUREMENT
  bit measuring = 0;
  longint measure_edges = 0;
  longint measure_sends = 0;
  longint measure_acks = 0;
  longint ready_low_edges = 0;

  // RETRANSMIT CAPTURE
  bit [23:0] rtx_seen_key[$];
  bit [23:0] rtx_seen_psn[$];
  longint rtx_seen_edge[$];
  bit rtx_hold_valid = 0;
  bit [23:0] rtx_hold_key;
  bit [23:0] rtx_hold_psn;

  // HASH
  bit reserved[int];

  function automatic int slot_of(bit [23:0] key);
    return shard_of(key) * SETS + int'(set_of(key));
  endfunction

  function automatic bit [23:0] key_for(int shard, int set);
    bit [23:0] key;
    do begin
      key[23:16] = 8'($urandom);
      key[15:8] = 8'($urandom);
      key[7:0] = 8'(set) ^ key[15:8] ^ key[23:16];
    end while (shard_of(key) != shard || model.find_way(key) >= 0 || key_in_pool(key));
    return key;
  endfunction

  function automatic bit key_in_pool(bit [23:0] key);
    foreach (key_pool[i])
      if (key_pool[i] == key)
        return 1;
    return 0;
  endfunction

  // A key in a set of its own that is sure to be inserted.
  function automatic bit [23:0] fresh_key(int avoid_shard = -1);
    bit [23:0] key;
    do
      key = 24'($urandom);
    while (reserved.exists(slot_of(key)) || model.find_way(key) >= 0 ||
           model.valid_ways(shard_of(key), set_of(key)) != 0 || shard_of(key) == avoid_shard);
    reserved[slot_of(key)] = 1;
    return key;
  endfunction

  function automatic int free_set(int shard);
    int set;
    do
      set = $urandom_range(SETS - 1);
    while (reserved.exists(shard * SETS + set) || model.valid_ways(shard, 8'(set)) != 0);
    reserved[shard * SETS + set] = 1;
    return set;
  endfunction

  // STIMULUS GENERATION
  function automatic send_item_t auto_send();
    send_item_t item;
    item.id = send_ids++;
    item.key = key_pool.size() != 0 ? key_pool[$urandom_range(key_pool.size() - 1)] : 24'($urandom);
    item.at = 0;
    item.after_acks = 0;
    item.exact = 0;
    item.expect_status = -1;
    return item;
  endfunction

  function automatic ack_item_t auto_ack();
    ack_item_t item;
    entry_t entry;
    int choice;
    item.at = 0;
    item.after_sends = 0;
    item.exact = 0;
    item.key = key_pool.size() != 0 ? key_pool[$urandom_range(key_pool.size() - 1)] : 24'($urandom);
    item.psn = 24'($urandom);
    item.sack = $urandom;
    if (key_pool.size() != 0 && model.lookup(item.key, entry)) begin
      bit [23:0] window = entry.next - entry.oldest;
      choice = $urandom_range(9);
      if (choice < 7)
        item.psn = entry.oldest + 24'($urandom_range(int'(window)));
      else if (choice == 7)
        item.psn = entry.next + 24'($urandom_range(1, 3));
      else if (choice == 8)
        item.psn = entry.oldest - 24'($urandom_range(1, 3));
      choice = $urandom_range(4);
      case (choice)
        0: item.sack = 0;
        1: item.sack = 32'hFFFF_FFFF;
        2: item.sack = $urandom & $urandom & $urandom;
        default: item.sack = $urandom;
      endcase
      if (ack_no_drop) begin
        item.psn = entry.oldest;
        item.sack = 0;
      end
    end
    return item;
  endfunction

  function automatic bit send_item_ready(send_item_t item);
    return item.at <= edge_count + 1 && acks_accepted >= item.after_acks;
  endfunction

  function automatic bit ack_item_ready(ack_item_t item);
    return item.at <= edge_count + 1 && sends_accepted >= item.after_sends;
  endfunction

  // CORE CLOCK MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit send_fire;
    bit ack_fire;
    bit in_reset;
    bit known;
    int shard;
    int id;
    int latency;

    edge_count++;
    send_fire = snd_req_valid && snd_req_ready === 1'b1;
    ack_fire = ack_valid && ack_ready === 1'b1;

    // reset bookkeeping
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        model.core_reset();
      end
    end
    else if (core_reset_edges != 0) begin
      core_reset_edges = 0;
      core_release_edge = edge_count;
      core_seen_release = 1;
      ready_rose = 0;
      model.core_reset();
      model.settle_reset();
    end
    in_reset = rst_n === 1'b0;

    // unknown outputs
    if (core_seen_release) begin
      if ($isunknown(snd_req_ready) || $isunknown(ack_ready) || $isunknown(snd_rsp_valid) || $isunknown(rtx_valid))
        fail($sformatf("unknown control output: snd_req_ready %b ack_ready %b snd_rsp_valid %b rtx_valid %b",
                       snd_req_ready, ack_ready, snd_rsp_valid, rtx_valid));
      if (snd_rsp_valid === 1'b1 && ($isunknown(snd_rsp_tag) || $isunknown(snd_rsp_psn) || $isunknown(snd_rsp_status)))
        fail("unknown send result payload");
      if (rtx_valid === 1'b1 && ($isunknown(rtx_key) || $isunknown(rtx_psn)))
        fail("unknown retransmit payload");
    end

    // transfers while the core is in reset or clearing its table
    if ((send_fire || ack_fire) && in_reset && core_reset_edges > CORE_READY_EDGES)
      fail($sformatf("transfer accepted %0d edges after rst_n fell", core_reset_edges));
    if ((send_fire || ack_fire) && !in_reset && edge_count - core_release_edge <= TABLE_CLEAR_EDGES)
      fail($sformatf("transfer accepted %0d edges after rst_n rose, before the table can be clear",
                     edge_count - core_release_edge));
    if (in_reset && core_reset_edges > CORE_READY_EDGES && (snd_req_ready !== 1'b0 || ack_ready !== 1'b0))
      fail($sformatf("ready not low %0d edges after rst_n fell", core_reset_edges));
    if (in_reset && core_reset_edges > CORE_READY_EDGES + 1 &&
        {snd_rsp_valid, snd_rsp_tag, snd_rsp_psn, snd_rsp_status, rtx_valid, rtx_key, rtx_psn} !== '0)
      fail($sformatf("core outputs not 0 %0d edges after rst_n fell", core_reset_edges));
    if (!in_reset && core_seen_release && edge_count - core_release_edge == READY_RISE_EDGES + 1 &&
        !ready_rose)
      fail($sformatf("ready did not rise within %0d edges after rst_n rose", READY_RISE_EDGES));
    if (!in_reset && core_seen_release && !ready_rose && (snd_req_ready === 1'b1 || ack_ready === 1'b1)) begin
      ready_rose = 1;
      if (snd_req_ready !== ack_ready)
        fail("snd_req_ready and ack_ready did not rise together after reset");
    end

    if (trace) begin
      if (ack_fire)
        $display("edge %0d ack key %h psn %h sack %h", edge_count, ack_key, ack_psn, ack_sack);
      if (send_fire)
        $display("edge %0d send key %h tag %h", edge_count, snd_req_key, snd_req_tag);
      if (snd_rsp_valid === 1'b1)
        $display("edge %0d result tag %h psn %h %s", edge_count, snd_rsp_tag, snd_rsp_psn, status_name(snd_rsp_status));
      if (rtx_valid === 1'b1 && rtx_ready)
        $display("edge %0d retransmit key %h psn %h", edge_count, rtx_key, rtx_psn);
    end

    // acknowledgment before send on a tie
    if (ack_fire) begin
      acks_accepted++;
      shard = shard_of(ack_key);
      shard_before_last[shard] = shard_last[shard];
      shard_last[shard] = edge_count;
      if (ack_current.exact && ack_current.at != edge_count)
        fail($sformatf("planned acknowledgment for key %h landed at edge %0d, not %0d", ack_key, edge_count, ack_current.at));
      if (!in_reset)
        model.accept_ack(ack_key, ack_psn, ack_sack, edge_count);
      ack_showing = 0;
    end

    if (send_fire) begin
      sends_accepted++;
      shard = shard_of(snd_req_key);
      if (latency_bound_on && (edge_count - shard_last[shard] >= 8 ||
          (edge_count - shard_last[shard] == 2 && shard_last[shard] - shard_before_last[shard] >= 8)))
        send_accept_edge[snd_req_tag] = edge_count;
      shard_before_last[shard] = shard_last[shard];
      shard_last[shard] = edge_count;
      if (send_current.exact && send_current.at != edge_count)
        fail($sformatf("planned send for key %h landed at edge %0d, not %0d", snd_req_key, edge_count, send_current.at));
      tag_item[snd_req_tag] = send_current.id;
      item_accept_edge[send_current.id] = edge_count;
      if (in_reset)
        model.retired_tag[snd_req_tag] = 1;
      else
        model.accept_send(snd_req_key, snd_req_tag, edge_count);
      next_tag = next_tag + 1;
      send_showing = 0;
    end

    // send results, ignoring whatever a random start state shows before the first reset has acted
    if (snd_rsp_valid === 1'b1 && (core_seen_release || !in_reset)) begin
      known = model.observe_result(snd_rsp_tag, snd_rsp_psn, snd_rsp_status, edge_count);
      if (known && tag_item.exists(snd_rsp_tag)) begin
        id = tag_item[snd_rsp_tag];
        item_status[id] = snd_rsp_status;
        item_psn[id] = snd_rsp_psn;
        tag_item.delete(snd_rsp_tag);
        if (expected_status.exists(id) && expected_status[id] != snd_rsp_status)
          fail($sformatf("send %0d key %h tag %h: the case expects %s, got %s", id, expected_key[id], snd_rsp_tag,
                         status_name(2'(expected_status[id])), status_name(snd_rsp_status)));
      end
      if (send_accept_edge.exists(snd_rsp_tag)) begin
        latency = int'(edge_count - send_accept_edge[snd_rsp_tag]);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("send tag %h into an idle shard took %0d edges, the bound is %0d", snd_rsp_tag, latency, LATENCY_LIMIT));
        send_accept_edge.delete(snd_rsp_tag);
      end
    end

    // retransmits
    if (rtx_hold_valid && !in_reset) begin
      if (rtx_valid !== 1'b1 || rtx_key !== rtx_hold_key || rtx_psn !== rtx_hold_psn)
        fail($sformatf("retransmit %h/%h changed or dropped while rtx_ready was low", rtx_hold_key, rtx_hold_psn));
    end
    if (rtx_valid === 1'b1 && rtx_ready && !in_reset) begin
      model.observe_retransmit(rtx_key, rtx_psn, edge_count);
      rtx_seen_key.push_back(rtx_key);
      rtx_seen_psn.push_back(rtx_psn);
      rtx_seen_edge.push_back(edge_count);
    end
    rtx_hold_valid = rtx_valid === 1'b1 && !rtx_ready && !in_reset;
    rtx_hold_key = rtx_key;
    rtx_hold_psn = rtx_psn;

    // rate measurement
    if (measuring) begin
      measure_edges++;
      measure_sends += send_fire;
      measure_acks += ack_fire;
    end
    if (snd_req_ready !== 1'b1 && !in_reset && core_seen_release && edge_count - core_release_edge > 400)
      ready_low_edges++;

    // next send
    if (!send_showing) begin
      if (send_queue.size() != 0 && send_item_ready(send_queue[0])) begin
        send_current = send_queue.pop_front();
        send_showing = 1;
      end
      else if (send_queue.size() == 0 && send_auto_pct != 0 && $urandom_range(99) < send_auto_pct) begin
        send_current = auto_send();
        send_showing = 1;
      end
    end
    snd_req_valid <= send_showing;
    snd_req_key <= send_showing ? send_current.key : 24'($urandom);
    snd_req_tag <= next_tag;

    // next acknowledgment
    if (!ack_showing) begin
      if (ack_queue.size() != 0 && ack_item_ready(ack_queue[0])) begin
        ack_current = ack_queue.pop_front();
        ack_showing = 1;
      end
      else if (ack_queue.size() == 0 && ack_auto_pct != 0 && $urandom_range(99) < ack_auto_pct) begin
        ack_current = auto_ack();
        ack_showing = 1;
      end
    end
    ack_valid <= ack_showing;
    ack_key <= ack_showing ? ack_current.key : 24'($urandom);
    ack_psn <= ack_showing ? ack_current.psn : 24'($urandom);
    ack_sack <= ack_showing ? ack_current.sack : $urandom;

    rtx_ready <= rtx_ready_pct >= 100 ? 1'b1 : rtx_ready_pct <= 0 ? 1'b0 : ($urandom_range(99) < rtx_ready_pct);

    if (edge_count > max_edges) begin
      $display("ERROR watchdog: %0d edges without finishing", edge_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB MONITOR
  always @(posedge pclk) begin
    bit fire;
    pclk_edges++;
    fire = apb_psel && apb_penable && apb_pready === 1'b1;
    if (presetn === 1'b0)
      apb_reset_edges++;
    else if (apb_reset_edges != 0) begin
      apb_reset_edges = 0;
      apb_release_edge = pclk_edges;
      apb_seen_release = 1;
    end
    if (apb_seen_release) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr))
        fail($sformatf("unknown APB output: pready %b pslverr %b", apb_pready, apb_pslverr));
      if (fire && !apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("unknown read data at address %h", apb_paddr));
    end
    if (fire && presetn === 1'b0 && apb_reset_edges > APB_READY_EDGES)
      fail($sformatf("APB transfer completed %0d edges after presetn fell", apb_reset_edges));
    if (presetn === 1'b0 && apb_reset_edges > APB_READY_EDGES && apb_pready !== 1'b0)
      fail($sformatf("apb_pready not low %0d edges after presetn fell", apb_reset_edges));
    if (presetn === 1'b0 && apb_reset_edges > APB_READY_EDGES + 1 && {apb_prdata, apb_pslverr} !== '0)
      fail($sformatf("apb_prdata or apb_pslverr not 0 %0d edges after presetn fell", apb_reset_edges));
    if (presetn === 1'b1 && apb_seen_release && pclk_edges - apb_release_edge >= APB_READY_EDGES && apb_pready !== 1'b1)
      fail($sformatf("apb_pready low %0d edges after presetn rose", pclk_edges - apb_release_edge + 1));
    if (fire && (apb_pwrite || apb_pslverr === 1'b1) && apb_prdata !== '0)
      fail($sformatf("apb_prdata %h on a write or an error at %h", apb_prdata, apb_paddr));
  end

  // WAITING
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
    @(negedge clk);
  endtask

  function automatic bit quiet();
    return send_queue.size() == 0 && ack_queue.size() == 0 && !send_showing && !ack_showing &&
           model.outstanding() == 0 && model.pending_count() == 0;
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int waited = 0;
    while (!quiet() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("not quiet after %0d edges: %0d queued sends, %0d queued acks, %0d results outstanding",
                     limit, send_queue.size(), ack_queue.size(), model.outstanding()));
    wait_edges(4);
  endtask

  task automatic wait_ready(int limit = 3000);
    int waited = 0;
    while (!(snd_req_ready === 1'b1 && ack_ready === 1'b1) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (snd_req_ready !== 1'b1 || ack_ready !== 1'b1)
      fail($sformatf("ready did not rise within %0d edges", limit));
  endtask

  task automatic stop_traffic();
    send_auto_pct = 0;
    ack_auto_pct = 0;
    wait_quiet();
  endtask

  // REQUESTS
  function automatic int push_send(bit [23:0] key, longint at = 0, longint after_acks = 0, bit exact = 0,
                                   int expect_status = -1);
    send_item_t item;
    item.id = send_ids++;
    item.key = key;
    item.at = at;
    item.after_acks = after_acks;
    item.exact = exact;
    item.expect_status = expect_status;
    if (expect_status >= 0) begin
      expected_status[item.id] = expect_status;
      expected_key[item.id] = key;
    end
    send_queue.push_back(item);
    return item.id;
  endfunction

  task automatic push_ack(bit [23:0] key, bit [23:0] psn, bit [31:0] sack, longint at = 0, longint after_sends = 0,
                          bit exact = 0);
    ack_item_t item;
    item.key = key;
    item.psn = psn;
    item.sack = sack;
    item.at = at;
    item.after_sends = after_sends;
    item.exact = exact;
    ack_queue.push_back(item);
  endtask

  function automatic longint sends_total();
    return sends_accepted + send_queue.size() + send_showing;
  endfunction

  function automatic longint acks_total();
    return acks_accepted + ack_queue.size() + ack_showing;
  endfunction

  // One send, waited for; returns its status and psn.
  task automatic send_one(bit [23:0] key, output bit [1:0] status, output bit [23:0] psn, input int expect_status = -1);
    int id = push_send(key, 0, 0, 0, expect_status);
    int waited = 0;
    while (!item_status.exists(id) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!item_status.exists(id)) begin
      fail($sformatf("no result for a send to key %h", key));
      status = 0;
      psn = 0;
    end
    else begin
      status = 2'(item_status[id]);
      psn = item_psn[id];
    end
  endtask

  task automatic send_many(bit [23:0] key, int count);
    repeat (count)
      void'(push_send(key));
  endtask

  function automatic entry_t entry_of(bit [23:0] key);
    entry_t entry;
    if (!model.lookup(key, entry)) begin
      fail($sformatf("key %h was expected in the table", key));
      entry.valid = 0;
      entry.next = 0;
      entry.oldest = 0;
    end
    return entry;
  endfunction

  // Fills the window of a key to 32 packets.
  task automatic fill_window(bit [23:0] key);
    entry_t entry;
    wait_quiet();
    entry = entry_of(key);
    send_many(key, 32 - int'(entry.next - entry.oldest));
    wait_quiet();
  endtask

  // Acknowledges everything outstanding on a key.
  task automatic ack_all(bit [23:0] key);
    entry_t entry;
    wait_quiet();
    entry = entry_of(key);
    push_ack(key, entry.next, 0);
    wait_quiet();
  endtask

  // TIMESTAMP
  bit [23:0] last_probe_key;

  // The timestamp shows only in the first psn of a new entry, as psn[23:12]. The entry takes it
  // between four edges after the accept edge and three edges before the result.
  task automatic probe_now(output bit [11:0] now, output longint first_edge, output longint last_edge,
                           input int avoid_shard = -1);
    bit [23:0] key = fresh_key(avoid_shard);
    int id = push_send(key, 0, 0, 0, SENT_NEW);
    int waited = 0;
    last_probe_key = key;
    while (!item_status.exists(id) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    first_edge = item_accept_edge.exists(id) ? item_accept_edge[id] + 4 : edge_count;
    last_edge = edge_count - 3;
    now = item_status.exists(id) ? item_psn[id][23:12] : 0;
  endtask

  // Measures the core's tick in cycles against the value the APB side holds.
  task automatic check_tick(int tick, int ticks = 40, string context_name = "", int avoid_shard = -1);
    bit [11:0] now_first;
    bit [11:0] now_last;
    longint first_from;
    longint first_to;
    longint last_from;
    longint last_to;
    int low;
    int high;
    int seen_ticks;
    probe_now(now_first, first_from, first_to, avoid_shard);
    wait_edges(ticks * tick);
    probe_now(now_last, last_from, last_to, avoid_shard);
    low = int'((last_from - first_to) / tick) - 1;
    high = int'((last_to - first_from) / tick) + 1;
    seen_ticks = int'(12'(now_last - now_first));
    if (seen_ticks < low || seen_ticks > high)
      fail($sformatf("%s: timestamp advanced %0d ticks in %0d to %0d cycles, expected %0d to %0d at %0d cycles a tick",
                     context_name, seen_ticks, last_from - first_to, last_to - first_from, low, high, tick));
  endtask

  // APB
  task automatic apb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit slverr,
                              input int limit = 40);
    int waited = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waited++;
      if (waited >= limit) begin
        fail($sformatf("APB %s of %h got no pready in %0d cycles", write ? "write" : "read", addr, limit));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr === 1'b1;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit slverr;
    apb_transfer(1, addr, data, rdata, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, addr, slverr, expect_error));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    bit slverr;
    apb_transfer(0, addr, 0, data, slverr);
    if (slverr != expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", addr, slverr, expect_error));
  endtask

  task automatic apb_expect(bit [11:0] addr, bit [31:0] value, string context_name = "");
    bit [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", context_name, addr, data, value));
  endtask

  // Counters reach the APB side as snapshots, so they are read after a pause with the core quiet.
  task automatic check_counters(string context_name);
    wait_quiet();
    wait_ns(1500);
    apb_expect(ADDR_ACK_DROPS, 32'(model.ack_drops), {context_name, " ACK_DROPS"});
    apb_expect(ADDR_RETRANSMITS, 32'(model.retransmits), {context_name, " RETRANSMITS"});
    apb_expect(ADDR_GIVEUPS, 32'(model.giveups), {context_name, " GIVEUPS"});
  endtask

  task automatic wait_status(bit [31:0] value, string context_name, int limit = 60);
    bit [31:0] data;
    int tries = 0;
    do begin
      apb_read(ADDR_STATUS, data);
      tries++;
    end while (data[1:0] != value[1:0] && tries < limit);
    if (data[1:0] != value[1:0])
      fail($sformatf("%s: STATUS stays %h, expected %h", context_name, data, value));
  endtask

  // RESET
  task automatic core_reset_pulse(real length_ns);
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    presetn = 0;
    #(length_ns);
    presetn = 1;
  endtask

  task automatic start();
    rst_n = 0;
    presetn = 0;
    fork
      #(CORE_RESET_CYCLES * period_ns + 0.3) rst_n = 1;
      #(APB_RESET_CYCLES * PCLK_PERIOD + 4.1) presetn = 1;
    join
    wait_ready();
  endtask

  task automatic finish();
    send_auto_pct = 0;
    ack_auto_pct = 0;
    rtx_ready_pct = 100;
    wait_quiet(6000);
    wait_edges(20);
    if (model.outstanding() != 0)
      fail($sformatf("%0d accepted sends never returned", model.outstanding()));
    if (!snd_req_ready || !ack_ready)
      fail("ready low at the end of the run with nothing pending");
    $display("run %s: %0d sends and %0d acknowledgments accepted, %0d results checked (%0d SENT, %0d STALLED, %0d NO_ENTRY, %0d SENT_NEW), %0d retransmits, %0d edges",
             test_name, sends_accepted, acks_accepted, model.sends_checked, model.status_seen[0], model.status_seen[1],
             model.status_seen[2], model.status_seen[3], model.retransmits, edge_count);
    errors += model.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    real send_pct;
    real ack_pct;
    max_edges = 16000;
    start();
    send_auto_pct = 100;
    ack_auto_pct = 100;
    wait_edges(500);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measuring = 1;
    wait_edges(8000);
    measuring = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    send_pct = 100.0 * measure_sends / measure_edges;
    ack_pct = 100.0 * measure_acks / measure_edges;
    $display("FIGURE send_rate_pct %0.2f", send_pct);
    $display("FIGURE ack_rate_pct %0.2f", ack_pct);
    if (send_pct < 99.0)
      fail($sformatf("sends accepted in %0.2f%% of cycles, below 99%%", send_pct));
    if (ack_pct < 99.0)
      fail($sformatf("acknowledgments accepted in %0.2f%% of cycles, below 99%%", ack_pct));
    stop_traffic();
    check_counters("workload");
  endtask

  // LATENCY
  task automatic test_latency();
    bit [23:0] keys[$];
    int shard;
    max_edges = 9000;
    start();
    apb_write(ADDR_CTRL, 0);
    wait_ns(300);
    latency_bound_on = 1;

    for (int i = 0; i < 16; i++)
      keys.push_back(fresh_key());

    // lone sends on both parities, new entries then hits
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 16; i++) begin
        longint at = edge_count + 2;
        if (at % 2 != i % 2)
          at++;
        void'(push_send(keys[i], at, 0, 1));
        wait_edges(20 + (i % 3));
      end
    wait_quiet();

    // pairs after idle gaps of one to three cycles, same shard and other shards
    for (int gap = 1; gap <= 3; gap++)
      for (int parity = 0; parity < 2; parity++) begin
        bit [23:0] first = keys[$urandom_range(15)];
        bit [23:0] same = key_for(shard_of(first), free_set(shard_of(first)));
        bit [23:0] other;
        longint at = edge_count + 3 + parity;
        do
          other = keys[$urandom_range(15)];
        while (shard_of(other) == shard_of(first));
        void'(push_send(first, at, 0, 1));
        void'(push_send(same, at + gap + 1, 0, 1));
        wait_quiet();
        wait_edges(12);
        void'(push_send(first, edge_count + 3 + parity, 0, 1));
        void'(push_send(other, edge_count + 3 + parity + gap + 1, 0, 1));
        wait_quiet();
        wait_edges(12);
        for (int step = 0; step < 4; step++) begin
          void'(push_send(keys[$urandom_range(15)], edge_count + 3));
          wait_edges(3 + gap);
        end
        wait_quiet();
        wait_edges(12);
      end

    wait_quiet();
    latency_bound_on = 0;
    $display("FIGURE send_latency_cycles %0d", latency_max);
    if (latency_count < 40)
      fail($sformatf("only %0d sends met the idle condition", latency_count));
    apb_write(ADDR_CTRL, 1);
  endtask

  // PIPELINE MODEL CASES
  // P0 is predicted from a probe just before, so that an acknowledgment can follow its send by one cycle.
  task automatic predict_first_psn(input int shard, output bit [23:0] first_psn);
    bit [11:0] now;
    longint from_edge;
    longint to_edge;
    probe_now(now, from_edge, to_edge);
    first_psn = {now, model.insertions[shard]};
  endtask

  task automatic model_cases(int shard);
    bit [23:0] key;
    bit [23:0] other;
    bit [23:0] first_psn;
    longint drops;
    longint at;
    entry_t entry;
    int set;

    // forwarding to a read at r+2, send then its acknowledgment
    set = free_set(shard);
    key = key_for(shard, set);
    predict_first_psn(shard, first_psn);
    drops = model.ack_drops;
    at = edge_count + 3;
    void'(push_send(key, at, 0, 1, SENT_NEW));
    push_ack(key, first_psn, 0, at + 1, 0, 1);
    wait_quiet();
    if (model.ack_drops != drops)
      fail($sformatf("forwarding case: acknowledgment at %h missed the new entry of key %h", first_psn, key));

    // two sends on one new key, one cycle apart
    key = key_for(shard, set);
    at = edge_count + 3;
    void'(push_send(key, at, 0, 1, SENT_NEW));
    void'(push_send(key, at + 1, 0, 1, SENT));
    wait_quiet();

    // new keys on one set, one cycle apart, then a hit on the first
    set = free_set(shard);
    key = key_for(shard, set);
    other = key_for(shard, set);
    at = edge_count + 3;
    void'(push_send(key, at, 0, 1, SENT_NEW));
    void'(push_send(other, at + 1, 0, 1, SENT_NEW));
    void'(push_send(key, at + 8, 0, 0, SENT));
    wait_quiet();

    // no read at r+3: acknowledgment and send together three cycles after the insert
    set = free_set(shard);
    key = key_for(shard, set);
    predict_first_psn(shard, first_psn);
    drops = model.ack_drops;
    at = edge_count + 3;
    void'(push_send(key, at, 0, 1, SENT_NEW));
    push_ack(key, first_psn + 1, 0, at + 3, 0, 1);
    void'(push_send(key, at + 3, 0, 1, SENT));
    wait_quiet();
    if (model.ack_drops != drops)
      fail($sformatf("read phase case: acknowledgment at %h dropped for key %h", 24'(first_psn + 1), key));

    // arrival order on a full window, acknowledgment of one packet
    fill_window(key);
    entry = entry_of(key);
    at = edge_count + 3;
    void'(push_send(key, at, 0, 1, STALLED));
    push_ack(key, entry.oldest + 1, 0, at + 1, 0, 1);
    wait_quiet();
    fill_window(key);
    entry = entry_of(key);
    at = edge_count + 3;
    push_ack(key, entry.oldest + 1, 0, at, 0, 1);
    void'(push_send(key, at + 1, 0, 1, SENT));
    wait_quiet();
  endtask

  // ORDER
  // Sends fill the shard's send queue, or acknowledgments on missing keys its acknowledgment
  // queue, so that the pair on the full window waits for a credit and reaches the shard together.
  task automatic backlog_case(int shard, int direction);
    bit [23:0] key = key_for(shard, free_set(shard));
    bit send_backlog = direction == 0 || direction == 2;
    entry_t entry;
    longint at;
    void'(push_send(key));
    fill_window(key);
    entry = entry_of(key);
    at = edge_count + 3;
    for (int i = 0; i < 12; i++)
      if (send_backlog || (direction == 4 && i % 2 == 0))
        void'(push_send(key_for(shard, free_set(shard)), at + i));
      else
        push_ack(key_for(shard, free_set(shard)), 24'($urandom), $urandom, at + i);

    case (direction)
      // send accepted first, acknowledgment one cycle later
      0, 1: begin
        void'(push_send(key, at + 12, 0, 0, STALLED));
        push_ack(key, entry.next, 0, at + 13, sends_total());
      end

      // acknowledgment accepted first, send one cycle later
      3, 4: begin
        push_ack(key, entry.next, 0, at + 12, sends_total());
        void'(push_send(key, at + 13, acks_total(), 0, SENT));
      end

      // shown together, so they land in one cycle whenever both readies are high
      default: begin
        push_ack(key, entry.next, 0, at + 12, sends_total());
        void'(push_send(key, at + 12, acks_total() - 1));
      end
    endcase

    // the window again, and a partial acknowledgment against a send in each order
    send_many(key, 2);
    push_ack(key, entry.next + 1, 32'h1, 0, sends_total());
    void'(push_send(key, 0, acks_total()));
    push_ack(key, entry.next + 3, 0, 0, sends_total());
    wait_quiet();
  endtask

  // A full window on one key gets a random mix of sends and one-packet acknowledgments, fast
  // enough to back the shard up while sweeps take slots between them, so every result depends on
  // the arrival order kept in the shard.
  task automatic order_stream_case(int shard);
    bit [23:0] key = key_for(shard, free_set(shard));
    entry_t entry;
    int acks = 0;
    void'(push_send(key));
    fill_window(key);
    entry = entry_of(key);
    for (int i = 0; i < 48; i++)
      if ($urandom_range(99) < 45) begin
        acks++;
        push_ack(key, entry.oldest + 24'(acks), 0, 0, sends_total());
      end
      else
        void'(push_send(key, 0, acks_total()));
    wait_quiet();
    ack_all(key);
  endtask

  task automatic test_order();
    bit [23:0] key;
    bit [23:0] set_keys[4];
    bit [23:0] outsider;
    bit [23:0] second_outsider;
    bit [23:0] backlog_key;
    entry_t entry;
    int shard;
    int set;
    int id;
    longint at;
    max_edges = 40000;
    start();

    // full window, send then acknowledgment one cycle apart
    key = fresh_key();
    void'(push_send(key));
    fill_window(key);
    entry = entry_of(key);
    at = edge_count + 3;
    void'(push_send(key, at, 0, 1, STALLED));
    push_ack(key, entry.next, 0, at + 1, 0, 1);
    wait_quiet();

    // acknowledgment then send
    fill_window(key);
    entry = entry_of(key);
    at = edge_count + 3;
    push_ack(key, entry.next, 0, at, 0, 1);
    void'(push_send(key, at + 1, 0, 1, SENT));
    wait_quiet();

    // both in one cycle, acknowledgment first
    fill_window(key);
    entry = entry_of(key);
    at = edge_count + 3;
    push_ack(key, entry.next, 0, at, 0, 1);
    void'(push_send(key, at, 0, 1, SENT));
    wait_quiet();

    // same cycle, partial acknowledgment that still leaves the window full
    fill_window(key);
    entry = entry_of(key);
    at = edge_count + 3;
    push_ack(key, entry.oldest, 32'h0000_0006, at, 0, 1);
    void'(push_send(key, at, 0, 1, STALLED));
    wait_quiet();

    // four busy ways of one set and an outsider
    shard = $urandom_range(SHARDS - 1);
    set = free_set(shard);
    for (int w = 0; w < 4; w++) begin
      set_keys[w] = key_for(shard, set);
      void'(push_send(set_keys[w], 0, 0, 0, SENT_NEW));
      wait_quiet();
    end
    outsider = key_for(shard, set);

    // send then acknowledgment, no idle way yet
    entry = entry_of(set_keys[1]);
    at = edge_count + 3;
    void'(push_send(outsider, at, 0, 1, NO_ENTRY));
    push_ack(set_keys[1], entry.next, 0, at + 1, 0, 1);
    wait_quiet();
    void'(push_send(set_keys[1], 0, 0, 0, SENT));
    wait_quiet();

    // acknowledgment then send, the idle way is taken
    entry = entry_of(set_keys[2]);
    at = edge_count + 3;
    push_ack(set_keys[2], entry.next, 0, at, 0, 1);
    void'(push_send(outsider, at + 1, 0, 1, SENT_NEW));
    wait_quiet();
    void'(push_send(set_keys[2], 0, 0, 0, NO_ENTRY));
    wait_quiet();

    // both in one cycle
    second_outsider = key_for(shard, set);
    entry = entry_of(set_keys[3]);
    at = edge_count + 3;
    push_ack(set_keys[3], entry.next, 0, at, 0, 1);
    void'(push_send(second_outsider, at, 0, 1, SENT_NEW));
    wait_quiet();

    // two sends of new keys to one set, back to back, with one idle way between them
    entry = entry_of(set_keys[0]);
    push_ack(set_keys[0], entry.next, 0);
    wait_quiet();
    at = edge_count + 3;
    void'(push_send(set_keys[2], at, 0, 1, SENT_NEW));
    void'(push_send(set_keys[3], at + 1, 0, 1, NO_ENTRY));
    wait_quiet();

    // send and acknowledgment on a full window behind a backlog, on every shard
    for (int backlog_shard = 0; backlog_shard < SHARDS; backlog_shard++)
      for (int direction = 0; direction < 5; direction++)
        backlog_case(backlog_shard, direction);

    // mixed streams on every shard with a sweep every 16 cycles
    apb_write(ADDR_SWEEP_INTERVAL, 16);
    apb_write(ADDR_TIMEOUT, 2047);
    wait_ns(400);
    for (int round = 0; round < 2; round++)
      for (int stream_shard = 0; stream_shard < SHARDS; stream_shard++)
        order_stream_case(stream_shard);
    apb_write(ADDR_SWEEP_INTERVAL, 64);
    apb_write(ADDR_TIMEOUT, 100);

    model_cases(shard);
    model_cases((shard + 3) % SHARDS);

    // acknowledgments out of the window interleaved with sends on one key
    key = fresh_key();
    void'(push_send(key));
    send_many(key, 5);
    wait_quiet();
    entry = entry_of(key);
    at = edge_count + 3;
    push_ack(key, entry.next + 1, 32'hF, at, 0, 1);
    void'(push_send(key, at, 0, 1, SENT));
    push_ack(key, entry.oldest + 2, 32'h1, at + 1, 0, 1);
    void'(push_send(key, at + 1, 0, 1, SENT));
    wait_quiet();
    check_counters("order");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int shard;
    longint start_edge;
    max_edges = 12000;
    start();
    shard = $urandom_range(SHARDS - 1);
    for (int i = 0; i < 48; i++) begin
      int set = $urandom_range(SETS - 1);
      key_pool.push_back(key_for(shard, set));
    end
    // a few sets hold more keys than ways
    for (int i = 0; i < 6; i++)
      key_pool.push_back(key_for(shard, int'(set_of(key_pool[0]))));
    rtx_ready_pct = 0;
    send_auto_pct = 100;
    ack_auto_pct = 100;
    start_edge = edge_count;
    wait_edges(3000);
    rtx_ready_pct = 100;
    wait_edges(1000);
    send_auto_pct = 70;
    ack_auto_pct = 30;
    wait_edges(1500);
    stop_traffic();
    if (ready_low_edges < 100)
      fail($sformatf("ready was low in only %0d cycles, so the shard never pushed back", ready_low_edges));
    $display("run backpressure: ready low in %0d of %0d cycles", ready_low_edges, edge_count - start_edge);
    check_counters("backpressure");
  endtask

  // WINDOW
  task automatic window_probe(bit [23:0] key);
    // sends until STALLED show where oldest stands
    entry_t entry;
    wait_quiet();
    entry = entry_of(key);
    for (int i = int'(entry.next - entry.oldest); i < 32; i++)
      void'(push_send(key, 0, 0, 0, SENT));
    void'(push_send(key, 0, 0, 0, STALLED));
    wait_quiet();
  endtask

  task automatic window_acks(bit [23:0] key);
    entry_t entry;
    wait_quiet();
    entry = entry_of(key);

    // both ends of the window
    push_ack(key, entry.oldest, 32'h0000_0000);
    push_ack(key, entry.oldest, 32'h0000_0016);
    push_ack(key, entry.oldest, 32'h0000_0001);
    wait_quiet();
    entry = entry_of(key);
    push_ack(key, entry.next, 32'hFFFF_FFFF);
    wait_quiet();
    void'(push_send(key, 0, 0, 0, SENT));
    wait_quiet();

    // SACK bits at and beyond next are masked
    send_many(key, 4);
    wait_quiet();
    entry = entry_of(key);
    push_ack(key, entry.oldest + 2, 32'h0000_00FF);
    wait_quiet();
    entry = entry_of(key);
    if (entry.oldest != entry.next)
      fail("model: SACK beyond next should have emptied the window");
    window_probe(key);

    // out of the window on either side, and a key that misses
    entry = entry_of(key);
    push_ack(key, entry.next + 1, 0);
    push_ack(key, entry.oldest - 1, 32'hFFFF_FFFF);
    push_ack(key, entry.next + 24'h80_0000, 0);
    push_ack(fresh_key(), 0, 0);
    wait_quiet();
    window_probe(key);
    entry = entry_of(key);
    push_ack(key, entry.next, 0);
    wait_quiet();
  endtask

  // A key evicted and inserted again within one tick gets the same first psn from the timestamp,
  // and the model checks both against the rule.
  task automatic reinsert_case();
    bit [23:0] keys[5];
    int shard = $urandom_range(SHARDS - 1);
    int set = free_set(shard);
    for (int i = 0; i < 5; i++)
      keys[i] = key_for(shard, set);
    void'(push_send(keys[0], 0, 0, 0, SENT_NEW));
    wait_quiet();
    ack_all(keys[0]);
    for (int i = 1; i < 4; i++)
      void'(push_send(keys[i], 0, 0, 0, SENT_NEW));
    void'(push_send(keys[4], 0, 0, 0, SENT_NEW));
    wait_quiet();
    ack_all(keys[4]);
    void'(push_send(keys[0], 0, 0, 0, SENT_NEW));
    wait_quiet();
    void'(push_send(keys[4], 0, 0, 0, NO_ENTRY));
    wait_quiet();
  endtask

  // Received PSNs past a hole must not move oldest. Each of the four ways of a set in every shard
  // gets SACK bits 0 to 6 and 8 to 15 with bit 7 clear, then sends up to STALLED show where oldest is.
  task automatic sack_hole_case();
    bit [23:0] keys[SHARDS][4];
    bit [31:0] sacks[2] = '{32'h0000_FF7F, 32'h0004_807F};
    entry_t entry;
    for (int s = 0; s < SHARDS; s++) begin
      int set = free_set(s);
      for (int w = 0; w < 4; w++) begin
        keys[s][w] = key_for(s, set);
        void'(push_send(keys[s][w], 0, 0, 0, SENT_NEW));
      end
    end
    wait_quiet();
    foreach (keys[s, w])
      send_many(keys[s][w], 19);
    wait_quiet();
    foreach (keys[s, w]) begin
      entry = entry_of(keys[s][w]);
      push_ack(keys[s][w], entry.oldest + 24'(w % 2), sacks[(s + w) % 2]);
    end
    wait_quiet();
    foreach (keys[s, w]) begin
      entry = entry_of(keys[s][w]);
      for (int i = int'(entry.next - entry.oldest); i < 32; i++)
        void'(push_send(keys[s][w], 0, 0, 0, SENT));
      void'(push_send(keys[s][w], 0, 0, 0, STALLED));
    end
    wait_quiet();
    foreach (keys[s, w])
      push_ack(keys[s][w], entry_of(keys[s][w]).next, 0);
    wait_quiet();
  endtask

  task automatic test_window();
    bit [23:0] key;
    bit [23:0] set_keys[5];
    bit [11:0] now;
    longint probe_edge;
    longint probe_last;
    int shard;
    int set;
    entry_t entry;
    int order[4];
    bit [23:0] wrap_key;
    bit found;
    max_edges = 36000;
    start();

    // window full
    key = fresh_key();
    void'(push_send(key, 0, 0, 0, SENT_NEW));
    for (int i = 1; i < 32; i++)
      void'(push_send(key, 0, 0, 0, SENT));
    void'(push_send(key, 0, 0, 0, STALLED));
    void'(push_send(key, 0, 0, 0, STALLED));
    wait_quiet();
    push_ack(key, entry_of(key).oldest + 22, 0);
    wait_quiet();
    window_acks(key);
    sack_hole_case();

    // no idle way, then eviction with equal ages
    shard = $urandom_range(SHARDS - 1);
    set = free_set(shard);
    for (int w = 0; w < 5; w++)
      set_keys[w] = key_for(shard, set);
    for (int w = 0; w < 4; w++) begin
      void'(push_send(set_keys[w], 0, 0, 0, SENT_NEW));
      wait_quiet();
    end
    void'(push_send(set_keys[4], 0, 0, 0, NO_ENTRY));
    wait_quiet();
    ack_all(set_keys[3]);
    ack_all(set_keys[1]);
    void'(push_send(set_keys[4], 0, 0, 0, SENT_NEW));
    wait_quiet();
    void'(push_send(set_keys[3], 0, 0, 0, SENT));
    void'(push_send(set_keys[1], 0, 0, 0, NO_ENTRY));
    void'(push_send(set_keys[0], 0, 0, 0, SENT));
    wait_quiet();
    reinsert_case();
    check_counters("window");

    // SWEEPS OFF, FAST TIMESTAMP
    apb_write(ADDR_CTRL, 0);
    apb_write(ADDR_TICK, 4);
    wait_ns(500);

    // eviction of the oldest idle way, ways touched in the order 2, 0, 3, 1
    shard = $urandom_range(SHARDS - 1);
    set = free_set(shard);
    for (int w = 0; w < 5; w++)
      set_keys[w] = key_for(shard, set);
    for (int w = 0; w < 4; w++)
      void'(push_send(set_keys[w], 0, 0, 0, SENT_NEW));
    wait_quiet();
    order = '{2, 0, 3, 1};
    foreach (order[i]) begin
      probe_now(now, probe_edge, probe_last);
      ack_all(set_keys[order[i]]);
      wait_edges(300);
    end
    probe_now(now, probe_edge, probe_last);
    void'(push_send(set_keys[4], 0, 0, 0, SENT_NEW));
    wait_quiet();
    void'(push_send(set_keys[0], 0, 0, 0, SENT));
    wait_quiet();
    void'(push_send(set_keys[2], 0, 0, 0, SENT_NEW));
    wait_quiet();

    // A busy way is never a victim, however old. Way 3 keeps a packet outstanding from before
    // ways 0 to 2 go idle, one of them two age units before the other two, and a new key
    // evicts that one, so the key of that way is inserted again.
    for (int oldest = 0; oldest < 3; oldest++) begin
      shard = $urandom_range(SHARDS - 1);
      set = free_set(shard);
      for (int w = 0; w < 5; w++)
        set_keys[w] = key_for(shard, set);
      for (int w = 0; w < 4; w++)
        void'(push_send(set_keys[w], 0, 0, 0, SENT_NEW));
      wait_quiet();
      wait_edges(300);
      probe_now(now, probe_edge, probe_last);
      ack_all(set_keys[oldest]);
      wait_edges(300);
      for (int w = 0; w < 3; w++)
        if (w != oldest) begin
          probe_now(now, probe_edge, probe_last);
          ack_all(set_keys[w]);
        end
      probe_now(now, probe_edge, probe_last);
      void'(push_send(set_keys[4], 0, 0, 0, SENT_NEW));
      wait_quiet();
      void'(push_send(set_keys[oldest], 0, 0, 0, SENT_NEW));
      void'(push_send(set_keys[3], 0, 0, 0, SENT));
      wait_quiet();
      ack_all(set_keys[3]);
    end

    // wait for the timestamp to approach its wrap, then catch a first psn of FFF000
    do begin
      probe_now(now, probe_edge, probe_last);
      if (now < 12'hFF0 && now > 12'h010)
        wait_edges((int'(12'hFF0 - now) - 2) * 4);
    end while (now < 12'hFF0 && now > 12'h010);
    found = 0;
    for (int i = 0; i < 72; i++) begin
      bit [23:0] probe = fresh_key();
      void'(push_send(probe));
      key_pool.push_back(probe);
    end
    wait_quiet();
    foreach (key_pool[i])
      if (model.lookup(key_pool[i], entry) && entry.oldest[23:12] == 12'hFFF) begin
        wrap_key = key_pool[i];
        found = 1;
      end
    key_pool.delete();
    if (!found)
      fail("no new entry started at psn FFF000");
    else begin
      // rounds of sends and full acknowledgments up to FFFFFD
      entry = entry_of(wrap_key);
      while (entry.next != 24'hFFFFFD) begin
        int count = int'(24'hFFFFFD - entry.next) < 32 ? int'(24'hFFFFFD - entry.next) : 32 - int'(entry.next - entry.oldest);
        longint after = acks_total();
        for (int i = 0; i < count; i++)
          void'(push_send(wrap_key, 0, after));
        entry.next = entry.next + 24'(count);
        push_ack(wrap_key, entry.next, 0, 0, sends_total());
        entry.oldest = entry.next;
        if (send_queue.size() > 200)
          wait_edges(150);
      end
      wait_quiet(20000);
      entry = entry_of(wrap_key);
      if (entry.next != 24'hFFFFFD || entry.oldest != 24'hFFFFFD)
        fail($sformatf("wrap key at oldest %h next %h, expected FFFFFD", entry.oldest, entry.next));

      // five packets across the wrap, SACK bits beyond next ignored
      send_many(wrap_key, 5);
      wait_quiet();
      push_ack(wrap_key, 24'hFFFFFD, 32'h0000_0006);
      push_ack(wrap_key, 24'hFFFFFE, 32'hFFFF_FFFF);
      push_ack(wrap_key, 24'hFFFFFF, 32'hFFFF_FFFF);
      wait_quiet();
      window_probe(wrap_key);
      window_acks(wrap_key);
    end
    check_counters("window wrap");
  endtask

  // SWEEP
  // The sweep pointer is estimated from the expired set and one sweep every 16 cycles after it, so
  // that new entries sit in sets that the sweeper reaches after their deadlines.
  int sweep_base_set;
  longint sweep_base_edge;

  function automatic bit [23:0] key_ahead(int distance);
    int set = (sweep_base_set + int'((edge_count - sweep_base_edge) / 16) + distance) % SETS;
    for (int step = 0; step < SETS; step++)
      for (int shard = 0; shard < SHARDS; shard++)
        if (!reserved.exists(shard * SETS + (set + step) % SETS) &&
            model.valid_ways(shard, 8'((set + step) % SETS)) == 0) begin
          reserved[shard * SETS + (set + step) % SETS] = 1;
          return key_for(shard, (set + step) % SETS);
        end
    return fresh_key();
  endfunction

  task automatic expect_retransmits(bit [23:0] key, int count, string context_name);
    int seen = 0;
    foreach (rtx_seen_key[i])
      if (rtx_seen_key[i] == key)
        seen++;
    if (seen != count)
      fail($sformatf("%s: key %h retransmitted %0d times, expected %0d", context_name, key, seen, count));
  endtask

  // A shard flooded with acknowledgments always has a request waiting. Its sweep must still get in,
  // or the next sweep waits for the shard's credits and the timestamp stops.
  task automatic sweep_under_load();
    for (int shard = 0; shard < SHARDS; shard++) begin
      key_pool.delete();
      for (int i = 0; i < 8; i++)
        key_pool.push_back(key_for(shard, $urandom_range(SETS - 1)));
      ack_auto_pct = 100;
      wait_edges(60);
      check_tick(4, 100, $sformatf("shard %0d flooded with acknowledgments", shard), shard);
      ack_auto_pct = 0;
      wait_quiet();
    end
    key_pool.delete();
  endtask

  task automatic test_sweep();
    bit [23:0] four_keys[4];
    bit [23:0] set_keys[SHARDS][4];
    bit [11:0] now_first;
    bit [11:0] now_last;
    longint probe_from;
    longint probe_to;
    bit [23:0] limit_key;
    bit [23:0] oldest_key;
    bit [23:0] idle_key;
    bit [23:0] fresh_idle_key;
    bit [23:0] progress_key;
    bit [23:0] zero_key;
    bit acked;
    int shard;
    int set;
    int waited;
    int count;
    entry_t entry;
    bit [1:0] status;
    bit [23:0] psn;
    max_edges = 60000;
    start();
    apb_write(ADDR_TICK, 4);
    apb_write(ADDR_TIMEOUT, 16);
    apb_write(ADDR_SWEEP_INTERVAL, 16);
    apb_write(ADDR_RETRY_LIMIT, 1);
    apb_write(ADDR_AGE_LIMIT, 1);
    model.retry_limit = 1;
    wait_ns(500);

    // four ways of one set in every shard, all expiring at once, with rtx_ready low
    shard = $urandom_range(SHARDS - 1);
    set = 64 + $urandom_range(32);
    for (int s = 0; s < SHARDS; s++) begin
      reserved[s * SETS + set] = 1;
      for (int w = 0; w < 4; w++) begin
        set_keys[s][w] = key_for(s, set);
        void'(push_send(set_keys[s][w], 0, 0, 0, SENT_NEW));
      end
      send_many(set_keys[s][$urandom_range(3)], 1 + $urandom_range(4));
    end
    four_keys = set_keys[shard];
    wait_quiet();
    rtx_ready_pct = 0;
    waited = 0;
    while (rtx_valid !== 1'b1 && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    if (rtx_valid !== 1'b1)
      fail("no retransmit within a sweep round");

    // every shard has used its four retransmit credits, so time stands still
    wait_edges(100);
    probe_now(now_first, probe_from, probe_to);
    ack_all(last_probe_key);
    wait_edges(500);
    probe_now(now_last, probe_from, probe_to);
    ack_all(last_probe_key);
    if (now_last != now_first)
      fail($sformatf("timestamp moved from %h to %h while every retransmit credit was in use", now_first, now_last));
    wait_edges(200);
    rtx_ready_pct = 100;
    wait_edges(80);

    // each key once with its oldest psn, way order within a shard
    if (rtx_seen_key.size() != 4 * SHARDS)
      fail($sformatf("%0d retransmits after four ways of every shard expired together, expected %0d",
                     rtx_seen_key.size(), 4 * SHARDS));
    for (int s = 0; s < SHARDS; s++) begin
      int rank = 0;
      for (int w = 0; w < 4; w++) begin
        count = 0;
        foreach (rtx_seen_key[i])
          if (rtx_seen_key[i] == set_keys[s][w] && rtx_seen_psn[i] == entry_of(set_keys[s][w]).oldest)
            count++;
        if (count != 1)
          fail($sformatf("key %h of the expired set of shard %0d retransmitted %0d times with its oldest psn",
                         set_keys[s][w], s, count));
      end
      foreach (rtx_seen_key[i])
        if (shard_of(rtx_seen_key[i]) == s) begin
          if (rank < 4 && rtx_seen_key[i] != set_keys[s][rank])
            fail($sformatf("retransmit %0d of shard %0d is key %h, way order gives %h", rank, s, rtx_seen_key[i],
                           set_keys[s][rank]));
          rank++;
        end
    end
    rtx_seen_key.delete();
    rtx_seen_psn.delete();
    rtx_seen_edge.delete();

    // retransmit of oldest, retry limit, progress clearing the retry count, idle age-out
    sweep_base_set = set + 1;
    sweep_base_edge = edge_count;
    oldest_key = key_ahead(48);
    void'(push_send(oldest_key, 0, 0, 0, SENT_NEW));
    send_many(oldest_key, 4);
    wait_quiet();
    push_ack(oldest_key, entry_of(oldest_key).oldest + 2, 32'h2);
    limit_key = key_ahead(48);
    void'(push_send(limit_key, 0, 0, 0, SENT_NEW));
    progress_key = key_ahead(48);
    void'(push_send(progress_key, 0, 0, 0, SENT_NEW));
    send_many(progress_key, 2);
    idle_key = key_ahead(48);
    void'(push_send(idle_key, 0, 0, 0, SENT_NEW));
    wait_quiet();
    ack_all(idle_key);
    rtx_ready_pct = 70;

    // three rounds: a retransmit each, progress on one key after its first, then the give-up visits
    waited = 0;
    acked = 0;
    while (waited < 3 * 4096 + 1000) begin
      @(negedge clk);
      waited++;
      if (!acked && rtx_seen_key.size() != 0 && rtx_seen_key[rtx_seen_key.size() - 1] == progress_key) begin
        push_ack(progress_key, entry_of(progress_key).oldest + 1, 0);
        acked = 1;
      end
    end
    rtx_ready_pct = 100;
    wait_edges(100);
    expect_retransmits(oldest_key, 1, "retransmit of oldest at retry limit 1");
    expect_retransmits(limit_key, 1, "retry limit 1");
    expect_retransmits(progress_key, 2, "progress between retransmits at retry limit 1");
    count = model.settle_giveups();
    if (count != 3 + 4 * SHARDS)
      fail($sformatf("model: %0d entries at the retry limit, expected %0d", count, 3 + 4 * SHARDS));
    model.invalidate(idle_key);
    void'(push_send(oldest_key, 0, 0, 0, SENT_NEW));
    void'(push_send(limit_key, 0, 0, 0, SENT_NEW));
    void'(push_send(progress_key, 0, 0, 0, SENT_NEW));
    void'(push_send(four_keys[0], 0, 0, 0, SENT_NEW));
    void'(push_send(idle_key, 0, 0, 0, SENT_NEW));
    wait_quiet();
    ack_all(oldest_key);
    ack_all(limit_key);
    ack_all(progress_key);
    ack_all(four_keys[0]);
    ack_all(idle_key);

    // retry limit 0, dropped at the first expiry without a retransmit
    apb_write(ADDR_RETRY_LIMIT, 0);
    wait_ns(400);
    model.retry_limit = 0;
    rtx_seen_key.delete();
    rtx_seen_psn.delete();
    rtx_seen_edge.delete();
    zero_key = key_ahead(48);
    void'(push_send(zero_key, 0, 0, 0, SENT_NEW));
    wait_quiet();
    wait_edges(4096 + 1000);
    expect_retransmits(zero_key, 0, "retry limit 0");
    count = model.settle_giveups();
    if (count != 1)
      fail($sformatf("model: %0d entries at retry limit 0, expected 1", count));
    void'(push_send(zero_key, 0, 0, 0, SENT_NEW));
    wait_quiet();
    ack_all(zero_key);
    apb_write(ADDR_RETRY_LIMIT, 1);
    wait_ns(400);
    model.retry_limit = 1;

    // an idle entry younger than the age limit stays
    fresh_idle_key = fresh_key();
    send_one(fresh_idle_key, status, psn, SENT_NEW);
    ack_all(fresh_idle_key);
    void'(push_send(fresh_idle_key, 0, 0, 0, SENT));
    wait_quiet();
    ack_all(fresh_idle_key);

    // idle entries age out from here on, which the model does not follow, so no key above is used again
    apb_write(ADDR_TIMEOUT, 2047);
    apb_write(ADDR_AGE_LIMIT, 63);
    wait_ns(400);
    sweep_under_load();
    check_counters("sweep");
  endtask

  // CONFIGURATION EFFECTS
  localparam int SHORT_ROUND = 256 * 16;         // sweep round at the shortest interval
  localparam int SLOW_ROUND = 256 * 31;          // at the cap for TICK 4
  localparam int ROUND_SLACK = 64;
  localparam int GAP_SLACK = 12;

  // Returns the edge of the next retransmit of a key after position 'index' of the log, or -1 when
  // none comes by 'limit_edge'.
  task automatic next_retransmit(bit [23:0] key, inout int index, input longint limit_edge, output longint seen_edge);
    seen_edge = -1;
    forever begin
      while (seen_edge < 0 && index < rtx_seen_key.size()) begin
        if (rtx_seen_key[index] == key)
          seen_edge = rtx_seen_edge[index];
        index++;
      end
      if (seen_edge >= 0 || edge_count >= limit_edge)
        break;
      @(negedge clk);
    end
  endtask

  task automatic insert_key(output bit [23:0] key, output longint accepted, output bit [23:0] first_psn);
    int id;
    key = fresh_key();
    id = push_send(key, 0, 0, 0, SENT_NEW);
    wait_quiet();
    accepted = item_accept_edge.exists(id) ? item_accept_edge[id] : edge_count;
    first_psn = item_psn.exists(id) ? item_psn[id] : 0;
  endtask

  task automatic check_gap(longint previous, longint seen, int round, string context_name);
    if (seen < 0)
      fail($sformatf("%s: no retransmit within %0d cycles of the one at edge %0d", context_name, round + 100, previous));
    else if (seen - previous < round - GAP_SLACK || seen - previous > round + GAP_SLACK)
      fail($sformatf("%s: retransmits %0d cycles apart, a sweep round is %0d", context_name, seen - previous, round));
  endtask

  function automatic int retransmits_since(bit [23:0] key, int index);
    int count = 0;
    for (int k = index; k < rtx_seen_key.size(); k++)
      count += rtx_seen_key[k] == key;
    return count;
  endfunction

  // RETRY_LIMIT 7 lowered to 2 under one entry that has retransmitted three times and one that
  // has retransmitted twice. Both are dropped at their next expiry without another retransmit.
  // The second key sits half a round of sweeps from the first, so that neither set is visited
  // while the write crosses to the core.
  task automatic lowered_retry_limit();
    bit [23:0] first_key;
    bit [23:0] second_key;
    bit [23:0] first_psn;
    longint accepted;
    longint seen;
    int index;
    int second_index;
    int set;
    int shard;
    int count;

    index = rtx_seen_key.size();
    insert_key(first_key, accepted, first_psn);
    next_retransmit(first_key, index, accepted + SHORT_ROUND + 200, seen);
    if (seen < 0) begin
      fail($sformatf("lowered RETRY_LIMIT: no first retransmit of key %h", first_key));
      return;
    end

    set = (int'(set_of(first_key)) + SETS / 2) % SETS;
    shard = 0;
    while (shard < SHARDS && (reserved.exists(shard * SETS + set) || model.valid_ways(shard, 8'(set)) != 0))
      shard++;
    if (shard == SHARDS) begin
      fail("lowered RETRY_LIMIT: no free set half a round from the first key");
      return;
    end
    reserved[shard * SETS + set] = 1;
    second_key = key_for(shard, set);
    second_index = rtx_seen_key.size();
    void'(push_send(second_key, 0, 0, 0, SENT_NEW));
    wait_quiet();

    for (int round = 2; round <= 3; round++) begin
      next_retransmit(first_key, index, seen + SHORT_ROUND + 100, seen);
      if (seen < 0) begin
        fail($sformatf("lowered RETRY_LIMIT: no retransmit %0d of key %h", round, first_key));
        return;
      end
    end
    apb_write(ADDR_RETRY_LIMIT, 2);
    count = retransmits_since(second_key, second_index);
    if (count != 2)
      fail($sformatf("lowered RETRY_LIMIT: key %h retransmitted %0d times before the write, the case needs 2",
                     second_key, count));
    wait_ns(400);
    model.retry_limit = 2;

    // one more visit of each set
    wait_edges(SHORT_ROUND + 200);
    count = retransmits_since(first_key, index);
    if (count != 0)
      fail($sformatf("RETRY_LIMIT lowered to 2: key %h with 3 retransmits sent %0d more", first_key, count));
    count = retransmits_since(second_key, second_index);
    if (count != 2)
      fail($sformatf("RETRY_LIMIT lowered to 2: key %h retransmitted %0d times in all, expected 2", second_key, count));
    count = model.settle_giveups();
    if (count != 2)
      fail($sformatf("model: %0d entries at the lowered retry limit, expected 2", count));
    void'(push_send(first_key, 0, 0, 0, SENT_NEW));
    void'(push_send(second_key, 0, 0, 0, SENT_NEW));
    wait_quiet();
    ack_all(first_key);
    ack_all(second_key);
    check_counters("lowered RETRY_LIMIT");

    apb_write(ADDR_RETRY_LIMIT, 7);
    wait_ns(400);
    model.retry_limit = 7;
  endtask

  task automatic config_effects();
    bit [23:0] key;
    bit [23:0] first_psn;
    bit [11:0] now;
    bit [11:0] start_now;
    longint accepted;
    longint seen;
    longint previous;
    longint from_edge;
    longint to_edge;
    longint earliest;
    longint latest;
    int index;
    int probes;
    int count;
    int limits[2] = '{5, 10};
    bit [23:0] young_key;
    bit [23:0] old_key;

    // timeout of 383 ticks at 40 cycles a tick, against one round of 4096 cycles
    apb_write(ADDR_SWEEP_INTERVAL, 16);
    apb_write(ADDR_TICK, 40);
    apb_write(ADDR_TIMEOUT, 383);
    wait_ns(400);
    index = rtx_seen_key.size();
    insert_key(key, accepted, first_psn);
    earliest = accepted + 382 * 40;
    latest = accepted + 384 * 40 + SHORT_ROUND + ROUND_SLACK;
    next_retransmit(key, index, latest, seen);
    if (seen < earliest || seen > latest)
      fail($sformatf("TIMEOUT 383 at TICK 40: first retransmit of key %h at edge %0d, expected within %0d to %0d",
                     key, seen, earliest, latest));
    ack_all(key);

    // TICK below 4 and a long interval: the interval is capped at 8 * 4 - 1 cycles, and the
    // deadline of TIMEOUT 0 (acting as 1) is found within one round
    apb_write(ADDR_TICK, 1);
    apb_write(ADDR_SWEEP_INTERVAL, 4096);
    apb_write(ADDR_TIMEOUT, 0);
    wait_ns(400);
    index = rtx_seen_key.size();
    insert_key(key, accepted, first_psn);
    latest = accepted + 2 * 4 + 8 + SLOW_ROUND + ROUND_SLACK;
    next_retransmit(key, index, latest, seen);
    if (seen < 0)
      fail($sformatf("SWEEP_INTERVAL 4096 at TICK 1: no retransmit of key %h by edge %0d", key, latest));
    previous = seen;
    next_retransmit(key, index, previous + SLOW_ROUND + 100, seen);
    check_gap(previous, seen, SLOW_ROUND, "SWEEP_INTERVAL 4096 at TICK 1");

    // an interval below 16 acts as 16
    apb_write(ADDR_SWEEP_INTERVAL, 5);
    wait_ns(400);
    next_retransmit(key, index, edge_count + SLOW_ROUND + 100, previous);
    next_retransmit(key, index, previous + SHORT_ROUND + 100, seen);
    check_gap(previous, seen, SHORT_ROUND, "SWEEP_INTERVAL 5");
    ack_all(key);

    // TIMEOUT 0 acts as 1: an entry inserted just after a tick boundary, at 6000 cycles a tick,
    // must not be retransmitted in the round that follows, and must be after the next boundary
    apb_write(ADDR_TICK, 6000);
    apb_write(ADDR_SWEEP_INTERVAL, 16);
    wait_ns(400);
    probe_now(start_now, from_edge, to_edge);
    ack_all(last_probe_key);
    probes = 0;
    do begin
      earliest = from_edge;
      wait_edges(150);
      probe_now(now, from_edge, to_edge);
      ack_all(last_probe_key);
      probes++;
    end while (now == start_now && probes < 60);
    if (now == start_now)
      fail("timestamp did not move in 60 probes at TICK 6000");
    index = rtx_seen_key.size();
    insert_key(key, accepted, first_psn);
    if (first_psn[23:12] != now)
      fail($sformatf("TIMEOUT 0: key %h inserted at timestamp %h, the probe just before saw %h", key, first_psn[23:12], now));
    next_retransmit(key, index, accepted + SHORT_ROUND + 200, seen);
    if (seen >= 0)
      fail($sformatf("TIMEOUT 0 at TICK 6000: key %h retransmitted at edge %0d, %0d cycles after its insertion in the same tick",
                     key, seen, seen - accepted));
    earliest = earliest + 6000;
    latest = to_edge + 6000 + SHORT_ROUND + ROUND_SLACK;
    next_retransmit(key, index, latest, seen);
    if (seen < earliest || seen > latest)
      fail($sformatf("TIMEOUT 0 at TICK 6000: retransmit of key %h at edge %0d, expected within %0d to %0d",
                     key, seen, earliest, latest));
    ack_all(key);

    // RETRY_LIMIT 5 and 10: that many retransmits, one a round, then the entry is dropped
    apb_write(ADDR_TICK, 4);
    apb_write(ADDR_SWEEP_INTERVAL, 16);
    apb_write(ADDR_TIMEOUT, 1);
    foreach (limits[i]) begin
      apb_write(ADDR_RETRY_LIMIT, limits[i]);
      wait_ns(400);
      model.retry_limit = limits[i];
      index = rtx_seen_key.size();
      insert_key(key, accepted, first_psn);
      wait_edges((limits[i] + 2) * SHORT_ROUND);
      count = 0;
      for (int k = index; k < rtx_seen_key.size(); k++)
        count += rtx_seen_key[k] == key;
      if (count != limits[i])
        fail($sformatf("RETRY_LIMIT %0d: key %h retransmitted %0d times", limits[i], key, count));
      // the probes of the tick checks are dropped here too
      void'(model.settle_giveups());
      void'(push_send(key, 0, 0, 0, SENT_NEW));
      wait_quiet();
      ack_all(key);
    end
    apb_write(ADDR_RETRY_LIMIT, 7);
    wait_ns(400);
    model.retry_limit = 7;
    lowered_retry_limit();

    // A send to an idle entry arms its deadline again. The deadline of the last acknowledgment
    // passes while the entry is idle, and after the send no retransmit comes for 1,100 of the
    // 1,500 ticks of TIMEOUT, which holds at least one visit of the set.
    apb_write(ADDR_TIMEOUT, 1500);
    wait_ns(400);
    index = rtx_seen_key.size();
    insert_key(key, accepted, first_psn);
    ack_all(key);
    wait_edges(1700 * 4);
    accepted = edge_count;
    void'(push_send(key, 0, 0, 0, SENT));
    wait_quiet();
    next_retransmit(key, index, accepted + 1100 * 4, seen);
    if (seen >= 0)
      fail($sformatf("TIMEOUT 1500: key %h retransmitted %0d cycles after a send to its idle entry", key, seen - accepted));
    ack_all(key);

    // AGE_LIMIT 5 at 256 cycles a tick, so a round is 16 ticks and half an age unit. Two keys go
    // idle together. One is sent to 4 ticks before its idle age passes 5 and must hit, the other
    // one round and 4 ticks after and must be inserted again.
    apb_write(ADDR_TICK, 256);
    apb_write(ADDR_TIMEOUT, 2047);
    apb_write(ADDR_AGE_LIMIT, 5);
    wait_ns(400);
    insert_key(young_key, accepted, first_psn);
    insert_key(old_key, accepted, first_psn);
    probe_now(now, from_edge, to_edge);
    ack_all(last_probe_key);
    ack_all(young_key);
    ack_all(old_key);
    probe_now(start_now, from_edge, to_edge);
    ack_all(last_probe_key);
    if (start_now[11:5] != now[11:5])
      fail($sformatf("AGE_LIMIT: timestamp went from %h to %h while two keys went idle", now, start_now));
    else begin
      int idle_unit = int'(now[11:5]);
      int ticks_to_early = ((idle_unit + 5) * 32 + 28) - int'(start_now);
      int ticks_to_late = ((idle_unit + 6) * 32 + 16 + 4) - int'(start_now);
      wait_edges(ticks_to_early * 256);
      void'(push_send(young_key, 0, 0, 0, SENT));
      wait_quiet();
      wait_edges((ticks_to_late - ticks_to_early) * 256);
      model.invalidate(old_key);
      void'(push_send(old_key, 0, 0, 0, SENT_NEW));
      wait_quiet();
      ack_all(young_key);
      ack_all(old_key);
    end
    apb_write(ADDR_AGE_LIMIT, 63);
    apb_write(ADDR_TIMEOUT, 2047);
    apb_write(ADDR_SWEEP_INTERVAL, 64);
  endtask

  // APB
  task automatic test_apb();
    bit [31:0] data;
    bit [11:0] unmapped[] = '{12'h001, 12'h002, 12'h007, 12'h031, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h040,
                              12'h100, 12'h800, 12'hFFC};
    bit [11:0] read_only[] = '{ADDR_ACK_DROPS, ADDR_RETRANSMITS, ADDR_GIVEUPS, ADDR_STATUS, ADDR_ID};
    bit [11:0] writable[] = '{ADDR_CTRL, ADDR_TICK, ADDR_TIMEOUT, ADDR_AGE_LIMIT, ADDR_SWEEP_INTERVAL, ADDR_RETRY_LIMIT};
    bit [31:0] masks[] = '{32'h1, 32'hFFFF, 32'h7FF, 32'h3F, 32'hFFFF, 32'hF};
    bit [31:0] defaults[] = '{32'd1, 32'd850, 32'd100, 32'd16, 32'd64, 32'd7};
    bit [31:0] patterns[] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    max_edges = 260000;

    // reset values, read while the core still clears its table
    rst_n = 0;
    presetn = 0;
    fork
      #(CORE_RESET_CYCLES * period_ns + 0.3) rst_n = 1;
      #(APB_RESET_CYCLES * PCLK_PERIOD + 4.1) presetn = 1;
    join
    apb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0)
      fail($sformatf("STATUS %h shows the core ready while it clears its table", data));
    foreach (writable[i])
      apb_expect(writable[i], defaults[i], "reset value");
    apb_expect(ADDR_ACK_DROPS, 0, "reset value");
    apb_expect(ADDR_RETRANSMITS, 0, "reset value");
    apb_expect(ADDR_GIVEUPS, 0, "reset value");
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    wait_ready();
    wait_status(32'h3, "after reset");

    // write and read back
    foreach (patterns[p])
      foreach (writable[i]) begin
        apb_write(writable[i], patterns[p]);
        apb_expect(writable[i], patterns[p] & masks[i], "readback");
      end
    foreach (writable[i])
      apb_write(writable[i], defaults[i]);
    foreach (writable[i])
      apb_expect(writable[i], defaults[i], "restored");

    // errors
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
      apb_read(unmapped[i], data, 1);
    end
    foreach (read_only[i])
      apb_write(read_only[i], 32'h1234_5678, 1);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_ACK_DROPS, 0, "ACK_DROPS after a write");
    foreach (writable[i])
      apb_expect(writable[i], defaults[i], "after refused writes");

    // counters
    for (int i = 0; i < 7; i++)
      push_ack(fresh_key(), 24'($urandom), $urandom);
    check_counters("apb");

    // tick clamps, measured on the core's timestamp
    apb_write(ADDR_TIMEOUT, 2047);
    apb_write(ADDR_AGE_LIMIT, 63);
    apb_write(ADDR_TICK, 9);
    wait_ns(400);
    check_tick(9, 40, "TICK 9");
    apb_write(ADDR_TICK, 1);
    wait_ns(400);
    check_tick(4, 40, "TICK 1");
    apb_write(ADDR_TICK, 0);
    wait_ns(400);
    check_tick(4, 40, "TICK 0");
    config_effects();
    apb_write(ADDR_TICK, 850);
    wait_status(32'h3, "end");
  endtask

  // RESET OF THE CORE ALONE
  task automatic core_traffic_pool(int count);
    key_pool.delete();
    for (int i = 0; i < count; i++)
      key_pool.push_back(fresh_key());
  endtask

  task automatic test_reset_core();
    real offsets[] = '{0.1, 0.5, 0.9, 0.3, 0.7, 0.2};
    int points[] = '{0, 1, 2, 3, 5, 8};
    max_edges = 22000;
    start();
    apb_write(ADDR_TIMEOUT, 2047);
    apb_write(ADDR_AGE_LIMIT, 63);
    apb_write(ADDR_TICK, 6);
    wait_ns(400);
    core_traffic_pool(24);

    foreach (points[i]) begin
      longint accepted;
      send_auto_pct = 80;
      ack_auto_pct = 50;
      wait_edges(200);

      // a send accepted, then rst_n at a chosen edge and phase after it
      accepted = sends_accepted;
      while (sends_accepted == accepted)
        @(posedge clk);
      repeat (points[i])
        @(posedge clk);
      #(offsets[i] * period_ns);
      fork
        core_reset_pulse(CORE_RESET_CYCLES * period_ns);
        begin
          apb_expect(ADDR_ID, ID_VALUE, "ID during a core reset");
          apb_expect(ADDR_TICK, 6, "TICK during a core reset");
        end
      join

      // sources keep their requests up through the release
      send_auto_pct = 0;
      ack_auto_pct = 0;
      wait_ready();
      wait_quiet();
      foreach (key_pool[k])
        if (key_pool[k] != send_current.key && model.find_way(key_pool[k]) < 0) begin
          void'(push_send(key_pool[k], 0, 0, 0, SENT_NEW));
          break;
        end
      wait_quiet();

      // configuration back from the APB side, counters from zero
      if (i % 2 == 0)
        check_tick(6, 30, $sformatf("after core reset %0d", i));
      if (i == 1 || i == 4) begin
        push_ack(fresh_key(), 0, 0);
        check_counters($sformatf("after core reset %0d", i));
        wait_status(32'h3, "after a core reset");
      end
    end
    apb_write(ADDR_TICK, 850);
  endtask

  // RESET OF THE APB SIDE ALONE
  task automatic test_reset_apb();
    bit [31:0] data;
    bit [31:0] rdata;
    bit slverr;
    longint accepted;
    max_edges = 30000;
    start();
    apb_write(ADDR_TIMEOUT, 2047);
    apb_write(ADDR_AGE_LIMIT, 63);
    core_traffic_pool(24);
    send_auto_pct = 70;
    ack_auto_pct = 50;

    for (int k = 0; k < 8; k++) begin
      apb_write(ADDR_TIMEOUT, 2047);
      apb_write(ADDR_AGE_LIMIT, 63);
      apb_write(ADDR_TICK, 5 + k % 3);

      // presetn k cycles after the write, while the configuration crosses
      repeat (k)
        @(posedge pclk);
      #(1.0 + 0.8 * k);
      accepted = sends_accepted;
      apb_reset_pulse(APB_RESET_CYCLES * PCLK_PERIOD);
      if (sends_accepted - accepted < 5)
        fail($sformatf("only %0d sends accepted during an APB reset", sends_accepted - accepted));

      // an access in the first cycle after the release
      apb_transfer(0, ADDR_TICK, 0, rdata, slverr, 8);
      if (rdata !== 32'd850 || slverr)
        fail($sformatf("first read after an APB reset: TICK %h, pslverr %b", rdata, slverr));
      apb_expect(ADDR_CTRL, 1, "CTRL after an APB reset");
      apb_expect(ADDR_TIMEOUT, 100, "TIMEOUT after an APB reset");
      apb_expect(ADDR_AGE_LIMIT, 16, "AGE_LIMIT after an APB reset");
      apb_expect(ADDR_SWEEP_INTERVAL, 64, "SWEEP_INTERVAL after an APB reset");
      apb_expect(ADDR_RETRY_LIMIT, 7, "RETRY_LIMIT after an APB reset");
      apb_write(ADDR_TIMEOUT, 2047);
      apb_write(ADDR_AGE_LIMIT, 63);
      apb_write(ADDR_TICK, 7);
      wait_status(32'h3, "after an APB reset");
      // A write may take 24 pclk cycles to reach the core.
      wait_ns(240);
      check_tick(7, 30, $sformatf("after APB reset %0d", k));
    end

    // presetn in the middle of an access
    fork
      begin
        bit [31:0] ignored;
        bit ignored_error;
        @(posedge pclk);
        apb_psel <= 1;
        apb_penable <= 0;
        apb_pwrite <= 1;
        apb_paddr <= ADDR_TICK;
        apb_pwdata <= 32'd11;
        @(posedge pclk);
        #1.5;
        apb_reset_pulse(APB_RESET_CYCLES * PCLK_PERIOD);
        apb_psel <= 0;
        apb_penable <= 0;
      end
    join
    apb_expect(ADDR_TICK, 850, "TICK after an APB reset during a write");
    stop_traffic();
    check_counters("reset_apb");
    apb_write(ADDR_TICK, 850);
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    real offsets[] = '{0.2, 0.6, 0.95};
    int points[] = '{0, 4, 7};
    max_edges = 16000;
    start();
    core_traffic_pool(20);
    foreach (points[i]) begin
      longint accepted;
      apb_write(ADDR_TICK, 5);
      apb_write(ADDR_TIMEOUT, 2047);
      apb_write(ADDR_AGE_LIMIT, 63);
      send_auto_pct = 80;
      ack_auto_pct = 50;
      wait_edges(150);
      accepted = sends_accepted;
      while (sends_accepted == accepted)
        @(posedge clk);
      repeat (points[i])
        @(posedge clk);
      #(offsets[i] * period_ns);
      fork
        core_reset_pulse(CORE_RESET_CYCLES * period_ns);
        apb_reset_pulse(APB_RESET_CYCLES * PCLK_PERIOD);
        apb_write(ADDR_AGE_LIMIT, 5);
      join
      send_auto_pct = 0;
      ack_auto_pct = 0;
      apb_expect(ADDR_TICK, 850, "TICK after both resets");
      apb_expect(ADDR_AGE_LIMIT, 16, "AGE_LIMIT after both resets");
      wait_ready();
      wait_quiet();
      wait_status(32'h3, "after both resets");
      check_counters($sformatf("after both resets %0d", i));
      send_auto_pct = 60;
      ack_auto_pct = 40;
      wait_edges(400);
      send_auto_pct = 0;
      ack_auto_pct = 0;
      wait_quiet();
    end
    apb_write(ADDR_TIMEOUT, 2047);
    apb_write(ADDR_AGE_LIMIT, 63);
    apb_write(ADDR_TICK, 5);
    wait_ns(400);
    check_tick(5, 40, "after both resets");
    apb_write(ADDR_TICK, 850);
  endtask

  // RESETS IN EACH CYCLE OF A CROSSING TRANSFER
  // Every trial starts with both resets at a multiple of 1,470 ns, where both clocks repeat their
  // phase (1,250 clk and 147 pclk cycles). The core and APB logic, the handshakes and the
  // synchronizers then run the same cycles in every trial, so the trials differ only in where the
  // reset under test falls. A handshake round takes about 60 ns, so a window of 120 ns holds a
  // whole configuration transfer and a whole status transfer, each from req rising to ack falling.
  // A reset is sampled only by its own clock, so rst_n alone is placed at every clk edge and
  // presetn alone at every pclk edge of the window, and both together at every edge of either.
  localparam real REPLAY_PERIOD = 1470.0;
  localparam real WINDOW_START = 1000.0;       // after the setup reset
  localparam real WINDOW_LENGTH = 120.0;
  localparam real POLL_LEAD = 100.0;
  localparam real SNAPSHOT_AGE = 240.0;        // 24 pclk cycles
  localparam real MODEL_LEAD = 40.0;           // the model counts a drop before the core does
  localparam int CROSS_DROPS = 90;
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  bit [11:0] rw_addrs[6] = '{ADDR_CTRL, ADDR_TICK, ADDR_TIMEOUT, ADDR_AGE_LIMIT, ADDR_SWEEP_INTERVAL, ADDR_RETRY_LIMIT};
  bit [31:0] rw_defaults[6] = '{32'd1, 32'd850, 32'd100, 32'd16, 32'd64, 32'd7};
  bit [31:0] cross_config[6] = '{32'd0, 32'd6, 32'd2047, 32'd63, 32'd200, 32'd3};

  // counter values as the model counts them, with the time each was reached
  bit history_on = 0;
  real counter_time[3][$];
  longint counter_value[3][$];

  always @(negedge clk) begin
    longint values[3];
    values[0] = model.ack_drops;
    values[1] = model.retransmits;
    values[2] = model.giveups;
    if (history_on)
      for (int i = 0; i < 3; i++)
        if (counter_value[i].size() == 0 || counter_value[i][counter_value[i].size() - 1] != values[i]) begin
          counter_time[i].push_back($realtime);
          counter_value[i].push_back(values[i]);
        end
  end

  // Values older than a snapshot can be are dropped, which keeps the search short.
  function automatic void prune_history();
    for (int i = 0; i < 3; i++)
      while (counter_value[i].size() > 1 && counter_time[i][1] < $realtime - SNAPSHOT_AGE - MODEL_LEAD) begin
        void'(counter_time[i].pop_front());
        void'(counter_value[i].pop_front());
      end
  endfunction

  // A snapshot read at 'read_time' may show 0 after a reset, or any value that the counter held
  // within the snapshot age before the read.
  function automatic bit counted(int index, bit [31:0] value, real read_time);
    if (value == 0)
      return 1;
    for (int i = 0; i < counter_value[index].size(); i++) begin
      real from = counter_time[index][i];
      real to = i + 1 < counter_value[index].size() ? counter_time[index][i + 1] : read_time + MODEL_LEAD;
      if (32'(counter_value[index][i]) == value && to >= read_time - SNAPSHOT_AGE && from <= read_time + MODEL_LEAD)
        return 1;
    end
    return 0;
  endfunction

  bit poll_on = 0;
  int cross_kind;
  string cross_name;
  real cross_reset_time;
  bit status_low_seen;
  int polled_reads;

  task automatic check_polled(bit [11:0] addr, bit [31:0] data, real read_time);
    int index = -1;
    foreach (rw_addrs[i])
      if (rw_addrs[i] == addr)
        index = i;
    if (index >= 0) begin
      if (data != cross_config[index] && !(cross_kind != RESET_CORE && data == rw_defaults[index]))
        fail($sformatf("%s: register %h reads %h, which was never written and is not its reset value", cross_name, addr, data));
    end
    else
      case (addr)
        ADDR_STATUS: begin
          if (data[31:2] != 0)
            fail($sformatf("%s: STATUS reads %h", cross_name, data));
          if (cross_kind != RESET_APB && read_time > cross_reset_time && !data[0])
            status_low_seen = 1;
        end
        ADDR_ACK_DROPS, ADDR_RETRANSMITS, ADDR_GIVEUPS: begin
          int counter = addr == ADDR_ACK_DROPS ? 0 : addr == ADDR_RETRANSMITS ? 1 : 2;
          if (!counted(counter, data, read_time))
            fail($sformatf("%s: counter %h reads %0d, a value it never held within a snapshot's age", cross_name, addr, data));
        end
        default:
          if (data != ID_VALUE)
            fail($sformatf("%s: ID reads %h", cross_name, data));
      endcase
  endtask

  // STATUS every third read, so that a core reset shows in it
  task automatic cross_poller();
    bit [11:0] order[] = '{ADDR_STATUS, ADDR_ACK_DROPS, ADDR_CTRL, ADDR_STATUS, ADDR_TICK, ADDR_RETRANSMITS,
                           ADDR_STATUS, ADDR_TIMEOUT, ADDR_GIVEUPS, ADDR_STATUS, ADDR_AGE_LIMIT, ADDR_ID,
                           ADDR_STATUS, ADDR_SWEEP_INTERVAL, ADDR_RETRY_LIMIT};
    int position = 0;
    while (poll_on) begin
      bit [31:0] data;
      bit slverr;
      bit [11:0] addr = order[position % order.size()];
      apb_transfer(0, addr, 0, data, slverr);
      position++;
      polled_reads++;
      if (slverr)
        fail($sformatf("%s: read of %h signalled an error", cross_name, addr));
      check_polled(addr, data, $realtime);
    end
  endtask

  // The timestamp shows which TICK the core uses: 6 in the configuration under test, 850 after a reset.
  task automatic check_slow_tick(string context_name);
    bit [11:0] now_first;
    bit [11:0] now_last;
    longint from_edge;
    longint to_edge;
    probe_now(now_first, from_edge, to_edge);
    wait_edges(300);
    probe_now(now_last, from_edge, to_edge);
    if (12'(now_last - now_first) > 1)
      fail($sformatf("%s: timestamp advanced %0d ticks in about 300 cycles, so TICK is not its reset value",
                     context_name, 12'(now_last - now_first)));
  endtask

  function automatic bit [23:0] missing_key();
    bit [23:0] key;
    do
      key = 24'($urandom);
    while (model.find_way(key) >= 0);
    return key;
  endfunction

  task automatic cross_trial(int kind, real offset);
    real base = ($floor($realtime / REPLAY_PERIOD) + 1.0) * REPLAY_PERIOD + 0.2;
    cross_kind = kind;
    cross_name = $sformatf("%s at %0.3f ns", kind == RESET_CORE ? "rst_n" : kind == RESET_APB ? "presetn" : "both resets",
                           WINDOW_START + offset);

    // setup: both resets at their minimum lengths, the configuration under test, eight entries
    // and 90 dropped acknowledgments
    #(base - $realtime);
    reserved.delete();
    rst_n = 0;
    presetn = 0;
    fork
      #(CORE_RESET_CYCLES * period_ns + 0.3) rst_n = 1;
      #(APB_RESET_CYCLES * PCLK_PERIOD + 4.1) presetn = 1;
    join
    foreach (rw_addrs[i])
      apb_write(rw_addrs[i], cross_config[i]);
    wait_ready();
    core_traffic_pool(8);
    foreach (key_pool[i])
      void'(push_send(key_pool[i], 0, 0, 0, SENT_NEW));
    wait_quiet();
    for (int i = 0; i < CROSS_DROPS; i++)
      push_ack(missing_key(), 24'($urandom), $urandom);
    wait_quiet();
    // The last dropped acknowledgment must be older than a snapshot can be when the reads start,
    // so that a read in the window can show only 90 or a value counted after a reset.
    if ($realtime > base + WINDOW_START - POLL_LEAD - SNAPSHOT_AGE - MODEL_LEAD)
      fail($sformatf("%s: the setup ended %0.1f ns after the setup reset, too late for the window", cross_name,
                     $realtime - base));

    // traffic that changes no counter, APB reads throughout, and the reset under test placed
    // 0.1 ns before the edge
    #(base + WINDOW_START - POLL_LEAD - $realtime);
    prune_history();
    ack_no_drop = 1;
    send_auto_pct = 50;
    ack_auto_pct = 30;
    status_low_seen = 0;
    cross_reset_time = base + WINDOW_START + offset;
    poll_on = 1;
    fork
      cross_poller();
      begin
        #(cross_reset_time - 0.1 - $realtime);
        ack_auto_pct = 0;
        case (kind)
          RESET_CORE: core_reset_pulse(CORE_RESET_CYCLES * period_ns);
          RESET_APB: apb_reset_pulse(APB_RESET_CYCLES * PCLK_PERIOD);
          default:
            fork
              core_reset_pulse(CORE_RESET_CYCLES * period_ns);
              apb_reset_pulse(APB_RESET_CYCLES * PCLK_PERIOD);
            join
        endcase
        wait_ns(100);
        send_auto_pct = 0;

        // configuration in force: the APB registers once ready rises after a core reset, the
        // reset values within 24 pclk cycles after an APB reset
        if (kind == RESET_APB) begin
          wait_ns(240);
          check_slow_tick(cross_name);
        end
        else begin
          wait_ready();
          if (kind == RESET_CORE)
            check_tick(6, 50, cross_name);
          else
            check_slow_tick(cross_name);
        end
        wait_quiet();
        poll_on = 0;
      end
    join
    ack_no_drop = 0;

    foreach (rw_addrs[i])
      apb_expect(rw_addrs[i], kind == RESET_CORE ? cross_config[i] : rw_defaults[i], cross_name);
    wait_status(32'h3, cross_name);
    if (kind != RESET_APB && !status_low_seen)
      fail($sformatf("%s: STATUS never showed the core in reset", cross_name));
    wait_ns(300);
    apb_expect(ADDR_ACK_DROPS, 32'(model.ack_drops), {cross_name, " ACK_DROPS"});
    apb_expect(ADDR_RETRANSMITS, 32'(model.retransmits), {cross_name, " RETRANSMITS"});
    apb_expect(ADDR_GIVEUPS, 32'(model.giveups), {cross_name, " GIVEUPS"});
  endtask

  task automatic test_reset_crossing();
    real clk_offsets[$];
    real pclk_offsets[$];
    real period_start = REPLAY_PERIOD + 0.2;
    real clk_edge = period_ns / 2.0;
    real pclk_edge = 3.3 + PCLK_PERIOD / 2.0;
    int trials = 0;

    // edges of the window, from any base
    while (clk_edge < period_start + WINDOW_START + WINDOW_LENGTH) begin
      if (clk_edge >= period_start + WINDOW_START)
        clk_offsets.push_back(clk_edge - period_start - WINDOW_START);
      clk_edge += period_ns;
    end
    while (pclk_edge < period_start + WINDOW_START + WINDOW_LENGTH) begin
      if (pclk_edge >= period_start + WINDOW_START)
        pclk_offsets.push_back(pclk_edge - period_start - WINDOW_START);
      pclk_edge += PCLK_PERIOD;
    end
    max_edges = longint'(2 * clk_offsets.size() + 2 * pclk_offsets.size()) * 3 * 1250 + 4000;
    history_on = 1;

    // in time order, each edge with the reset of its clock alone and with both
    while (clk_offsets.size() != 0 || pclk_offsets.size() != 0) begin
      bit on_clk = pclk_offsets.size() == 0 || (clk_offsets.size() != 0 && clk_offsets[0] < pclk_offsets[0]);
      real offset = on_clk ? clk_offsets.pop_front() : pclk_offsets.pop_front();
      cross_trial(on_clk ? RESET_CORE : RESET_APB, offset);
      cross_trial(RESET_BOTH, offset);
      trials += 2;
    end
    $display("run reset_crossing: %0d trials in a %0.0f ns window, %0d APB reads checked", trials, WINDOW_LENGTH,
             polled_reads);
  endtask

  // RANDOM
  task automatic random_config();
    apb_write(ADDR_CTRL, $urandom_range(1));
    apb_write(ADDR_TICK, $urandom_range(300, 65535));
    apb_write(ADDR_TIMEOUT, $urandom_range(32, 2047));
    apb_write(ADDR_AGE_LIMIT, $urandom_range(63));
    apb_write(ADDR_SWEEP_INTERVAL, $urandom);
    apb_write(ADDR_RETRY_LIMIT, $urandom);
  endtask

  // Each round starts from both resets with the seed after the previous one.
  task automatic test_random();
    int shard;
    int set;
    int rounds = 1;
    longint stalled;
    longint no_entry;
    void'($value$plusargs("rounds=%d", rounds));
    max_edges = 14000 * rounds;
    for (int round = 0; round < rounds; round++) begin
      if (round != 0) begin
        void'($urandom(seed + round));
        key_pool.delete();
        reserved.delete();
        rtx_ready_pct = 100;
      end
      stalled = model.status_seen[STALLED];
      no_entry = model.status_seen[NO_ENTRY];
      start();
      random_config();

      // a crowded set, a second set of three, and scattered keys on two shards
      shard = $urandom_range(SHARDS - 1);
      set = $urandom_range(SETS - 1);
      for (int i = 0; i < 6; i++)
        key_pool.push_back(key_for(shard, set));
      set = (set + 1 + $urandom_range(SETS - 2)) % SETS;
      for (int i = 0; i < 3; i++)
        key_pool.push_back(key_for(shard, set));
      for (int i = 0; i < 7; i++)
        key_pool.push_back(key_for($urandom_range(1) ? shard : (shard + 1) % SHARDS, $urandom_range(SETS - 1)));

      for (int phase = 0; phase < 8; phase++) begin
        send_auto_pct = $urandom_range(30, 100);
        ack_auto_pct = $urandom_range(10, 90);
        rtx_ready_pct = $urandom_range(100);
        wait_edges($urandom_range(300, 900));
        if (phase % 3 == 2)
          random_config();
        if (phase == 4) begin
          send_auto_pct = 0;
          ack_auto_pct = 0;
          wait_quiet();
        end

        // windows fill up when acknowledgments are rare
        if (phase == 5) begin
          send_auto_pct = 100;
          ack_auto_pct = 2;
          wait_edges(900);
        end
      end
      if (model.status_seen[STALLED] == stalled || model.status_seen[NO_ENTRY] == no_entry)
        fail($sformatf("random traffic of seed %0d missed a full window or a full set", seed + round));
      stop_traffic();
      check_counters($sformatf("random seed %0d", seed + round));
    end
  endtask

  // RUN
  initial begin
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    foreach (shard_last[s]) begin
      shard_last[s] = -1000;
      shard_before_last[s] = -1000;
    end
    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "order": test_order();
      "backpressure": test_backpressure();
      "window": test_window();
      "sweep": test_sweep();
      "apb": test_apb();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_crossing": test_reset_crossing();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish();
  end

endmodule
