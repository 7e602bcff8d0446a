diff --git a/rtl/udr_pkg.sv b/rtl/udr_pkg.sv
index ef69623..d42d15f 100644
--- a/rtl/udr_pkg.sv
+++ b/rtl/udr_pkg.sv
@@ -78,7 +78,7 @@ package udr_pkg;
   localparam logic [5:0]  DEFAULT_AGE_LIMIT      = 6'd16;
   localparam logic [15:0] DEFAULT_SWEEP_INTERVAL = 16'd64;
   localparam logic [3:0]  DEFAULT_RETRY_LIMIT    = 4'd7;
-  localparam logic [31:0] ID_VALUE               = 32'h5544_5204;
+  localparam logic [31:0] ID_VALUE               = 32'h5544_5205;
 
   // HASH
   function automatic logic [SET_WIDTH-1:0] udr_hash_set(input logic [KEY_WIDTH-1:0] key);
diff --git a/rtl/udr_shard_update.sv b/rtl/udr_shard_update.sv
index 28d2fe3..aece8fe 100644
--- a/rtl/udr_shard_update.sv
+++ b/rtl/udr_shard_update.sv
@@ -48,7 +48,10 @@ module udr_shard_update
   logic                       send_insert;
   logic                       ack_apply;
   logic [PSN_WIDTH-1:0]       first_psn;
-  logic [PSN_WIDTH-1:0]       insert_count;       // insertions since reset
+  logic [PSN_WIDTH-1:0]       insert_count;       // insertions since power-up
+  logic [PSN_WIDTH-1:0]       insert_check;       // complement of insert_count once it is set
+  logic [PSN_WIDTH-1:0]       insert_next;
+  logic                       insert_kept;
   logic [PSN_WIDTH-1:0]       next_plus;
   logic [AGE_WIDTH-1:0]       age_now;
   logic [5:0]                 ones;
@@ -185,12 +188,24 @@ module udr_shard_update
   // INSERTION COUNT
   // A first PSN is {now, 12'h000} + insert_count, so it advances by one at
   // each insertion and by 4096 at each tick. The compare stage adds the high
-  // half to now.
+  // half to now. No reset clears the count. A check copy follows it as its
+  // complement, and only a reset that finds the two apart, as after power-up,
+  // sets the count to 0. In four-state simulation an unknown copy takes that
+  // branch too.
+  assign insert_next = insert_count + 1'b1;
+  assign insert_kept = (insert_check == ~insert_count);
+
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (reset_n || insert_kept) begin
+      if (send_insert) begin
+        insert_count <= insert_next;
+        if (insert_kept) begin
+          insert_check <= ~insert_next;
+        end
+      end
+    end else begin
       insert_count <= '0;
-    end else if (send_insert) begin
-      insert_count <= insert_count + 1'b1;
+      insert_check <= '1;
     end
   end
 
diff --git a/rtl/udr_shim.sv b/rtl/udr_shim.sv
index fb93fcc..0756b64 100644
--- a/rtl/udr_shim.sv
+++ b/rtl/udr_shim.sv
@@ -64,7 +64,6 @@ module udr_shim
   logic                                   shard_reset_n;
   logic                                   apb_ready_reset_n;
   logic                                   apb_reset_n;
-  logic                                   apb_reset_clk_n;
 
   // input buffers
   logic                                   snd_head_valid;
@@ -167,13 +166,6 @@ module udr_shim
     .reset_n       (apb_reset_n)
   );
 
-  // The timestamp returns to 0 only while the APB domain is in reset too.
-  udr_sync u_apb_reset_clk (
-    .clk      (clk),
-    .data_in  (presetn),
-    .data_out (apb_reset_clk_n)
-  );
-
   // Two more stages carry the core reset across the long wires to the shards.
   always_ff @(posedge clk) begin
     shard_reset_stage <= core_ready_reset_n;
@@ -256,7 +248,6 @@ module udr_shim
   udr_sweeper u_sweeper (
     .clk                   (clk),
     .reset_n               (core_reset_n),
-    .apb_reset_n           (apb_reset_clk_n),
     .core_ready            (core_ready),
     .config_sweep_enable   (core_sweep_enable),
     .config_tick           (core_tick),
@@ -265,8 +256,6 @@ module udr_shim
     .config_capture        (config_capture),
     .rtx_credit_full       (rtx_credit_full),
     .sweep_issue           (sweep_issue),
-    .snd_rsp_valid         (snd_rsp_valid),
-    .snd_rsp_status        (snd_rsp_status),
     .swp_in_valid          (swp_in_valid),
     .swp_in_set            (swp_in_set),
     .cfg_now               (cfg_now),
diff --git a/rtl/udr_sweeper.sv b/rtl/udr_sweeper.sv
index 0ab21dc..78fc00d 100644
--- a/rtl/udr_sweeper.sv
+++ b/rtl/udr_sweeper.sv
@@ -4,7 +4,6 @@ module udr_sweeper
 (
   input  logic                       clk,
   input  logic                       reset_n,
-  input  logic                       apb_reset_n,     // synchronized into clk
   input  logic                       core_ready,
 
   // configuration from the crossing
@@ -18,10 +17,6 @@ module udr_sweeper
   input  logic                       rtx_credit_full,
   output logic                       sweep_issue,
 
-  // send result port
-  input  logic                       snd_rsp_valid,
-  input  logic [STATUS_WIDTH-1:0]    snd_rsp_status,
-
   // shard inputs
   output logic                       swp_in_valid,
   output logic [SET_WIDTH-1:0]       swp_in_set,
@@ -63,12 +58,9 @@ module udr_sweeper
   logic [SET_WIDTH-1:0]  sweep_pointer;
   logic                  sweep_due;
   logic                  time_hold;
-  logic                  running;         // reset_n at the previous edge
-  logic                  step_pending;    // the previous edge was the first of a core reset
-  logic                  time_clear;
-  logic                  new_life;
-  logic [PSN_WIDTH-1:0]  new_lives;       // SENT_NEW results since the last step
-  logic [TIME_WIDTH-1:0] step_ticks;
+  logic [TIME_WIDTH-1:0] time_check;      // complement of cfg_now once it is set
+  logic [TIME_WIDTH-1:0] time_next;
+  logic                  time_kept;
 
   // CLAMPS
   // Two register stages, as the settings change only by a crossing transfer.
@@ -143,38 +135,25 @@ module udr_sweeper
     end
   end
 
-  // NEW LIVES
-  // SENT_NEW results are counted as they leave on the port. The last one
-  // leaves before the edge at which the reset clears the port, and the step
-  // comes one edge later, so it counts them all.
-  assign new_life = snd_rsp_valid && (snd_rsp_status == STATUS_SENT_NEW);
-  assign step_ticks = new_lives[PSN_WIDTH-1 -: TIME_WIDTH] + TIME_WIDTH'(2);
-  assign time_clear = !reset_n && !apb_reset_n;
-
-  // A clear at the first edge of the reset takes the step's place.
-  always_ff @(posedge clk) begin
-    running <= reset_n;
-    step_pending <= !reset_n && running && apb_reset_n;
-  end
-
-  always_ff @(posedge clk) begin
-    if (time_clear || step_pending) begin
-      new_lives <= '0;
-    end else if (new_life) begin
-      new_lives <= new_lives + 1'b1;
-    end
-  end
-
   // TIMESTAMP
-  // A core reset alone steps the timestamp once, past every first PSN that
-  // the shards gave out before it. Only both resets together return it to 0.
+  // No reset clears the timestamp, so that first PSNs resume after any reset
+  // where they stopped. A check copy follows it as its complement, and only a
+  // reset that finds the two apart, as after power-up, sets it to 0. In
+  // four-state simulation an unknown copy takes that branch too.
+  assign time_next = cfg_now + 1'b1;
+  assign time_kept = (time_check == ~cfg_now);
+
   always_ff @(posedge clk) begin
-    if (time_clear) begin
+    if (reset_n || time_kept) begin
+      if (reset_n && !time_hold && tick_elapsed) begin
+        cfg_now <= time_next;
+        if (time_kept) begin
+          time_check <= ~time_next;
+        end
+      end
+    end else begin
       cfg_now <= '0;
-    end else if (step_pending) begin
-      cfg_now <= cfg_now + step_ticks;
-    end else if (reset_n && !time_hold && tick_elapsed) begin
-      cfg_now <= cfg_now + 1'b1;
+      time_check <= '1;
     end
   end
 
diff --git a/tb/udr_ref_model.sv b/tb/udr_ref_model.sv
index c880d0b..3883a88 100644
--- a/tb/udr_ref_model.sv
+++ b/tb/udr_ref_model.sv
@@ -74,13 +74,11 @@ package udr_ref_model;
     bit [15:0] key_tags[bit [23:0]][$];
     bit retired_tag[bit [15:0]];   // in flight at a core reset, may still appear until it settles
 
-    bit [23:0] insertions[SHARDS];   // of each shard since the core reset, the count in the next first psn
-    bit [23:0] new_lives;            // SENT_NEW results on snd_rsp_* since the core reset
+    bit [23:0] insertions[SHARDS];   // of each shard since power-up, the count in the next first psn
+    int unseen_insertions[SHARDS];   // at most this many more, of sends lost at a core reset
     bit [11:0] now;
     bit now_known;
     longint now_edge;
-    int now_step;                    // ticks added by core resets since the timestamp was last seen
-    bit now_restarted;               // at 0 from now_edge, after both resets
     int retry_limit = 7;
     int tick_cycles = 0;         // 0 while unknown
     longint tick_since = 0;      // edge from which the core surely has tick_cycles
@@ -135,8 +133,11 @@ package udr_ref_model;
     // CORE RESET
     // Requests in flight are forgotten. Their results may still leave before the output stage clears.
     function void core_reset();
-      foreach (pending[s])
+      foreach (pending[s]) begin
+        foreach (pending[s][i])
+          unseen_insertions[s] += pending[s][i].is_send;
         pending[s].delete();
+      end
       foreach (tag_key[tag])
         retired_tag[tag] = 1;
       tag_key.delete();
@@ -146,33 +147,26 @@ package udr_ref_model;
       ack_drops = 0;
       retransmits = 0;
       giveups = 0;
-      new_lives = 0;
       tick_cycles = 0;
       timeout = 0;
-      foreach (insertions[shard])
-        insertions[shard] = 0;
     endfunction
 
     function void settle_reset();
       retired_tag.delete();
     endfunction
 
-    // TIMESTAMP AT A CORE RESET
-    // A core reset alone steps the timestamp ahead by new_lives / 4096 + 2 ticks. Results that
-    // leave in the first edges of the reset are not counted here, so the step is a lower bound.
-    function void step_timestamp();
-      if (now_known)
-        now_step += int'(new_lives >> 12) + 2;
-    endfunction
-
-    // With the APB reset as well the timestamp restarts at 0. That is certain only when both resets
-    // were low together for long enough, and otherwise nothing is predicted across it.
-    function void restart_timestamp(bit certain, longint at_edge);
-      now = 0;
-      now_known = certain;
-      now_edge = at_edge;
-      now_step = 0;
-      now_restarted = certain;
+    // A send lost at a core reset may still have been inserted. The first new entry of the shard
+    // after the reset shows how many were, and the count takes them in.
+    function void take_unseen(int shard, bit [23:0] psn, bit [23:0] key);
+      bit [11:0] lost = psn[11:0] - insertions[shard][11:0];
+      if (unseen_insertions[shard] == 0)
+        return;
+      if (lost > unseen_insertions[shard])
+        error($sformatf("key %h: first psn %h of shard %0d after a core reset, %0d past the count %h, and only %0d sends were lost",
+                        key, psn, shard, lost, insertions[shard], unseen_insertions[shard]), "first psn");
+      else
+        insertions[shard] += 24'(lost);
+      unseen_insertions[shard] = 0;
     endfunction
 
     // P0 of the next insertion of a shard at timestamp 'at_now'.
@@ -265,8 +259,6 @@ package udr_ref_model;
     function bit observe_result(bit [15:0] tag, bit [23:0] psn, bit [1:0] status, longint at_edge);
       result_t result;
       bit [23:0] key;
-      if (status == SENT_NEW)
-        new_lives++;
       if (!tag_key.exists(tag)) begin
         if (retired_tag.exists(tag)) begin
           retired_tag.delete(tag);
@@ -318,8 +310,10 @@ package udr_ref_model;
 
       sends_checked++;
       status_seen[result.status]++;
-      if (result.status == SENT_NEW)
+      if (result.status == SENT_NEW && way < 0) begin
+        take_unseen(shard, result.psn, request.key);
         learn_now(result.psn[23:12] - insertions[shard][23:12], request.key, result.at_edge);
+      end
       age_now = now[11:5];
 
       if (way >= 0) begin
@@ -393,28 +387,15 @@ package udr_ref_model;
     endfunction
 
     // The timestamp is only seen in the psn of a new entry. Between two sightings less than a
-    // wrap apart (4096 ticks of at least 4 cycles) it never runs backwards, and across a core
-    // reset alone it gains at least the reset's step.
+    // wrap apart (4096 ticks of at least 4 cycles) it never runs backwards, across resets too.
     function void learn_now(bit [11:0] seen, bit [23:0] key, longint at_edge);
       bit [11:0] step = seen - now;
-      if (now_restarted) begin
-        if (seen > (at_edge - now_edge) / 4 + 1)
-          error($sformatf("key %h at edge %0d: timestamp %h in its first psn, %0d edges after both resets restarted it at 0",
-                          key, at_edge, seen, at_edge - now_edge), "timestamp restart");
-      end
-      else if (now_known && now_step != 0) begin
-        if ((step < now_step || step >= 12'd2048) && at_edge - now_edge < 4 * (2048 - now_step))
-          error($sformatf("key %h at edge %0d: timestamp %h in its first psn, expected %h seen at edge %0d and a step of %0d or more for the core reset",
-                          key, at_edge, seen, now, now_edge, now_step), "timestamp step");
-      end
-      else if (now_known && step >= 12'd2048 && at_edge - now_edge < 4 * 2048)
+      if (now_known && step >= 12'd2048 && at_edge - now_edge < 4 * 2048)
         error($sformatf("key %h at edge %0d: timestamp %h in its first psn is behind %h seen at edge %0d",
-                        key, at_edge, seen, now, now_edge));
+                        key, at_edge, seen, now, now_edge), "timestamp");
       now = seen;
       now_edge = at_edge;
       now_known = 1;
-      now_step = 0;
-      now_restarted = 0;
     endfunction
 
     // ACKNOWLEDGMENT
diff --git a/tb/udr_tb.sv b/tb/udr_tb.sv
index 216d814..3ec8c93 100644
--- a/tb/udr_tb.sv
+++ b/tb/udr_tb.sv
@@ -9,7 +9,6 @@ module udr_tb;
   localparam int CORE_READY_EDGES = 3;      // ready may still be high at the first three edges after rst_n falls
   localparam int APB_READY_EDGES = 3;
   localparam int CORE_RESET_CYCLES = 32;
-  localparam int BOTH_RESET_EDGES = 12;     // both resets low together this long restart the timestamp for certain
   localparam int APB_RESET_CYCLES = 4;
   localparam int TABLE_CLEAR_EDGES = 256;
   localparam int READY_RISE_EDGES = 300;
@@ -27,7 +26,7 @@ module udr_tb;
   localparam bit [11:0] ADDR_GIVEUPS = 12'h028;
   localparam bit [11:0] ADDR_STATUS = 12'h02C;
   localparam bit [11:0] ADDR_ID = 12'h030;
-  localparam bit [31:0] ID_VALUE = 32'h5544_5204;
+  localparam bit [31:0] ID_VALUE = 32'h5544_5205;
 
   // CLOCKS AND RESETS
   real period_ns = 1.176;
@@ -183,12 +182,9 @@ module udr_tb;
   // RESET TRACKING
   int core_reset_edges = 0;      // edges seen with rst_n low, in the current reset
   longint core_release_edge = -100000;
-  longint core_fall_edge = -100000;
   bit core_seen_release = 0;
   int apb_reset_edges = 0;
   longint apb_release_edge = -100000;
-  longint apb_low_edge = -100000;  // last clk edge with presetn low
-  int both_low_edges = 0;          // with presetn low, in the current core reset
   bit apb_seen_release = 0;
   bit ready_rose = 0;
 
@@ -320,18 +316,10 @@ module udr_tb;
     ack_fire = ack_valid && ack_ready === 1'b1;
 
     // reset bookkeeping
-    if (presetn !== 1'b1)
-      apb_low_edge = edge_count;
     if (rst_n === 1'b0) begin
       core_reset_edges++;
-      if (core_reset_edges == 1) begin
-        core_fall_edge = edge_count;
-        both_low_edges = 0;
-        model.step_timestamp();
+      if (core_reset_edges == 1)
         model.core_reset();
-      end
-      if (presetn === 1'b0)
-        both_low_edges++;
     end
     else if (core_reset_edges != 0) begin
       core_reset_edges = 0;
@@ -343,10 +331,6 @@ module udr_tb;
     end
     in_reset = rst_n === 1'b0;
 
-    // An APB reset that meets the core reset restarts the timestamp instead of stepping it.
-    if (core_seen_release && edge_count == core_release_edge + 4 && apb_low_edge >= core_fall_edge - 4)
-      model.restart_timestamp(both_low_edges >= BOTH_RESET_EDGES, core_release_edge);
-
     // unknown outputs
     if (core_seen_release) begin
       if ($isunknown(snd_req_ready) || $isunknown(ack_ready) || $isunknown(snd_rsp_valid) || $isunknown(rtx_valid))
@@ -414,8 +398,10 @@ module udr_tb;
         fail($sformatf("planned send for key %h landed at edge %0d, not %0d", snd_req_key, edge_count, send_current.at));
       tag_item[snd_req_tag] = send_current.id;
       item_accept_edge[send_current.id] = edge_count;
-      if (in_reset)
+      if (in_reset) begin
         model.retired_tag[snd_req_tag] = 1;
+        model.unseen_insertions[shard]++;
+      end
       else
         model.accept_send(snd_req_key, snd_req_tag, edge_count);
       next_tag = next_tag + 1;
@@ -2964,14 +2950,31 @@ module udr_tb;
                      key, STALL_INSERTIONS, shard, psn, expect_psn));
   endtask
 
-  // FIRST PSN ACROSS A CORE RESET
-  // Three keys are the first insertions of their shard after the power-up reset, and the first
-  // again after a core reset alone, so each must start at a new psn. The timestamp steps ahead at
-  // that reset by 2 ticks, and by 3 after a second reset that follows 4,200 more new entries.
-  // Each reset falls right after a tick, so that the model knows the timestamp.
+  // FIRST PSN ACROSS RESETS
+  // Three keys of one shard are inserted, then 500 more keys of the shard, and after a reset the
+  // three keys come first again, so each must start at a new psn. The first psns of the shard
+  // resume where they stopped, with the timestamp held through the reset. Each reset falls right
+  // after a tick, so that the model knows the timestamp.
   localparam int RESET_TICK = 850;
 
-  task automatic first_psn_reset_case(int shard, bit [23:0] keys[3], ref bit [23:0] first_psns[3]);
+  task automatic first_psn_lives_before(int shard, ref bit [23:0] keys[3], ref bit [23:0] first_psns[3]);
+    int ids[3];
+    foreach (keys[i]) begin
+      keys[i] = case_key(shard, free_set(shard));
+      ids[i] = push_send(keys[i], 0, 0, 0, SENT_NEW);
+    end
+    wait_quiet();
+    foreach (keys[i])
+      first_psns[i] = item_psn.exists(ids[i]) ? item_psn[ids[i]] : 0;
+    for (int i = 0; i < 500; i++)
+      void'(push_send(case_key(shard, i % SETS), 0, 0, 0, SENT_NEW));
+    wait_quiet();
+    wait_edges($urandom_range(20000, 40000));
+  endtask
+
+  // rst_n alone, or with presetn falling between 3 cycles before rst_n falls and 16 before it
+  // rises, for 4 to 9 pclk cycles, so that both are low together for at least 8 cycles
+  task automatic first_psn_reset_case(int shard, bit [23:0] keys[3], ref bit [23:0] first_psns[3], input bit both);
     bit [23:0] expect_psn;
     bit [23:0] psn;
     bit [11:0] now;
@@ -2982,7 +2985,10 @@ module udr_tb;
     int ids[3];
     int probes;
     int length;
-    int step;
+    int apb_length;
+    int apb_at;
+    int waited;
+    string reset_name;
 
     // a tick, seen by probes on other shards
     probe_now(now, from_edge, to_edge, shard);
@@ -2998,58 +3004,235 @@ module udr_tb;
     if (edge_count + 8 >= tick_from + RESET_TICK - 2)
       fail("the core reset comes too late after the tick");
 
-    // core reset alone, then the three keys first
-    step = int'(model.new_lives >> 12) + 2;
-    length = $urandom_range(CORE_RESET_CYCLES, 131);
-    core_reset_pulse(length * period_ns);
+    // the reset, then the three keys first
+    if (both) begin
+      length = $urandom_range(40, 129);
+      apb_length = $urandom_range(4, 9);
+      apb_at = $urandom_range(0, length - 13);
+      reset_name = $sformatf("a core reset of %0d cycles with an APB reset of %0d pclk cycles from cycle %0d",
+                             length, apb_length, apb_at - 3);
+      fork
+        begin
+          #(3 * period_ns);
+          core_reset_pulse(length * period_ns);
+        end
+        begin
+          #(apb_at * period_ns);
+          apb_reset_pulse(apb_length * PCLK_PERIOD);
+        end
+      join
+    end
+    else begin
+      length = $urandom_range(CORE_RESET_CYCLES, 131);
+      reset_name = $sformatf("a core reset of %0d cycles", length);
+      core_reset_pulse(length * period_ns);
+    end
     wait_ready();
-    if (model.now_step != step)
-      fail($sformatf("model: a step of %0d ticks at the core reset, expected %0d", model.now_step, step));
-    expect_psn = model.first_psn(shard, model.now + 12'(model.now_step));
+    waited = 0;
+    while (apb_pready !== 1'b1 && waited < 20) begin
+      @(posedge pclk);
+      waited++;
+    end
+    @(negedge clk);
+    expect_psn = model.first_psn(shard, model.now);
     foreach (keys[i])
       ids[i] = push_send(keys[i], 0, 0, 0, SENT_NEW);
     wait_quiet();
     foreach (keys[i]) begin
       psn = item_psn.exists(ids[i]) ? item_psn[ids[i]] : 0;
       if (psn == first_psns[i])
-        fail($sformatf("key %h got first psn %h again, the first insertion of shard %0d after a core reset of %0d cycles",
-                       keys[i], psn, shard, length));
+        fail($sformatf("key %h got first psn %h again, the first insertion of shard %0d after %s",
+                       keys[i], psn, shard, reset_name));
       else if (psn != expect_psn + 24'(i))
-        fail($sformatf("key %h: first psn %h after a core reset of %0d cycles, a step of %0d ticks gives %h",
-                       keys[i], psn, length, step, expect_psn + 24'(i)));
+        fail($sformatf("key %h: first psn %h after %s, the count of shard %0d resumed gives %h",
+                       keys[i], psn, reset_name, shard, expect_psn + 24'(i)));
+      $display("key %h of shard %0d: first psn %h, then %h after %s", keys[i], shard, first_psns[i], psn, reset_name);
       first_psns[i] = psn;
     end
   endtask
 
+  // A core reset alone, and another after 4,200 more new entries.
   task automatic test_first_psn_reset();
     bit [23:0] keys[3];
     bit [23:0] first_psns[3];
-    int ids[3];
     int shard;
     max_edges = 80000;
     start();
-
-    // the three keys, then 500 more insertions of their shard, at most two a set
     shard = $urandom_range(SHARDS - 1);
-    foreach (keys[i]) begin
-      keys[i] = case_key(shard, free_set(shard));
-      ids[i] = push_send(keys[i], 0, 0, 0, SENT_NEW);
-    end
-    wait_quiet();
-    foreach (keys[i])
-      first_psns[i] = item_psn.exists(ids[i]) ? item_psn[ids[i]] : 0;
-    for (int i = 0; i < 500; i++)
-      void'(push_send(case_key(shard, i % SETS), 0, 0, 0, SENT_NEW));
-    wait_quiet();
-    wait_edges($urandom_range(20000, 40000));
-    first_psn_reset_case(shard, keys, first_psns);
+    first_psn_lives_before(shard, keys, first_psns);
+    first_psn_reset_case(shard, keys, first_psns, 0);
 
     // 4,200 more new entries, at most three a set, in three quarters of the sets of every shard so
     // that the probes find empty ones
     for (int i = 0; i < 4200; i++)
       void'(push_send(case_key(i % SHARDS, (i / SHARDS) % (SETS * 3 / 4)), 0, 0, 0, SENT_NEW));
     wait_quiet(12000);
-    first_psn_reset_case(shard, keys, first_psns);
+    first_psn_reset_case(shard, keys, first_psns, 0);
+  endtask
+
+  // Both resets together.
+  task automatic test_first_psn_both();
+    bit [23:0] keys[3];
+    bit [23:0] first_psns[3];
+    int shard;
+    max_edges = 60000;
+    start();
+    shard = $urandom_range(SHARDS - 1);
+    first_psn_lives_before(shard, keys, first_psns);
+    first_psn_reset_case(shard, keys, first_psns, 1);
+  endtask
+
+  // FIRST PSN AFTER 2^24 NEW LIVES
+  // Not a run of the sign-off bench, as it takes about 17 million cycles. At TICK 65,535 the
+  // block returns 16,777,256 SENT_NEW results: 16,760,031 on six of the shards other than one, then
+  // 16,884 on that shard and key K, then 340 more on the six. Every new key is acknowledged as its
+  // result arrives, so that it goes idle. After a core reset the shard gets 500 new keys, and K
+  // comes again once the timestamp has moved on by the high half of K's count. The timestamp is
+  // read from new keys of the eighth shard, which has no insertion before the reset, so that its
+  // first PSNs show the timestamp itself whatever its count does at the reset.
+  localparam longint LIVES_OTHERS = 16760031;
+  localparam int LIVES_SHARD = 16884;
+  localparam int LIVES_AFTER = 340;
+  localparam int LIVES_AGAIN = 500;
+  localparam int LIVES_TICK = 65535;
+
+  // The model takes an entry's age from the timestamp that it last saw, a few cycles behind the
+  // design's, and would choose another victim between ways aged on either side of a change of
+  // now[11:5]. Traffic therefore stops over the last tick of every age unit.
+  bit [11:0] age_paused_at = 12'hFFF;
+
+  task automatic pass_age_change();
+    if (!model.now_known || model.now[4:0] != 5'd31 || model.now == age_paused_at)
+      return;
+    age_paused_at = model.now;
+    wait_quiet();
+    wait_edges(LIVES_TICK + 1000);
+  endtask
+
+  int probe_shard;
+
+  function automatic bit [23:0] life_key(int shard, bit others, bit [23:0] in_flight[$] = {});
+    bit [23:0] key;
+    bit again;
+    do begin
+      key = 24'($urandom);
+      again = (shard_of(key) == shard) == others || model.find_way(key) >= 0 ||
+              (others && shard_of(key) == probe_shard);
+      foreach (in_flight[i])
+        again |= in_flight[i] == key;
+    end while (again);
+    return key;
+  endfunction
+
+  // New keys on the shard, or on every other shard, until 'count' of them returned SENT_NEW. A key
+  // that finds no idle way is not counted. Results are dropped from the item tables once read.
+  task automatic send_lives(int shard, bit others, longint count);
+    int ids[$];
+    bit [23:0] keys[$];
+    longint done = 0;
+    int idle = 0;
+    while (done < count && idle < 2000) begin
+      if (model.now_known && model.now[4:0] == 5'd31 && model.now != age_paused_at && ids.size() == 0)
+        pass_age_change();
+      while (send_queue.size() < 4 && done + ids.size() < count &&
+             !(model.now_known && model.now[4:0] == 5'd31 && model.now != age_paused_at)) begin
+        keys.push_back(life_key(shard, others, keys));
+        ids.push_back(push_send(keys[keys.size() - 1]));
+      end
+      @(negedge clk);
+      idle++;
+      while (ids.size() != 0 && item_status.exists(ids[0])) begin
+        int id = ids.pop_front();
+        bit [23:0] key = keys.pop_front();
+        if (item_status[id] == SENT_NEW) begin
+          push_ack(key, item_psn[id] + 1, 0);
+          done++;
+          if (done % (1 << 22) == 0)
+            $display("%0d new lives at edge %0d", done, edge_count);
+        end
+        item_status.delete(id);
+        item_psn.delete(id);
+        item_accept_edge.delete(id);
+        idle = 0;
+      end
+    end
+    if (done != count)
+      fail($sformatf("%0d of %0d new lives returned", done, count));
+    wait_quiet();
+  endtask
+
+  // The timestamp, from the first psn of a new key on the probe shard, whose count stays far
+  // below 4,096.
+  task automatic life_probe(output bit [11:0] now);
+    bit [23:0] key;
+    bit [23:0] psn;
+    bit [1:0] status;
+    pass_age_change();
+    key = life_key(probe_shard, 0);
+    send_one(key, status, psn, SENT_NEW);
+    push_ack(key, psn + 1, 0);
+    now = psn[23:12];
+  endtask
+
+  task automatic test_first_psn_lives();
+    bit [23:0] key;
+    bit [23:0] first_psn;
+    bit [23:0] psn;
+    bit [23:0] expect_psns[2];
+    bit [23:0] count;
+    bit [11:0] now;
+    bit [11:0] target;
+    bit [1:0] status;
+    int shard;
+    int length;
+    int probes;
+    max_edges = 18000000;
+    start();
+    apb_write(ADDR_TICK, LIVES_TICK);
+    wait_ns(400);
+    shard = $urandom_range(SHARDS - 1);
+    probe_shard = (shard + 1) % SHARDS;
+
+    // K's first life
+    send_lives(shard, 1, LIVES_OTHERS);
+    send_lives(shard, 0, LIVES_SHARD);
+    if (model.insertions[shard] != LIVES_SHARD)
+      fail($sformatf("shard %0d has %0d insertions before K, the case needs %0d", shard, model.insertions[shard], LIVES_SHARD));
+    count = model.insertions[shard];
+    pass_age_change();
+    key = life_key(shard, 0);
+    send_one(key, status, first_psn, SENT_NEW);
+    push_ack(key, first_psn + 1, 0);
+    send_lives(shard, 1, LIVES_AFTER);
+    $display("key %h: first psn %h, count %0d of shard %0d, %0d SENT_NEW results", key, first_psn, count, shard,
+             model.status_seen[SENT_NEW]);
+
+    // core reset, then the shard's new keys and K once the timestamp is far enough
+    length = $urandom_range(CORE_RESET_CYCLES, 71);
+    core_reset_pulse(length * period_ns);
+    wait_ready();
+    send_lives(shard, 0, LIVES_AGAIN);
+    target = model.timestamp_of(shard, first_psn) + count[23:12];
+    probes = 0;
+    do begin
+      life_probe(now);
+      probes++;
+      if (now != target)
+        wait_edges(4000);
+    end while (now != target && 12'(target - now) < 12'd16 && probes < 200);
+    if (now != target)
+      fail($sformatf("timestamp %h after %0d probes, the case waits for %h", now, probes, target));
+    pass_age_change();
+    expect_psns[0] = model.first_psn(shard, model.now);
+    expect_psns[1] = model.first_psn(shard, model.now + 12'd1);
+    send_one(key, status, psn, SENT_NEW);
+    $display("key %h: first psn %h after a core reset of %0d cycles, with the timestamp at %h", key, psn, length, now);
+    if (psn == first_psn)
+      fail($sformatf("key %h got first psn %h again after a core reset of %0d cycles, %0d SENT_NEW results after power-up",
+                     key, psn, length, model.status_seen[SENT_NEW]));
+    else if (psn != expect_psns[0] && psn != expect_psns[1])
+      fail($sformatf("key %h: first psn %h after a core reset of %0d cycles, the count of shard %0d resumed gives %h",
+                     key, psn, length, shard, expect_psns[0]));
   endtask
 
   // STATUS DURING A CORE RESET
@@ -3162,6 +3345,8 @@ module udr_tb;
       "random": test_random();
       "first_psn_stall": test_first_psn_stall();
       "first_psn_reset": test_first_psn_reset();
+      "first_psn_both": test_first_psn_both();
+      "first_psn_lives": test_first_psn_lives();
       "status_reset": test_status_reset();
       default: fail($sformatf("no test named %s", name));
     endcase
