diff --git a/rtl/udr_pkg.sv b/rtl/udr_pkg.sv
index 2ed0512..d121ec3 100644
--- a/rtl/udr_pkg.sv
+++ b/rtl/udr_pkg.sv
@@ -78,7 +78,7 @@ package udr_pkg;
   localparam logic [5:0]  DEFAULT_AGE_LIMIT      = 6'd16;
   localparam logic [15:0] DEFAULT_SWEEP_INTERVAL = 16'd64;
   localparam logic [3:0]  DEFAULT_RETRY_LIMIT    = 4'd7;
-  localparam logic [31:0] ID_VALUE               = 32'h5544_5201;
+  localparam logic [31:0] ID_VALUE               = 32'h5544_5202;
 
   // HASH
   function automatic logic [SET_WIDTH-1:0] udr_hash_set(input logic [KEY_WIDTH-1:0] key);
diff --git a/rtl/udr_shard.sv b/rtl/udr_shard.sv
index bd1a314..c8a16f0 100644
--- a/rtl/udr_shard.sv
+++ b/rtl/udr_shard.sv
@@ -256,6 +256,7 @@ module udr_shard
     .compare_giveup     (compare_giveup),
     .compare_aged     (compare_aged),
     .compare_deadline   (compare_deadline),
+    .retry_limit        (retry_limit),
     .update_set         (update_set),
     .update_ways        (update_ways),
     .update_write       (update_write),
diff --git a/rtl/udr_shard_update.sv b/rtl/udr_shard_update.sv
index b56cb6a..64a3e4f 100644
--- a/rtl/udr_shard_update.sv
+++ b/rtl/udr_shard_update.sv
@@ -19,6 +19,7 @@ module udr_shard_update
   input  logic [NUM_WAYS-1:0]         compare_giveup,
   input  logic [NUM_WAYS-1:0]         compare_aged,
   input  logic [TIME_WIDTH-1:0]       compare_deadline,
+  input  logic [RETRY_WIDTH-1:0]      retry_limit,
 
   output logic [SET_WIDTH-1:0]        update_set,
   output udr_entry_t [NUM_WAYS-1:0]   update_ways,
@@ -57,6 +58,10 @@ module udr_shard_update
   logic [NUM_WAYS-1:0]        write;
   logic [PSN_WIDTH-1:0]       result_psn;
   logic [STATUS_WIDTH-1:0]    result_status;
+  logic                       limit_off;
+  logic [NUM_WAYS-1:0]        kept;
+  logic [NUM_WAYS-1:0]        giveup;
+  logic [NUM_WAYS-1:0]        retransmit;
 
   // DECODE
   assign send = compare_valid && compare_op.send;
@@ -86,6 +91,15 @@ module udr_shard_update
   assign new_bitmap = compare_bitmap >> ones;
   assign progress = compare_moved || compare_bitmap[0];
 
+  // RETRY LIMIT OFF
+  // RETRY_LIMIT 15 means no limit. The compare stage still gives up at a
+  // count of 15, so the give-up is turned into a retransmit here, with the
+  // limit that this stage reads one cycle after the compare stage read it.
+  assign limit_off = (retry_limit == 4'hF);
+  assign kept = compare_giveup & {NUM_WAYS{limit_off}};
+  assign giveup = compare_giveup & ~kept;
+  assign retransmit = compare_retransmit | kept;
+
   // NEW ENTRY
   always_comb begin
     inserted.valid = 1'b1;
@@ -135,8 +149,10 @@ module udr_shard_update
         write[way] = 1'b1;
       end
 
+      // A kept way stays valid and is written back with its count at 15
+      // and its deadline not armed again.
       if (sweep && (compare_giveup[way] || compare_aged[way])) begin
-        next_ways[way].valid = 1'b0;
+        next_ways[way].valid = kept[way];
         write[way] = 1'b1;
       end
     end
@@ -194,7 +210,7 @@ module udr_shard_update
       evt_giveup_count <= '0;
     end else begin
       update_write <= write;
-      update_retransmit <= compare_retransmit & {NUM_WAYS{sweep}};
+      update_retransmit <= retransmit & {NUM_WAYS{sweep}};
       update_sweep <= sweep;
       snd_out_valid <= send;
       if (send) begin
@@ -204,8 +220,8 @@ module udr_shard_update
       end
       evt_ack_drop <= ack && !compare_accept;
       swp_done <= sweep;
-      swp_rtx_count <= sweep ? 3'($countones(compare_retransmit)) : 3'd0;
-      evt_giveup_count <= sweep ? 3'($countones(compare_giveup)) : 3'd0;
+      swp_rtx_count <= sweep ? 3'($countones(retransmit)) : 3'd0;
+      evt_giveup_count <= sweep ? 3'($countones(giveup)) : 3'd0;
     end
   end
 
diff --git a/tb/udr_ref_model.sv b/tb/udr_ref_model.sv
index 70d8ea5..a9bf704 100644
--- a/tb/udr_ref_model.sv
+++ b/tb/udr_ref_model.sv
@@ -5,6 +5,7 @@ package udr_ref_model;
   localparam int WAYS = 4;
   localparam int WINDOW = 32;
   localparam int RACE_EDGES = 48;
+  localparam int NO_LIMIT = 15;          // RETRY_LIMIT that never gives up
 
   localparam bit [1:0] SENT = 2'd0;
   localparam bit [1:0] STALLED = 2'd1;
@@ -18,7 +19,7 @@ package udr_ref_model;
     bit [23:0] oldest;
     bit [31:0] bitmap;
     bit [6:0] age;
-    int retransmits;             // since the last progress
+    int retransmits;             // since the last progress, stops at NO_LIMIT as the retry count does
     bit [23:0] previous_oldest;
     bit previous_busy;
     longint changed_edge;
@@ -403,7 +404,8 @@ package udr_ref_model;
 
     // SWEEP
     // Sweeps are not predicted. A retransmit must name a live entry with packets outstanding and
-    // carry its oldest unacknowledged psn, and no entry retransmits past the retry limit.
+    // carry its oldest unacknowledged psn, and no entry retransmits past the retry limit. At
+    // RETRY_LIMIT 15 an entry retransmits at every expiry, and its count stays at 15.
     function void observe_retransmit(bit [23:0] key, bit [23:0] psn, longint at_edge);
       int shard = shard_of(key);
       bit [7:0] set = set_of(key);
@@ -422,6 +424,11 @@ package udr_ref_model;
       else if (entries[shard][set][way].oldest != psn)
         error($sformatf("retransmit of key %h at edge %0d: psn %h, oldest unacknowledged is %h",
                         key, at_edge, psn, entries[shard][set][way].oldest));
+      if (retry_limit == NO_LIMIT) begin
+        if (entries[shard][set][way].retransmits < NO_LIMIT)
+          entries[shard][set][way].retransmits++;
+        return;
+      end
       entries[shard][set][way].retransmits++;
       if (entries[shard][set][way].retransmits > retry_limit)
         error($sformatf("retransmit of key %h at edge %0d: %0d retransmits without progress, retry limit %0d",
@@ -431,6 +438,8 @@ package udr_ref_model;
     // Called once every entry at its retry limit has been visited again.
     function int settle_giveups();
       int count = 0;
+      if (retry_limit == NO_LIMIT)
+        return 0;
       foreach (entries[s, t, w])
         if (entries[s][t][w].valid && window_of(entries[s][t][w]) != 0 &&
             entries[s][t][w].retransmits >= retry_limit) begin
diff --git a/tb/udr_tb.sv b/tb/udr_tb.sv
index 52b8d87..30bd226 100644
--- a/tb/udr_tb.sv
+++ b/tb/udr_tb.sv
@@ -26,7 +26,7 @@ module udr_tb;
   localparam bit [11:0] ADDR_GIVEUPS = 12'h028;
   localparam bit [11:0] ADDR_STATUS = 12'h02C;
   localparam bit [11:0] ADDR_ID = 12'h030;
-  localparam bit [31:0] ID_VALUE = 32'h5544_5201;
+  localparam bit [31:0] ID_VALUE = 32'h5544_5202;
 
   // CLOCKS AND RESETS
   real period_ns = 1.176;
@@ -1530,7 +1530,7 @@ module udr_tb;
     entry_t entry;
     bit [1:0] status;
     bit [23:0] psn;
-    max_edges = 60000;
+    max_edges = 240000;
     start();
     apb_write(ADDR_TICK, 4);
     apb_write(ADDR_TIMEOUT, 16);
@@ -1674,6 +1674,7 @@ module udr_tb;
     apb_write(ADDR_RETRY_LIMIT, 1);
     wait_ns(400);
     model.retry_limit = 1;
+    retry_limit_off();
 
     // an idle entry younger than the age limit stays
     fresh_idle_key = fresh_key();
@@ -1812,6 +1813,153 @@ module udr_tb;
     model.retry_limit = 7;
   endtask
 
+  // RETRY LIMIT OFF
+  // The compare and update stages read RETRY_LIMIT one cycle apart, so it is written only while
+  // sweeps are stopped.
+  task automatic stop_sweeps();
+    apb_write(ADDR_CTRL, 0);
+    wait_ns(400);
+  endtask
+
+  task automatic start_sweeps();
+    apb_write(ADDR_CTRL, 1);
+  endtask
+
+  task automatic set_retry_limit(int limit);
+    apb_write(ADDR_RETRY_LIMIT, limit);
+    wait_ns(400);
+    model.retry_limit = limit;
+  endtask
+
+  task automatic wait_retransmits(bit [23:0] key, int index, int count, longint limit_edge);
+    while (retransmits_since(key, index) < count && edge_count < limit_edge)
+      @(negedge clk);
+  endtask
+
+  // Retransmits of a key from position 'index' of the log: 'count' of them a round apart, then
+  // the next one 'pause' rounds after the last of them.
+  task automatic check_rounds(bit [23:0] key, int index, int count, int pause, string context_name);
+    longint seen[$];
+    longint gap;
+    for (int k = index; k < rtx_seen_key.size(); k++)
+      if (rtx_seen_key[k] == key)
+        seen.push_back(rtx_seen_edge[k]);
+    if (seen.size() < count + (pause > 0)) begin
+      fail($sformatf("%s: key %h retransmitted %0d times, expected %0d", context_name, key, seen.size(),
+                     count + (pause > 0)));
+      return;
+    end
+    for (int i = 1; i < count; i++)
+      check_gap(seen[i - 1], seen[i], SHORT_ROUND, $sformatf("%s, key %h retransmit %0d", context_name, key, i + 1));
+    if (pause > 0) begin
+      gap = seen[count] - seen[count - 1];
+      if (gap < pause * SHORT_ROUND - GAP_SLACK || gap > pause * SHORT_ROUND + GAP_SLACK)
+        fail($sformatf("%s: key %h retransmitted %0d cycles after its retransmit %0d, expected %0d rounds",
+                       context_name, key, gap, count, pause));
+    end
+  endtask
+
+  // At RETRY_LIMIT 15 an entry is never dropped. From its 15th retransmit on, its count stays at
+  // 15 and its deadline stays where that retransmit set it, so the entry is due while the deadline
+  // lies less than 2048 ticks back. At 4 cycles a tick a round is 1024 ticks, so it is sent again in
+  // the two rounds after the 15th and then in two rounds out of every four. A set of four such
+  // entries never has an idle way, and a new key gets NO_ENTRY.
+  task automatic retry_limit_off();
+    bit [23:0] stuck_key;
+    bit [23:0] full_keys[4];
+    bit [23:0] stopped_key;
+    bit [23:0] first_psn;
+    longint accepted;
+    longint limit_edge;
+    int index;
+    int shard;
+    int set;
+    int count;
+
+    stop_sweeps();
+    set_retry_limit(15);
+    start_sweeps();
+    index = rtx_seen_key.size();
+    shard = $urandom_range(SHARDS - 1);
+    set = free_set(shard);
+    for (int w = 0; w < 4; w++) begin
+      full_keys[w] = key_for(shard, set);
+      void'(push_send(full_keys[w], 0, 0, 0, SENT_NEW));
+    end
+    insert_key(stuck_key, accepted, first_psn);
+
+    // 17 expiries a round apart, two rounds without, then one more
+    limit_edge = edge_count + 23 * SHORT_ROUND;
+    wait_retransmits(stuck_key, index, 3, limit_edge);
+    void'(push_send(key_for(shard, set), 0, 0, 0, NO_ENTRY));
+    wait_retransmits(stuck_key, index, 16, limit_edge);
+    void'(push_send(key_for(shard, set), 0, 0, 0, NO_ENTRY));
+    wait_retransmits(stuck_key, index, 17, limit_edge);
+    wait_edges(SHORT_ROUND + 200);
+    void'(push_send(key_for(shard, set), 0, 0, 0, NO_ENTRY));
+    wait_retransmits(stuck_key, index, 18, limit_edge);
+    foreach (full_keys[w])
+      wait_retransmits(full_keys[w], index, 18, limit_edge);
+    check_rounds(stuck_key, index, 17, 3, "RETRY_LIMIT 15");
+    foreach (full_keys[w])
+      check_rounds(full_keys[w], index, 17, 3, "RETRY_LIMIT 15, full set");
+
+    // lowered to 3, every one of them is dropped at its next expiry without a retransmit
+    stop_sweeps();
+    check_counters("RETRY_LIMIT 15");
+    set_retry_limit(3);
+    index = rtx_seen_key.size();
+    start_sweeps();
+    wait_edges(3 * SHORT_ROUND + 200);
+    expect_retransmits_since(stuck_key, index, 0, "RETRY_LIMIT 15 lowered to 3");
+    foreach (full_keys[w])
+      expect_retransmits_since(full_keys[w], index, 0, "RETRY_LIMIT 15 lowered to 3, full set");
+    count = model.settle_giveups();
+    if (count != 5)
+      fail($sformatf("model: %0d entries given up after RETRY_LIMIT 15 was lowered to 3, expected 5", count));
+    void'(push_send(stuck_key, 0, 0, 0, SENT_NEW));
+    void'(push_send(full_keys[0], 0, 0, 0, SENT_NEW));
+    wait_quiet();
+    ack_all(stuck_key);
+    ack_all(full_keys[0]);
+
+    // raised back to 15, a stopped count cleared by progress, then lowered to 2
+    stop_sweeps();
+    set_retry_limit(15);
+    start_sweeps();
+    index = rtx_seen_key.size();
+    insert_key(stopped_key, accepted, first_psn);
+    void'(push_send(stopped_key, 0, 0, 0, SENT));
+    wait_quiet();
+    wait_retransmits(stopped_key, index, 16, edge_count + 18 * SHORT_ROUND);
+    stop_sweeps();
+    check_rounds(stopped_key, index, 16, 0, "RETRY_LIMIT 15 before progress");
+    push_ack(stopped_key, entry_of(stopped_key).oldest + 1, 0);
+    wait_quiet();
+    set_retry_limit(2);
+    index = rtx_seen_key.size();
+    start_sweeps();
+    wait_edges(3 * SHORT_ROUND + 200);
+    check_rounds(stopped_key, index, 2, 0, "progress at RETRY_LIMIT 15, then RETRY_LIMIT 2");
+    expect_retransmits_since(stopped_key, index, 2, "progress at RETRY_LIMIT 15, then RETRY_LIMIT 2");
+    count = model.settle_giveups();
+    if (count != 1)
+      fail($sformatf("model: %0d entries given up at RETRY_LIMIT 2 after progress, expected 1", count));
+    void'(push_send(stopped_key, 0, 0, 0, SENT_NEW));
+    wait_quiet();
+    ack_all(stopped_key);
+
+    stop_sweeps();
+    set_retry_limit(1);
+    start_sweeps();
+  endtask
+
+  task automatic expect_retransmits_since(bit [23:0] key, int index, int count, string context_name);
+    int seen = retransmits_since(key, index);
+    if (seen != count)
+      fail($sformatf("%s: key %h retransmitted %0d times, expected %0d", context_name, key, seen, count));
+  endtask
+
   task automatic config_effects();
     bit [23:0] key;
     bit [23:0] first_psn;
