diff --git a/rtl/udr_pkg.sv b/rtl/udr_pkg.sv
index d121ec3..9419939 100644
--- a/rtl/udr_pkg.sv
+++ b/rtl/udr_pkg.sv
@@ -78,7 +78,7 @@ package udr_pkg;
   localparam logic [5:0]  DEFAULT_AGE_LIMIT      = 6'd16;
   localparam logic [15:0] DEFAULT_SWEEP_INTERVAL = 16'd64;
   localparam logic [3:0]  DEFAULT_RETRY_LIMIT    = 4'd7;
-  localparam logic [31:0] ID_VALUE               = 32'h5544_5202;
+  localparam logic [31:0] ID_VALUE               = 32'h5544_5203;
 
   // HASH
   function automatic logic [SET_WIDTH-1:0] udr_hash_set(input logic [KEY_WIDTH-1:0] key);
diff --git a/rtl/udr_shard_update.sv b/rtl/udr_shard_update.sv
index 64a3e4f..36e5ec7 100644
--- a/rtl/udr_shard_update.sv
+++ b/rtl/udr_shard_update.sv
@@ -149,12 +149,17 @@ module udr_shard_update
         write[way] = 1'b1;
       end
 
-      // A kept way stays valid and is written back with its count at 15
-      // and its deadline not armed again.
+      // A kept way stays valid and keeps its count at 15. Its deadline is
+      // armed again as a retransmit's is, without the retransmit's increment,
+      // which would wrap the count to 0.
       if (sweep && (compare_giveup[way] || compare_aged[way])) begin
         next_ways[way].valid = kept[way];
         write[way] = 1'b1;
       end
+
+      if (sweep && kept[way]) begin
+        next_ways[way].deadline = compare_deadline;
+      end
     end
   end
 
diff --git a/tb/udr_ref_model.sv b/tb/udr_ref_model.sv
index a9bf704..10d480a 100644
--- a/tb/udr_ref_model.sv
+++ b/tb/udr_ref_model.sv
@@ -6,6 +6,7 @@ package udr_ref_model;
   localparam int WINDOW = 32;
   localparam int RACE_EDGES = 48;
   localparam int NO_LIMIT = 15;          // RETRY_LIMIT that never gives up
+  localparam int RTX_EDGES = 48;         // from the sweep's read of a way to its retransmit, rtx_ready high
 
   localparam bit [1:0] SENT = 2'd0;
   localparam bit [1:0] STALLED = 2'd1;
@@ -23,6 +24,8 @@ package udr_ref_model;
     bit [23:0] previous_oldest;
     bit previous_busy;
     longint changed_edge;
+    longint armed_edge;          // earliest edge at which the deadline was last armed
+    int armed_timeout;           // TIMEOUT then, 0 when unknown
   } entry_t;
 
   typedef struct {
@@ -76,6 +79,9 @@ package udr_ref_model;
     bit now_known;
     longint now_edge;
     int retry_limit = 7;
+    int tick_cycles = 0;         // 0 while unknown
+    longint tick_since = 0;      // edge from which the core surely has tick_cycles
+    int timeout = 0;             // 0 while unknown
 
     longint ack_drops;
     longint retransmits;
@@ -118,6 +124,8 @@ package udr_ref_model;
         entries[s][t][w].previous_oldest = 0;
         entries[s][t][w].previous_busy = 0;
         entries[s][t][w].changed_edge = -1000;
+        entries[s][t][w].armed_edge = 0;
+        entries[s][t][w].armed_timeout = 0;
       end
     endfunction
 
@@ -137,6 +145,8 @@ package udr_ref_model;
       giveups = 0;
       now = 0;
       now_known = 0;
+      tick_cycles = 0;
+      timeout = 0;
       foreach (insertions[shard])
         insertions[shard] = 0;
     endfunction
@@ -282,6 +292,10 @@ package udr_ref_model;
       if (way >= 0) begin
         entry_t entry = entries[shard][set][way];
         if (window_of(entry) < WINDOW) begin
+          if (window_of(entry) == 0) begin
+            entry.armed_edge = request.accept_edge;
+            entry.armed_timeout = timeout;
+          end
           expect_status = SENT;
           expect_psn = entry.next;
           entry.next = entry.next + 1;
@@ -318,6 +332,7 @@ package udr_ref_model;
       entries[shard][set][way].retransmits = 0;
       entries[shard][set][way].previous_busy = 0;
       entries[shard][set][way].changed_edge = -1000;
+      arm(shard, set, way, request.accept_edge);
     endfunction
 
     function int victim(int shard, bit [7:0] set, bit [6:0] age_now);
@@ -395,6 +410,8 @@ package udr_ref_model;
         entry.changed_edge = request.accept_edge;
         entry.oldest = request.psn + 24'(ones);
         entry.retransmits = 0;
+        entry.armed_edge = request.accept_edge;
+        entry.armed_timeout = timeout;
       end
       entry.age = now[11:5];
       if (window_of(entry) > WINDOW)
@@ -405,7 +422,8 @@ package udr_ref_model;
     // SWEEP
     // Sweeps are not predicted. A retransmit must name a live entry with packets outstanding and
     // carry its oldest unacknowledged psn, and no entry retransmits past the retry limit. At
-    // RETRY_LIMIT 15 an entry retransmits at every expiry, and its count stays at 15.
+    // RETRY_LIMIT 15 an entry retransmits at every expiry, its count stays at 15, and it never
+    // retransmits before the deadline that its last retransmit or progress armed.
     function void observe_retransmit(bit [23:0] key, bit [23:0] psn, longint at_edge);
       int shard = shard_of(key);
       bit [7:0] set = set_of(key);
@@ -424,6 +442,9 @@ package udr_ref_model;
       else if (entries[shard][set][way].oldest != psn)
         error($sformatf("retransmit of key %h at edge %0d: psn %h, oldest unacknowledged is %h",
                         key, at_edge, psn, entries[shard][set][way].oldest));
+      if (retry_limit == NO_LIMIT)
+        check_deadline(shard, set, way, key, at_edge);
+      arm(shard, set, way, at_edge - RTX_EDGES);
       if (retry_limit == NO_LIMIT) begin
         if (entries[shard][set][way].retransmits < NO_LIMIT)
           entries[shard][set][way].retransmits++;
@@ -435,6 +456,27 @@ package udr_ref_model;
                         key, at_edge, entries[shard][set][way].retransmits, retry_limit));
     endfunction
 
+    // DEADLINE
+    // The timestamp does not show at the ports, so the arming of a deadline is bracketed by edges.
+    // It comes no earlier than the request's acceptance, or RTX_EDGES before a retransmit left.
+    // Over N edges the timestamp advances at most N / tick_cycles + 1 ticks, and less while a
+    // sweep waits for credits.
+    function void arm(int shard, bit [7:0] set, int way, longint at_edge);
+      entries[shard][set][way].armed_edge = at_edge;
+      entries[shard][set][way].armed_timeout = timeout;
+    endfunction
+
+    function void check_deadline(int shard, bit [7:0] set, int way, bit [23:0] key, longint at_edge);
+      entry_t entry = entries[shard][set][way];
+      longint ticks;
+      if (tick_cycles == 0 || entry.armed_timeout == 0 || entry.armed_edge < tick_since)
+        return;
+      ticks = (at_edge - entry.armed_edge) / tick_cycles + 1;
+      if (ticks < entry.armed_timeout)
+        error($sformatf("retransmit of key %h at edge %0d: at most %0d ticks after its deadline was armed at edge %0d or later, TIMEOUT %0d",
+                        key, at_edge, ticks, entry.armed_edge, entry.armed_timeout), "early retransmit");
+    endfunction
+
     // Called once every entry at its retry limit has been visited again.
     function int settle_giveups();
       int count = 0;
diff --git a/tb/udr_tb.sv b/tb/udr_tb.sv
index 30bd226..f54a218 100644
--- a/tb/udr_tb.sv
+++ b/tb/udr_tb.sv
@@ -26,7 +26,7 @@ module udr_tb;
   localparam bit [11:0] ADDR_GIVEUPS = 12'h028;
   localparam bit [11:0] ADDR_STATUS = 12'h02C;
   localparam bit [11:0] ADDR_ID = 12'h030;
-  localparam bit [31:0] ID_VALUE = 32'h5544_5202;
+  localparam bit [31:0] ID_VALUE = 32'h5544_5203;
 
   // CLOCKS AND RESETS
   real period_ns = 1.176;
@@ -1859,98 +1859,199 @@ module udr_tb;
     end
   endtask
 
-  // At RETRY_LIMIT 15 an entry is never dropped. From its 15th retransmit on, its count stays at
-  // 15 and its deadline stays where that retransmit set it, so the entry is due while the deadline
-  // lies less than 2048 ticks back. At 4 cycles a tick a round is 1024 ticks, so it is sent again in
-  // the two rounds after the 15th and then in two rounds out of every four. A set of four such
-  // entries never has an idle way, and a new key gets NO_ENTRY.
+  // RETRY LIMIT OFF, TIMING
+  // TICK 8 and SWEEP_INTERVAL 16 give a round of exactly 512 ticks. TIMEOUT 1,600 lies between
+  // three and four rounds, so a way armed with it is due at every fourth visit of its set.
+  localparam int OFF_TICK = 8;
+  localparam int SHORT_TIMEOUT = 16;
+  localparam int LONG_TIMEOUT = 1600;
+
+  task automatic set_tick(int tick);
+    model.tick_cycles = 0;
+    apb_write(ADDR_TICK, tick);
+    wait_ns(400);
+    model.tick_cycles = tick;
+    model.tick_since = edge_count;
+  endtask
+
+  // While the write crosses, the model takes the shorter TIMEOUT.
+  task automatic set_timeout(int timeout);
+    if (timeout < model.timeout)
+      model.timeout = timeout;
+    apb_write(ADDR_TIMEOUT, timeout);
+    wait_ns(400);
+    model.timeout = timeout;
+  endtask
+
+  // A set index that is free in every shard. One sweep reads it in all of them.
+  function automatic int common_free_set();
+    int set;
+    bit busy;
+    do begin
+      set = $urandom_range(SETS - 1);
+      busy = 0;
+      for (int shard = 0; shard < SHARDS; shard++)
+        if (reserved.exists(shard * SETS + set) || model.valid_ways(shard, 8'(set)) != 0)
+          busy = 1;
+    end while (busy);
+    for (int shard = 0; shard < SHARDS; shard++)
+      reserved[shard * SETS + set] = 1;
+    return set;
+  endfunction
+
+  function automatic void retransmit_edges(bit [23:0] key, int index, ref longint seen[$]);
+    seen.delete();
+    for (int k = index; k < rtx_seen_key.size(); k++)
+      if (rtx_seen_key[k] == key)
+        seen.push_back(rtx_seen_edge[k]);
+  endfunction
+
+  // Retransmits of a key from position 'index' of the log: 'count' of them, each at least TIMEOUT
+  // ticks and at most TIMEOUT and one round after the one before, with TIMEOUT as it was at that
+  // one. TIMEOUT changed at 'switch_edge', away from any visit of the case's set.
+  task automatic check_deadline_gaps(bit [23:0] key, int index, int count, longint switch_edge,
+                                     string context_name);
+    longint seen[$];
+    longint gap;
+    int timeout;
+    retransmit_edges(key, index, seen);
+    if (seen.size() != count)
+      fail($sformatf("%s: key %h retransmitted %0d times, expected %0d", context_name, key, seen.size(), count));
+    for (int i = 1; i < seen.size(); i++) begin
+      timeout = seen[i - 1] < switch_edge ? SHORT_TIMEOUT : LONG_TIMEOUT;
+      gap = seen[i] - seen[i - 1];
+      if (gap < timeout * OFF_TICK - GAP_SLACK || gap > timeout * OFF_TICK + SHORT_ROUND + GAP_SLACK)
+        fail($sformatf("%s: key %h retransmit %0d came %0d cycles after the one before, TIMEOUT %0d at %0d cycles a tick",
+                       context_name, key, i + 1, gap, timeout, OFF_TICK));
+    end
+  endtask
+
+  // The retransmits that follow the 15th span more than 4,096 ticks.
+  task automatic check_kept_span(bit [23:0] key, int index, string context_name);
+    longint seen[$];
+    retransmit_edges(key, index, seen);
+    if (seen.size() < 16 || seen[seen.size() - 1] - seen[14] <= 4096 * OFF_TICK)
+      fail($sformatf("%s: key %h was not retransmitted for more than 4096 ticks after its count reached 15",
+                     context_name, key));
+  endtask
+
+  // At RETRY_LIMIT 15 an entry is never dropped. Its count stays at 15, and each expiry retransmits
+  // it and arms its deadline again. Every key of the case sits at one set index, so one sweep reads
+  // them all. The stuck key and the stopped key are inserted first, the full set one round later
+  // and the two later keys two and three rounds later. TIMEOUT grows after the stuck key's 15th
+  // retransmit, in round 15. Each key then retransmits in round 16 and every fourth round after, so
+  // at round 28 the full set has had 18 expiries and the later keys 17 and 16, where a count that
+  // wrapped past 15 would read 2, 1 and 0.
   task automatic retry_limit_off();
     bit [23:0] stuck_key;
-    bit [23:0] full_keys[4];
     bit [23:0] stopped_key;
-    bit [23:0] first_psn;
-    longint accepted;
+    bit [23:0] full_keys[4];
+    bit [23:0] later_keys[2];
+    int shards[$];
+    longint switch_edge;
     longint limit_edge;
     int index;
-    int shard;
     int set;
     int count;
 
     stop_sweeps();
+    set_tick(OFF_TICK);
+    set_timeout(SHORT_TIMEOUT);
     set_retry_limit(15);
     start_sweeps();
+    set = common_free_set();
+    for (int shard = 0; shard < SHARDS; shard++)
+      shards.push_back(shard);
+    shards.shuffle();
     index = rtx_seen_key.size();
-    shard = $urandom_range(SHARDS - 1);
-    set = free_set(shard);
-    for (int w = 0; w < 4; w++) begin
-      full_keys[w] = key_for(shard, set);
+    limit_edge = edge_count + 34 * SHORT_ROUND;
+
+    // one packet on the stuck key, two on the stopped key
+    stuck_key = key_for(shards[0], set);
+    stopped_key = key_for(shards[1], set);
+    void'(push_send(stuck_key, 0, 0, 0, SENT_NEW));
+    void'(push_send(stopped_key, 0, 0, 0, SENT_NEW));
+    void'(push_send(stopped_key, 0, 0, 0, SENT));
+    wait_quiet();
+
+    // full set, a new key into it, later keys
+    wait_retransmits(stuck_key, index, 1, limit_edge);
+    foreach (full_keys[w]) begin
+      full_keys[w] = key_for(shards[2], set);
       void'(push_send(full_keys[w], 0, 0, 0, SENT_NEW));
     end
-    insert_key(stuck_key, accepted, first_psn);
+    wait_quiet();
+    void'(push_send(key_for(shards[2], set), 0, 0, 0, NO_ENTRY));
+    foreach (later_keys[k]) begin
+      wait_retransmits(stuck_key, index, k + 2, limit_edge);
+      later_keys[k] = key_for(shards[k + 3], set);
+      void'(push_send(later_keys[k], 0, 0, 0, SENT_NEW));
+      wait_quiet();
+    end
 
-    // 17 expiries a round apart, two rounds without, then one more
-    limit_edge = edge_count + 23 * SHORT_ROUND;
-    wait_retransmits(stuck_key, index, 3, limit_edge);
-    void'(push_send(key_for(shard, set), 0, 0, 0, NO_ENTRY));
-    wait_retransmits(stuck_key, index, 16, limit_edge);
-    void'(push_send(key_for(shard, set), 0, 0, 0, NO_ENTRY));
-    wait_retransmits(stuck_key, index, 17, limit_edge);
-    wait_edges(SHORT_ROUND + 200);
-    void'(push_send(key_for(shard, set), 0, 0, 0, NO_ENTRY));
+    // TIMEOUT grows once the stuck key's count is 15
+    wait_retransmits(stuck_key, index, 15, limit_edge);
+    wait_edges(100);
+    switch_edge = edge_count;
+    set_timeout(LONG_TIMEOUT);
+
+    // A new key into the full set between rounds 25 and 26, where revision B's full set would be
+    // silent, and after the last expiries in round 28.
     wait_retransmits(stuck_key, index, 18, limit_edge);
+    wait_edges(SHORT_ROUND * 3 / 2);
+    void'(push_send(key_for(shards[2], set), 0, 0, 0, NO_ENTRY));
+    wait_retransmits(stuck_key, index, 19, limit_edge);
+    wait_edges(100);
+    void'(push_send(key_for(shards[2], set), 0, 0, 0, NO_ENTRY));
+    wait_quiet();
+    check_deadline_gaps(stuck_key, index, 19, switch_edge, "RETRY_LIMIT 15");
+    check_deadline_gaps(stopped_key, index, 19, switch_edge, "RETRY_LIMIT 15, two packets");
     foreach (full_keys[w])
-      wait_retransmits(full_keys[w], index, 18, limit_edge);
-    check_rounds(stuck_key, index, 17, 3, "RETRY_LIMIT 15");
+      check_deadline_gaps(full_keys[w], index, 18, switch_edge, "RETRY_LIMIT 15, full set");
+    foreach (later_keys[k])
+      check_deadline_gaps(later_keys[k], index, 17 - k, switch_edge, "RETRY_LIMIT 15, later key");
+    check_kept_span(stuck_key, index, "RETRY_LIMIT 15");
     foreach (full_keys[w])
-      check_rounds(full_keys[w], index, 17, 3, "RETRY_LIMIT 15, full set");
+      check_kept_span(full_keys[w], index, "RETRY_LIMIT 15, full set");
 
-    // lowered to 3, every one of them is dropped at its next expiry without a retransmit
+    // The stopped key's count is cleared by progress, then RETRY_LIMIT 3 and TIMEOUT 16 give it
+    // exactly 3 more retransmits. Every other key is dropped at its next expiry without one.
     stop_sweeps();
     check_counters("RETRY_LIMIT 15");
+    set_timeout(SHORT_TIMEOUT);
+    push_ack(stopped_key, entry_of(stopped_key).oldest + 1, 0);
+    wait_quiet();
     set_retry_limit(3);
     index = rtx_seen_key.size();
     start_sweeps();
-    wait_edges(3 * SHORT_ROUND + 200);
-    expect_retransmits_since(stuck_key, index, 0, "RETRY_LIMIT 15 lowered to 3");
+    wait_edges(5 * SHORT_ROUND + 200);
+    expect_retransmits_since(stuck_key, index, 0, "RETRY_LIMIT 15 lowered to 3 after 19 expiries");
     foreach (full_keys[w])
-      expect_retransmits_since(full_keys[w], index, 0, "RETRY_LIMIT 15 lowered to 3, full set");
+      expect_retransmits_since(full_keys[w], index, 0, "RETRY_LIMIT 15 lowered to 3 after 18 expiries");
+    foreach (later_keys[k])
+      expect_retransmits_since(later_keys[k], index, 0,
+                               $sformatf("RETRY_LIMIT 15 lowered to 3 after %0d expiries", 17 - k));
+    check_rounds(stopped_key, index, 3, 0, "progress at RETRY_LIMIT 15, then RETRY_LIMIT 3");
+    expect_retransmits_since(stopped_key, index, 3, "progress at RETRY_LIMIT 15, then RETRY_LIMIT 3");
     count = model.settle_giveups();
-    if (count != 5)
-      fail($sformatf("model: %0d entries given up after RETRY_LIMIT 15 was lowered to 3, expected 5", count));
+    if (count != 8)
+      fail($sformatf("model: %0d entries given up after RETRY_LIMIT 15 was lowered to 3, expected 8", count));
     void'(push_send(stuck_key, 0, 0, 0, SENT_NEW));
+    void'(push_send(stopped_key, 0, 0, 0, SENT_NEW));
     void'(push_send(full_keys[0], 0, 0, 0, SENT_NEW));
+    foreach (later_keys[k])
+      void'(push_send(later_keys[k], 0, 0, 0, SENT_NEW));
     wait_quiet();
     ack_all(stuck_key);
-    ack_all(full_keys[0]);
-
-    // raised back to 15, a stopped count cleared by progress, then lowered to 2
-    stop_sweeps();
-    set_retry_limit(15);
-    start_sweeps();
-    index = rtx_seen_key.size();
-    insert_key(stopped_key, accepted, first_psn);
-    void'(push_send(stopped_key, 0, 0, 0, SENT));
-    wait_quiet();
-    wait_retransmits(stopped_key, index, 16, edge_count + 18 * SHORT_ROUND);
-    stop_sweeps();
-    check_rounds(stopped_key, index, 16, 0, "RETRY_LIMIT 15 before progress");
-    push_ack(stopped_key, entry_of(stopped_key).oldest + 1, 0);
-    wait_quiet();
-    set_retry_limit(2);
-    index = rtx_seen_key.size();
-    start_sweeps();
-    wait_edges(3 * SHORT_ROUND + 200);
-    check_rounds(stopped_key, index, 2, 0, "progress at RETRY_LIMIT 15, then RETRY_LIMIT 2");
-    expect_retransmits_since(stopped_key, index, 2, "progress at RETRY_LIMIT 15, then RETRY_LIMIT 2");
-    count = model.settle_giveups();
-    if (count != 1)
-      fail($sformatf("model: %0d entries given up at RETRY_LIMIT 2 after progress, expected 1", count));
-    void'(push_send(stopped_key, 0, 0, 0, SENT_NEW));
-    wait_quiet();
     ack_all(stopped_key);
+    ack_all(full_keys[0]);
+    foreach (later_keys[k])
+      ack_all(later_keys[k]);
+    check_counters("RETRY_LIMIT 15 lowered to 3");
 
     stop_sweeps();
     set_retry_limit(1);
+    set_tick(4);
     start_sweeps();
   endtask
 
