diff --git a/rtl/udr_apb.sv b/rtl/udr_apb.sv
index 41c08a7..6d05cc6 100644
--- a/rtl/udr_apb.sv
+++ b/rtl/udr_apb.sv
@@ -30,7 +30,9 @@
   input  logic [31:0]                retransmits,
   input  logic [31:0]                giveups,
   input  logic                       core_ready,
-  input  logic                       core_loaded
+  input  logic                       core_loaded,
+  input  logic                       core_running,    // core out of reset, synchronized
+  input  logic                       status_capture
 );
 
   localparam logic [11:0] ADDR_CTRL           = 12'h000;
@@ -51,6 +53,8 @@
   logic        access;
   logic        write;
   logic        apb_loaded;
+  logic        status_fresh;
+  logic        status_valid;
 
   // DECODE
   always_comb begin
@@ -92,7 +96,7 @@
         read_value = giveups;
       end
       ADDR_STATUS: begin
-        read_value = {30'b0, core_loaded && apb_loaded, core_ready};
+        read_value = {30'b0, status_valid && core_loaded && apb_loaded, status_valid && core_ready};
       end
       ADDR_ID: begin
         read_value = ID_VALUE;
@@ -169,4 +173,17 @@
     end
   end
 
+  // STATUS QUALIFIER
+  // STATUS reads 0 while the core is seen in reset, and after it until a
+  // status word arrives that the core sent once it was running again.
+  always_ff @(posedge pclk) begin
+    if (!reset_n || !core_running) begin
+      status_fresh <= 1'b0;
+    end else if (status_capture) begin
+      status_fresh <= 1'b1;
+    end
+  end
+
+  assign status_valid = core_running && status_fresh;
+
 endmodule
diff --git a/rtl/udr_pkg.sv b/rtl/udr_pkg.sv
index 9419939..ef69623 100644
--- a/rtl/udr_pkg.sv
+++ b/rtl/udr_pkg.sv
@@ -78,7 +78,7 @@
   localparam logic [5:0]  DEFAULT_AGE_LIMIT      = 6'd16;
   localparam logic [15:0] DEFAULT_SWEEP_INTERVAL = 16'd64;
   localparam logic [3:0]  DEFAULT_RETRY_LIMIT    = 4'd7;
-  localparam logic [31:0] ID_VALUE               = 32'h5544_5203;
+  localparam logic [31:0] ID_VALUE               = 32'h5544_5204;
 
   // HASH
   function automatic logic [SET_WIDTH-1:0] udr_hash_set(input logic [KEY_WIDTH-1:0] key);
diff --git a/rtl/udr_shard.sv b/rtl/udr_shard.sv
index c8a16f0..44b0cbf 100644
--- a/rtl/udr_shard.sv
+++ b/rtl/udr_shard.sv
@@ -86,6 +86,8 @@
   logic [NUM_WAYS-1:0]         compare_giveup;
   logic [NUM_WAYS-1:0]         compare_aged;
   logic [TIME_WIDTH-1:0]       compare_deadline;
+  logic [TIME_WIDTH-1:0]       compare_first_high;
+  logic [TIME_WIDTH-1:0]       insert_high;
 
   logic [SET_WIDTH-1:0]        update_set;
   udr_entry_t [NUM_WAYS-1:0]   update_ways;
@@ -220,6 +222,7 @@
     .timeout            (timeout),
     .age_limit          (age_limit),
     .retry_limit        (retry_limit),
+    .insert_high        (insert_high),
     .compare_valid      (compare_valid),
     .compare_op         (compare_op),
     .compare_ways       (compare_ways),
@@ -234,7 +237,8 @@
     .compare_retransmit (compare_retransmit),
     .compare_giveup     (compare_giveup),
     .compare_aged     (compare_aged),
-    .compare_deadline   (compare_deadline)
+    .compare_deadline   (compare_deadline),
+    .compare_first_high (compare_first_high)
   );
 
   // UPDATE
@@ -256,6 +260,7 @@
     .compare_giveup     (compare_giveup),
     .compare_aged     (compare_aged),
     .compare_deadline   (compare_deadline),
+    .compare_first_high (compare_first_high),
     .retry_limit        (retry_limit),
     .update_set         (update_set),
     .update_ways        (update_ways),
@@ -269,7 +274,8 @@
     .evt_ack_drop       (evt_ack_drop),
     .swp_done           (swp_done),
     .swp_rtx_count      (swp_rtx_count),
-    .evt_giveup_count   (evt_giveup_count)
+    .evt_giveup_count   (evt_giveup_count),
+    .insert_high        (insert_high)
   );
 
   // RETRANSMIT STAGING
diff --git a/rtl/udr_shard_compare.sv b/rtl/udr_shard_compare.sv
index 6b8a872..8d20ae2 100644
--- a/rtl/udr_shard_compare.sv
+++ b/rtl/udr_shard_compare.sv
@@ -13,6 +13,7 @@
   input  logic [TIMEOUT_WIDTH-1:0]    timeout,
   input  logic [AGE_LIMIT_WIDTH-1:0]  age_limit,
   input  logic [RETRY_WIDTH-1:0]      retry_limit,
+  input  logic [TIME_WIDTH-1:0]       insert_high,
 
   output logic                        compare_valid,
   output udr_op_t                     compare_op,
@@ -28,7 +29,8 @@
   output logic [NUM_WAYS-1:0]         compare_retransmit,
   output logic [NUM_WAYS-1:0]         compare_giveup,
   output logic [NUM_WAYS-1:0]         compare_aged,
-  output logic [TIME_WIDTH-1:0]       compare_deadline
+  output logic [TIME_WIDTH-1:0]       compare_deadline,
+  output logic [TIME_WIDTH-1:0]       compare_first_high
 );
 
   udr_entry_t [NUM_WAYS-1:0]                ways;
@@ -165,6 +167,10 @@
       compare_next <= hit_next;
       compare_bitmap <= hit_bitmap;
       compare_deadline <= read_op.now + TIME_WIDTH'(timeout);
+      // Operations are two cycles apart, so no insertion lands between this
+      // edge and the update of this operation, and the sum stays off the
+      // update stage.
+      compare_first_high <= read_op.now + insert_high;
     end
   end
 
diff --git a/rtl/udr_shard_update.sv b/rtl/udr_shard_update.sv
index 36e5ec7..28d2fe3 100644
--- a/rtl/udr_shard_update.sv
+++ b/rtl/udr_shard_update.sv
@@ -19,6 +19,7 @@
   input  logic [NUM_WAYS-1:0]         compare_giveup,
   input  logic [NUM_WAYS-1:0]         compare_aged,
   input  logic [TIME_WIDTH-1:0]       compare_deadline,
+  input  logic [TIME_WIDTH-1:0]       compare_first_high,
   input  logic [RETRY_WIDTH-1:0]      retry_limit,
 
   output logic [SET_WIDTH-1:0]        update_set,
@@ -34,7 +35,8 @@
   output logic                        evt_ack_drop,
   output logic                        swp_done,
   output logic [2:0]                  swp_rtx_count,
-  output logic [2:0]                  evt_giveup_count
+  output logic [2:0]                  evt_giveup_count,
+  output logic [TIME_WIDTH-1:0]       insert_high
 );
 
   logic                       send;
@@ -46,7 +48,7 @@
   logic                       send_insert;
   logic                       ack_apply;
   logic [PSN_WIDTH-1:0]       first_psn;
-  logic [11:0]                insert_count;       // insertions since reset
+  logic [PSN_WIDTH-1:0]       insert_count;       // insertions since reset
   logic [PSN_WIDTH-1:0]       next_plus;
   logic [AGE_WIDTH-1:0]       age_now;
   logic [5:0]                 ones;
@@ -74,7 +76,7 @@
   assign ack_apply = ack && compare_accept;
 
   assign age_now = compare_op.now[TIME_WIDTH-1 -: AGE_WIDTH];
-  assign first_psn = {compare_op.now, insert_count};
+  assign first_psn = {compare_first_high, insert_count[PSN_WIDTH-TIME_WIDTH-1:0]};
   assign next_plus = compare_next + 1'b1;
 
   // ACKNOWLEDGMENT ADVANCE
@@ -181,8 +183,9 @@
   end
 
   // INSERTION COUNT
-  // The low half of a first PSN counts insertions, so two lives of one key
-  // started in the same tick still get different first PSNs.
+  // A first PSN is {now, 12'h000} + insert_count, so it advances by one at
+  // each insertion and by 4096 at each tick. The compare stage adds the high
+  // half to now.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       insert_count <= '0;
@@ -191,6 +194,8 @@
     end
   end
 
+  assign insert_high = insert_count[PSN_WIDTH-1 -: TIME_WIDTH];
+
   // UPDATE REGISTER
   // Result ports have registers of their own that drive nothing inside.
   always_ff @(posedge clk) begin
diff --git a/rtl/udr_shim.sv b/rtl/udr_shim.sv
index 2626439..fb93fcc 100644
--- a/rtl/udr_shim.sv
+++ b/rtl/udr_shim.sv
@@ -64,6 +64,7 @@
   logic                                   shard_reset_n;
   logic                                   apb_ready_reset_n;
   logic                                   apb_reset_n;
+  logic                                   apb_reset_clk_n;
 
   // input buffers
   logic                                   snd_head_valid;
@@ -148,6 +149,8 @@
   logic [31:0]                            apb_giveups;
   logic                                   apb_core_ready;
   logic                                   apb_core_loaded;
+  logic                                   apb_core_running;
+  logic                                   status_capture;
 
   // RESETS
   udr_reset_sync u_core_reset (
@@ -164,6 +167,13 @@
     .reset_n       (apb_reset_n)
   );
 
+  // The timestamp returns to 0 only while the APB domain is in reset too.
+  udr_sync u_apb_reset_clk (
+    .clk      (clk),
+    .data_in  (presetn),
+    .data_out (apb_reset_clk_n)
+  );
+
   // Two more stages carry the core reset across the long wires to the shards.
   always_ff @(posedge clk) begin
     shard_reset_stage <= core_ready_reset_n;
@@ -246,6 +256,7 @@
   udr_sweeper u_sweeper (
     .clk                   (clk),
     .reset_n               (core_reset_n),
+    .apb_reset_n           (apb_reset_clk_n),
     .core_ready            (core_ready),
     .config_sweep_enable   (core_sweep_enable),
     .config_tick           (core_tick),
@@ -254,6 +265,8 @@
     .config_capture        (config_capture),
     .rtx_credit_full       (rtx_credit_full),
     .sweep_issue           (sweep_issue),
+    .snd_rsp_valid         (snd_rsp_valid),
+    .snd_rsp_status        (snd_rsp_status),
     .swp_in_valid          (swp_in_valid),
     .swp_in_set            (swp_in_set),
     .cfg_now               (cfg_now),
@@ -370,7 +383,9 @@
     .retransmits    (apb_retransmits),
     .giveups        (apb_giveups),
     .core_ready     (apb_core_ready),
-    .core_loaded    (apb_core_loaded)
+    .core_loaded    (apb_core_loaded),
+    .core_running   (apb_core_running),
+    .status_capture (status_capture)
   );
 
   // CONFIGURATION CROSSING
@@ -424,7 +439,15 @@
     .hold_data (status_hold),
     .ack       (status_ack),
     .data_out  ({apb_core_loaded, apb_core_ready, apb_giveups, apb_retransmits, apb_ack_drops}),
-    .captured  ()
+    .captured  (status_capture)
+  );
+
+  // The last status word taken before a core reset says ready, so the APB
+  // side follows the core's reset state and drops STATUS until a newer word.
+  udr_sync u_core_state_sync (
+    .clk      (pclk),
+    .data_in  (core_reset_n),
+    .data_out (apb_core_running)
   );
 
 endmodule
diff --git a/rtl/udr_sweeper.sv b/rtl/udr_sweeper.sv
index b60eb25..0ab21dc 100644
--- a/rtl/udr_sweeper.sv
+++ b/rtl/udr_sweeper.sv
@@ -4,6 +4,7 @@
 (
   input  logic                       clk,
   input  logic                       reset_n,
+  input  logic                       apb_reset_n,     // synchronized into clk
   input  logic                       core_ready,
 
   // configuration from the crossing
@@ -17,6 +18,10 @@
   input  logic                       rtx_credit_full,
   output logic                       sweep_issue,
 
+  // send result port
+  input  logic                       snd_rsp_valid,
+  input  logic [STATUS_WIDTH-1:0]    snd_rsp_status,
+
   // shard inputs
   output logic                       swp_in_valid,
   output logic [SET_WIDTH-1:0]       swp_in_set,
@@ -48,16 +53,22 @@
   localparam logic [15:0] DEFAULT_SWEEP_PERIOD =
       ceiling_clamp(DEFAULT_SWEEP_FLOOR, DEFAULT_TICK_PERIOD);
 
-  logic [15:0]          tick_period;
-  logic [15:0]          sweep_floor;
-  logic [15:0]          sweep_period;
-  logic [15:0]          tick_count;
-  logic                 tick_elapsed;
-  logic [15:0]          sweep_count;
-  logic                 sweep_elapsed;
-  logic [SET_WIDTH-1:0] sweep_pointer;
-  logic                 sweep_due;
-  logic                 time_hold;
+  logic [15:0]           tick_period;
+  logic [15:0]           sweep_floor;
+  logic [15:0]           sweep_period;
+  logic [15:0]           tick_count;
+  logic                  tick_elapsed;
+  logic [15:0]           sweep_count;
+  logic                  sweep_elapsed;
+  logic [SET_WIDTH-1:0]  sweep_pointer;
+  logic                  sweep_due;
+  logic                  time_hold;
+  logic                  running;         // reset_n at the previous edge
+  logic                  step_pending;    // the previous edge was the first of a core reset
+  logic                  time_clear;
+  logic                  new_life;
+  logic [PSN_WIDTH-1:0]  new_lives;       // SENT_NEW results since the last step
+  logic [TIME_WIDTH-1:0] step_ticks;
 
   // CLAMPS
   // Two register stages, as the settings change only by a crossing transfer.
@@ -116,17 +127,15 @@
     end
   end
 
-  // TIMESTAMP
+  // TICK COUNTER
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       tick_count <= 16'd2;
       tick_elapsed <= 1'b0;
-      cfg_now <= '0;
     end else if (!time_hold) begin
       if (tick_elapsed) begin
         tick_count <= 16'd2;
         tick_elapsed <= 1'b0;
-        cfg_now <= cfg_now + 1'b1;
       end else begin
         tick_count <= tick_count + 16'd1;
         tick_elapsed <= (tick_count >= tick_period);
@@ -134,6 +143,41 @@
     end
   end
 
+  // NEW LIVES
+  // SENT_NEW results are counted as they leave on the port. The last one
+  // leaves before the edge at which the reset clears the port, and the step
+  // comes one edge later, so it counts them all.
+  assign new_life = snd_rsp_valid && (snd_rsp_status == STATUS_SENT_NEW);
+  assign step_ticks = new_lives[PSN_WIDTH-1 -: TIME_WIDTH] + TIME_WIDTH'(2);
+  assign time_clear = !reset_n && !apb_reset_n;
+
+  // A clear at the first edge of the reset takes the step's place.
+  always_ff @(posedge clk) begin
+    running <= reset_n;
+    step_pending <= !reset_n && running && apb_reset_n;
+  end
+
+  always_ff @(posedge clk) begin
+    if (time_clear || step_pending) begin
+      new_lives <= '0;
+    end else if (new_life) begin
+      new_lives <= new_lives + 1'b1;
+    end
+  end
+
+  // TIMESTAMP
+  // A core reset alone steps the timestamp once, past every first PSN that
+  // the shards gave out before it. Only both resets together return it to 0.
+  always_ff @(posedge clk) begin
+    if (time_clear) begin
+      cfg_now <= '0;
+    end else if (step_pending) begin
+      cfg_now <= cfg_now + step_ticks;
+    end else if (reset_n && !time_hold && tick_elapsed) begin
+      cfg_now <= cfg_now + 1'b1;
+    end
+  end
+
   // CONFIGURATION LOADED
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff --git a/tb/udr_ref_model.sv b/tb/udr_ref_model.sv
index 10d480a..c880d0b 100644
--- a/tb/udr_ref_model.sv
+++ b/tb/udr_ref_model.sv
@@ -74,10 +74,13 @@
     bit [15:0] key_tags[bit [23:0]][$];
     bit retired_tag[bit [15:0]];   // in flight at a core reset, may still appear until it settles
 
-    bit [11:0] insertions[SHARDS];   // low half of the next first psn of each shard
+    bit [23:0] insertions[SHARDS];   // of each shard since the core reset, the count in the next first psn
+    bit [23:0] new_lives;            // SENT_NEW results on snd_rsp_* since the core reset
     bit [11:0] now;
     bit now_known;
     longint now_edge;
+    int now_step;                    // ticks added by core resets since the timestamp was last seen
+    bit now_restarted;               // at 0 from now_edge, after both resets
     int retry_limit = 7;
     int tick_cycles = 0;         // 0 while unknown
     longint tick_since = 0;      // edge from which the core surely has tick_cycles
@@ -143,8 +146,7 @@
       ack_drops = 0;
       retransmits = 0;
       giveups = 0;
-      now = 0;
-      now_known = 0;
+      new_lives = 0;
       tick_cycles = 0;
       timeout = 0;
       foreach (insertions[shard])
@@ -155,6 +157,35 @@
       retired_tag.delete();
     endfunction
 
+    // TIMESTAMP AT A CORE RESET
+    // A core reset alone steps the timestamp ahead by new_lives / 4096 + 2 ticks. Results that
+    // leave in the first edges of the reset are not counted here, so the step is a lower bound.
+    function void step_timestamp();
+      if (now_known)
+        now_step += int'(new_lives >> 12) + 2;
+    endfunction
+
+    // With the APB reset as well the timestamp restarts at 0. That is certain only when both resets
+    // were low together for long enough, and otherwise nothing is predicted across it.
+    function void restart_timestamp(bit certain, longint at_edge);
+      now = 0;
+      now_known = certain;
+      now_edge = at_edge;
+      now_step = 0;
+      now_restarted = certain;
+    endfunction
+
+    // P0 of the next insertion of a shard at timestamp 'at_now'.
+    function bit [23:0] first_psn(int shard, bit [11:0] at_now);
+      return {at_now, 12'h000} + insertions[shard];
+    endfunction
+
+    // The timestamp in the first psn of a recent insertion of a shard, fewer than 4,096 back.
+    function bit [11:0] timestamp_of(int shard, bit [23:0] psn);
+      bit [23:0] count = insertions[shard] - 24'(12'(insertions[shard][11:0] - psn[11:0]));
+      return psn[23:12] - count[23:12];
+    endfunction
+
     function int outstanding();
       return tag_key.num();
     endfunction
@@ -234,6 +265,8 @@
     function bit observe_result(bit [15:0] tag, bit [23:0] psn, bit [1:0] status, longint at_edge);
       result_t result;
       bit [23:0] key;
+      if (status == SENT_NEW)
+        new_lives++;
       if (!tag_key.exists(tag)) begin
         if (retired_tag.exists(tag)) begin
           retired_tag.delete(tag);
@@ -286,7 +319,7 @@
       sends_checked++;
       status_seen[result.status]++;
       if (result.status == SENT_NEW)
-        learn_now(result.psn[23:12], request.key, result.at_edge);
+        learn_now(result.psn[23:12] - insertions[shard][23:12], request.key, result.at_edge);
       age_now = now[11:5];
 
       if (way >= 0) begin
@@ -315,8 +348,8 @@
         check_result(request, result, NO_ENTRY, 0);
         return;
       end
-      if (result.status != SENT_NEW || result.psn[11:0] != insertions[shard])
-        error($sformatf("tag %h key %h (shard %0d set %0d way %0d): expected SENT_NEW with a psn of {now, %h}, got %s psn %h at edge %0d",
+      if (result.status != SENT_NEW || result.psn[11:0] != insertions[shard][11:0])
+        error($sformatf("tag %h key %h (shard %0d set %0d way %0d): expected SENT_NEW with a psn of {now, 000} + %h, got %s psn %h at edge %0d",
                         request.tag, request.key, shard, set, way, insertions[shard], status_name(result.status), result.psn, result.at_edge),
               "first psn");
       // Follow the design's entry after a wrong first psn, so that one fault is reported once.
@@ -360,15 +393,28 @@
     endfunction
 
     // The timestamp is only seen in the psn of a new entry. Between two sightings less than a
-    // wrap apart (4096 ticks of at least 4 cycles) it never runs backwards.
+    // wrap apart (4096 ticks of at least 4 cycles) it never runs backwards, and across a core
+    // reset alone it gains at least the reset's step.
     function void learn_now(bit [11:0] seen, bit [23:0] key, longint at_edge);
       bit [11:0] step = seen - now;
-      if (now_known && step >= 12'd2048 && at_edge - now_edge < 4 * 2048)
+      if (now_restarted) begin
+        if (seen > (at_edge - now_edge) / 4 + 1)
+          error($sformatf("key %h at edge %0d: timestamp %h in its first psn, %0d edges after both resets restarted it at 0",
+                          key, at_edge, seen, at_edge - now_edge), "timestamp restart");
+      end
+      else if (now_known && now_step != 0) begin
+        if ((step < now_step || step >= 12'd2048) && at_edge - now_edge < 4 * (2048 - now_step))
+          error($sformatf("key %h at edge %0d: timestamp %h in its first psn, expected %h seen at edge %0d and a step of %0d or more for the core reset",
+                          key, at_edge, seen, now, now_edge, now_step), "timestamp step");
+      end
+      else if (now_known && step >= 12'd2048 && at_edge - now_edge < 4 * 2048)
         error($sformatf("key %h at edge %0d: timestamp %h in its first psn is behind %h seen at edge %0d",
                         key, at_edge, seen, now, now_edge));
       now = seen;
       now_edge = at_edge;
       now_known = 1;
+      now_step = 0;
+      now_restarted = 0;
     endfunction
 
     // ACKNOWLEDGMENT
diff --git a/tb/udr_tb.sv b/tb/udr_tb.sv
index f54a218..216d814 100644
--- a/tb/udr_tb.sv
+++ b/tb/udr_tb.sv
@@ -9,6 +9,7 @@
   localparam int CORE_READY_EDGES = 3;      // ready may still be high at the first three edges after rst_n falls
   localparam int APB_READY_EDGES = 3;
   localparam int CORE_RESET_CYCLES = 32;
+  localparam int BOTH_RESET_EDGES = 12;     // both resets low together this long restart the timestamp for certain
   localparam int APB_RESET_CYCLES = 4;
   localparam int TABLE_CLEAR_EDGES = 256;
   localparam int READY_RISE_EDGES = 300;
@@ -26,7 +27,7 @@
   localparam bit [11:0] ADDR_GIVEUPS = 12'h028;
   localparam bit [11:0] ADDR_STATUS = 12'h02C;
   localparam bit [11:0] ADDR_ID = 12'h030;
-  localparam bit [31:0] ID_VALUE = 32'h5544_5203;
+  localparam bit [31:0] ID_VALUE = 32'h5544_5204;
 
   // CLOCKS AND RESETS
   real period_ns = 1.176;
@@ -118,7 +119,8 @@
   int errors = 0;
   longint edge_count = 0;
   longint pclk_edges = 0;
-  longint max_edges = 40000;
+  longint max_edges = 40000;       // of the current test
+  longint test_start_edge = 0;
   bit trace = 0;
 
   function automatic void fail(string text);
@@ -181,9 +183,12 @@
   // RESET TRACKING
   int core_reset_edges = 0;      // edges seen with rst_n low, in the current reset
   longint core_release_edge = -100000;
+  longint core_fall_edge = -100000;
   bit core_seen_release = 0;
   int apb_reset_edges = 0;
   longint apb_release_edge = -100000;
+  longint apb_low_edge = -100000;  // last clk edge with presetn low
+  int both_low_edges = 0;          // with presetn low, in the current core reset
   bit apb_seen_release = 0;
   bit ready_rose = 0;
 
@@ -315,11 +320,18 @@
     ack_fire = ack_valid && ack_ready === 1'b1;
 
     // reset bookkeeping
+    if (presetn !== 1'b1)
+      apb_low_edge = edge_count;
     if (rst_n === 1'b0) begin
       core_reset_edges++;
       if (core_reset_edges == 1) begin
+        core_fall_edge = edge_count;
+        both_low_edges = 0;
+        model.step_timestamp();
         model.core_reset();
       end
+      if (presetn === 1'b0)
+        both_low_edges++;
     end
     else if (core_reset_edges != 0) begin
       core_reset_edges = 0;
@@ -331,6 +343,10 @@
     end
     in_reset = rst_n === 1'b0;
 
+    // An APB reset that meets the core reset restarts the timestamp instead of stepping it.
+    if (core_seen_release && edge_count == core_release_edge + 4 && apb_low_edge >= core_fall_edge - 4)
+      model.restart_timestamp(both_low_edges >= BOTH_RESET_EDGES, core_release_edge);
+
     // unknown outputs
     if (core_seen_release) begin
       if ($isunknown(snd_req_ready) || $isunknown(ack_ready) || $isunknown(snd_rsp_valid) || $isunknown(rtx_valid))
@@ -486,7 +502,7 @@
 
     rtx_ready <= rtx_ready_pct >= 100 ? 1'b1 : rtx_ready_pct <= 0 ? 1'b0 : ($urandom_range(99) < rtx_ready_pct);
 
-    if (edge_count > max_edges) begin
+    if (edge_count - test_start_edge > max_edges) begin
       $display("ERROR watchdog: %0d edges without finishing", edge_count);
       $display("BENCH FAIL");
       $finish;
@@ -674,7 +690,7 @@
     end
     first_edge = item_accept_edge.exists(id) ? item_accept_edge[id] + 4 : edge_count;
     last_edge = edge_count - 3;
-    now = item_status.exists(id) ? item_psn[id][23:12] : 0;
+    now = item_status.exists(id) ? model.timestamp_of(shard_of(key), item_psn[id]) : 0;
   endtask
 
   // Measures the core's tick in cycles against the value the APB side holds.
@@ -906,7 +922,7 @@
     longint from_edge;
     longint to_edge;
     probe_now(now, from_edge, to_edge);
-    first_psn = {now, model.insertions[shard]};
+    first_psn = model.first_psn(shard, now);
   endtask
 
   task automatic model_cases(int shard);
@@ -2138,8 +2154,9 @@
       fail("timestamp did not move in 60 probes at TICK 6000");
     index = rtx_seen_key.size();
     insert_key(key, accepted, first_psn);
-    if (first_psn[23:12] != now)
-      fail($sformatf("TIMEOUT 0: key %h inserted at timestamp %h, the probe just before saw %h", key, first_psn[23:12], now));
+    if (model.timestamp_of(shard_of(key), first_psn) != now)
+      fail($sformatf("TIMEOUT 0: key %h inserted at timestamp %h, the probe just before saw %h", key,
+                     model.timestamp_of(shard_of(key), first_psn), now));
     next_retransmit(key, index, accepted + SHORT_ROUND + 200, seen);
     if (seen >= 0)
       fail($sformatf("TIMEOUT 0 at TICK 6000: key %h retransmitted at edge %0d, %0d cycles after its insertion in the same tick",
@@ -2822,19 +2839,315 @@
     end
   endtask
 
-  // RUN
-  initial begin
-    model = new();
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    trace = $test$plusargs("trace");
-    void'($urandom(seed));
-    foreach (shard_last[s]) begin
-      shard_last[s] = -1000;
-      shard_before_last[s] = -1000;
+  // FIRST PSN WITH TIME STANDING STILL
+  // rtx_ready stays low, so the retransmit of a key that is never acknowledged waits on rtx_* and
+  // holds a credit, and from the next due sweep the timestamp stands still. A key evicted and
+  // inserted again exactly 4,096 insertions of its shard later must still start at a new psn.
+  localparam int STALL_INSERTIONS = 4096;
+
+  // Keys of a case are queued before their results return, so each is checked against the others.
+  bit case_keys[bit [23:0]];
+
+  function automatic bit [23:0] case_key(int shard, int set);
+    bit [23:0] key;
+    do
+      key = key_for(shard, set);
+    while (case_keys.exists(key));
+    case_keys[key] = 1;
+    return key;
+  endfunction
+
+  task automatic insert_new(int shard, int set, output bit [23:0] key, output bit [23:0] first_psn);
+    bit [1:0] status;
+    key = case_key(shard, set);
+    send_one(key, status, first_psn, SENT_NEW);
+  endtask
+
+  task automatic test_first_psn_stall();
+    bit [23:0] stuck_key;
+    bit [23:0] stuck_psn;
+    bit [23:0] key;
+    bit [23:0] evictor;
+    bit [23:0] probe;
+    bit [23:0] probe_psns[3];
+    bit [23:0] first_psn;
+    bit [23:0] expect_psn;
+    bit [23:0] psn;
+    bit [23:0] target;
+    bit [1:0] status;
+    bit [23:0] batch[$];
+    int shards[$];
+    int shard;
+    int set;
+    int waited;
+    int batches;
+    max_edges = 60000;
+    rtx_ready_pct = 0;
+    start();
+    apb_write(ADDR_TICK, 4);
+    apb_write(ADDR_SWEEP_INTERVAL, 16);
+    apb_write(ADDR_TIMEOUT, 1);
+    apb_write(ADDR_RETRY_LIMIT, 15);
+    apb_write(ADDR_AGE_LIMIT, 63);
+    wait_ns(400);
+    model.retry_limit = NO_LIMIT;
+    for (int s = 0; s < SHARDS; s++)
+      shards.push_back(s);
+    shards.shuffle();
+    shard = shards[1];
+
+    // a retransmit that waits on rtx_*
+    insert_new(shards[0], free_set(shards[0]), stuck_key, stuck_psn);
+    waited = 0;
+    while (rtx_valid !== 1'b1 && waited < SHORT_ROUND + 400) begin
+      @(negedge clk);
+      waited++;
     end
-    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
-    case (test_name)
+    if (rtx_valid !== 1'b1 || rtx_key !== stuck_key || rtx_psn !== stuck_psn) begin
+      fail($sformatf("no retransmit of key %h psn %h within a sweep round", stuck_key, stuck_psn));
+      return;
+    end
+
+    // time stands still from the next due sweep
+    wait_edges(100);
+    insert_new(shards[2], free_set(shards[2]), probe, probe_psns[0]);
+    wait_edges(400);
+    insert_new(shards[2], free_set(shards[2]), probe, probe_psns[1]);
+    if (probe_psns[1][23:12] != probe_psns[0][23:12])
+      fail($sformatf("timestamp moved from %h to %h in 400 cycles with a retransmit waiting on rtx_*",
+                     probe_psns[0][23:12], probe_psns[1][23:12]));
+
+    // first life of the key, acknowledged, then evicted by the fifth new key of its set
+    set = free_set(shard);
+    wait_quiet();
+    target = model.insertions[shard] + STALL_INSERTIONS;
+    insert_new(shard, set, key, first_psn);
+    push_ack(key, first_psn + 1, 0);
+    wait_quiet();
+    for (int w = 1; w < 4; w++)
+      void'(push_send(case_key(shard, set), 0, 0, 0, SENT_NEW));
+    wait_quiet();
+    insert_new(shard, set, evictor, psn);
+    ack_all(evictor);
+
+    // one new key on every other set of the shard in each batch, each acknowledged
+    batches = 0;
+    while (model.insertions[shard] < target && batches < 20) begin
+      int remaining = int'(target - model.insertions[shard]);
+      batch.delete();
+      for (int other = 0; other < SETS && batch.size() < remaining; other++)
+        if (other != set) begin
+          batch.push_back(case_key(shard, other));
+          void'(push_send(batch[batch.size() - 1], 0, 0, 0, SENT_NEW));
+        end
+      wait_quiet();
+      foreach (batch[i])
+        push_ack(batch[i], entry_of(batch[i]).next, 0);
+      wait_quiet();
+      batches++;
+    end
+    if (model.insertions[shard] != target)
+      fail($sformatf("shard %0d has %0d insertions, the case needs %0d", shard, model.insertions[shard], target));
+
+    // the key again, with the timestamp where it stood
+    insert_new(shards[2], free_set(shards[2]), probe, probe_psns[2]);
+    if (probe_psns[2][23:12] != probe_psns[0][23:12])
+      fail($sformatf("timestamp moved from %h to %h with a retransmit waiting on rtx_*",
+                     probe_psns[0][23:12], probe_psns[2][23:12]));
+    expect_psn = model.first_psn(shard, probe_psns[0][23:12]);
+    send_one(key, status, psn, SENT_NEW);
+    if (psn == first_psn)
+      fail($sformatf("key %h inserted again %0d insertions of shard %0d after its first life, with time standing still, got its first psn %h again",
+                     key, STALL_INSERTIONS, shard, psn));
+    else if (psn != expect_psn)
+      fail($sformatf("key %h inserted again %0d insertions of shard %0d after its first life: first psn %h, the model gives %h",
+                     key, STALL_INSERTIONS, shard, psn, expect_psn));
+  endtask
+
+  // FIRST PSN ACROSS A CORE RESET
+  // Three keys are the first insertions of their shard after the power-up reset, and the first
+  // again after a core reset alone, so each must start at a new psn. The timestamp steps ahead at
+  // that reset by 2 ticks, and by 3 after a second reset that follows 4,200 more new entries.
+  // Each reset falls right after a tick, so that the model knows the timestamp.
+  localparam int RESET_TICK = 850;
+
+  task automatic first_psn_reset_case(int shard, bit [23:0] keys[3], ref bit [23:0] first_psns[3]);
+    bit [23:0] expect_psn;
+    bit [23:0] psn;
+    bit [11:0] now;
+    bit [11:0] seen;
+    longint from_edge;
+    longint to_edge;
+    longint tick_from;
+    int ids[3];
+    int probes;
+    int length;
+    int step;
+
+    // a tick, seen by probes on other shards
+    probe_now(now, from_edge, to_edge, shard);
+    probes = 0;
+    do begin
+      tick_from = from_edge;
+      wait_edges(100);
+      probe_now(seen, from_edge, to_edge, shard);
+      probes++;
+    end while (seen == now && probes < 12);
+    if (seen == now)
+      fail($sformatf("timestamp did not move in %0d probes at TICK %0d", probes, RESET_TICK));
+    if (edge_count + 8 >= tick_from + RESET_TICK - 2)
+      fail("the core reset comes too late after the tick");
+
+    // core reset alone, then the three keys first
+    step = int'(model.new_lives >> 12) + 2;
+    length = $urandom_range(CORE_RESET_CYCLES, 131);
+    core_reset_pulse(length * period_ns);
+    wait_ready();
+    if (model.now_step != step)
+      fail($sformatf("model: a step of %0d ticks at the core reset, expected %0d", model.now_step, step));
+    expect_psn = model.first_psn(shard, model.now + 12'(model.now_step));
+    foreach (keys[i])
+      ids[i] = push_send(keys[i], 0, 0, 0, SENT_NEW);
+    wait_quiet();
+    foreach (keys[i]) begin
+      psn = item_psn.exists(ids[i]) ? item_psn[ids[i]] : 0;
+      if (psn == first_psns[i])
+        fail($sformatf("key %h got first psn %h again, the first insertion of shard %0d after a core reset of %0d cycles",
+                       keys[i], psn, shard, length));
+      else if (psn != expect_psn + 24'(i))
+        fail($sformatf("key %h: first psn %h after a core reset of %0d cycles, a step of %0d ticks gives %h",
+                       keys[i], psn, length, step, expect_psn + 24'(i)));
+      first_psns[i] = psn;
+    end
+  endtask
+
+  task automatic test_first_psn_reset();
+    bit [23:0] keys[3];
+    bit [23:0] first_psns[3];
+    int ids[3];
+    int shard;
+    max_edges = 80000;
+    start();
+
+    // the three keys, then 500 more insertions of their shard, at most two a set
+    shard = $urandom_range(SHARDS - 1);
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
+    first_psn_reset_case(shard, keys, first_psns);
+
+    // 4,200 more new entries, at most three a set, in three quarters of the sets of every shard so
+    // that the probes find empty ones
+    for (int i = 0; i < 4200; i++)
+      void'(push_send(case_key(i % SHARDS, (i / SHARDS) % (SETS * 3 / 4)), 0, 0, 0, SENT_NEW));
+    wait_quiet(12000);
+    first_psn_reset_case(shard, keys, first_psns);
+  endtask
+
+  // STATUS DURING A CORE RESET
+  // ACK_DROPS and STATUS are read in turn, back to back, through each reset. The top is reset at
+  // edge 4 after rst_n falls, or 5, and STATUS must read 0 from one snapshot age after that edge.
+  localparam int RESET_ACT_EDGES = 5;
+
+  real status_fall_time;
+  real status_release_time;
+  real status_ready_time;
+  int status_window_reads;
+
+  task automatic check_status_read(bit [31:0] data, real read_time, int length);
+    string context_name = $sformatf("core reset of %0d cycles: STATUS reads %h %0.1f ns after rst_n fell", length,
+                                    data, read_time - status_fall_time);
+    real window_start = status_fall_time + RESET_ACT_EDGES * period_ns + SNAPSHOT_AGE;
+    if (data[31:2] != 0)
+      fail(context_name);
+    else if (read_time < status_fall_time) begin
+      if (data != 3)
+        fail({context_name, ", before the reset"});
+    end
+    else if (read_time < window_start) begin
+      if (data != 0 && data != 3)
+        fail(context_name);
+    end
+    else if (read_time < status_release_time) begin
+      if (data != 0)
+        fail({context_name, ", with the core in reset"});
+    end
+    else if (read_time < status_ready_time) begin
+      if (data[0])
+        fail({context_name, ", before the core is ready again"});
+    end
+    else if (read_time < status_ready_time + SNAPSHOT_AGE) begin
+      if (data == 1)
+        fail({context_name, ", just after the core is ready again"});
+    end
+    else if (data != 3)
+      fail($sformatf("%s, %0.1f ns after ready rose", context_name, read_time - status_ready_time));
+    if (read_time >= window_start && read_time < status_ready_time)
+      status_window_reads++;
+  endtask
+
+  task automatic status_reset_case(int length);
+    longint drops = model.ack_drops;
+    bit polling = 1;
+    status_fall_time = 1.0e12;
+    status_release_time = 1.0e12;
+    status_ready_time = 1.0e12;
+    status_window_reads = 0;
+    fork
+      while (polling) begin
+        bit [31:0] data;
+        apb_read(ADDR_ACK_DROPS, data);
+        if ((data != drops && data != 0) || ($realtime >= status_ready_time + SNAPSHOT_AGE && data != 0))
+          fail($sformatf("core reset of %0d cycles: ACK_DROPS reads %0d %0.1f ns after rst_n fell, before it %0d",
+                         length, data, $realtime - status_fall_time, drops));
+        apb_read(ADDR_STATUS, data);
+        check_status_read(data, $realtime, length);
+      end
+      begin
+        #(0.1 * $urandom_range(100));
+        status_fall_time = $realtime;
+        rst_n = 0;
+        #(length * period_ns);
+        rst_n = 1;
+        status_release_time = $realtime;
+        wait_ready();
+        status_ready_time = $realtime;
+        wait_ns(2 * SNAPSHOT_AGE);
+        polling = 0;
+      end
+    join
+    if (status_window_reads == 0)
+      fail($sformatf("core reset of %0d cycles: no STATUS read between one snapshot age after the reset and ready", length));
+  endtask
+
+  task automatic test_status_reset();
+    int lengths[4];
+    max_edges = 20000;
+    start();
+    wait_status(32'h3, "before the core resets");
+    for (int i = 0; i < 6; i++)
+      push_ack(fresh_key(), 24'($urandom), $urandom);
+    check_counters("before the core resets");
+    lengths = '{460, $urandom_range(221, 460), $urandom_range(221, 460), 221};
+    foreach (lengths[i])
+      status_reset_case(lengths[i]);
+    check_counters("after the core resets");
+  endtask
+
+  // RUN
+  // A run may name several tests, separated by commas. Each starts from both resets, and what the
+  // bench keeps about keys and retransmits is cleared in between.
+  task automatic run_test(string name);
+    test_start_edge = edge_count;
+    case (name)
       "workload": test_workload();
       "latency": test_latency();
       "order": test_order();
@@ -2847,8 +3160,50 @@
       "reset_both": test_reset_both();
       "reset_crossing": test_reset_crossing();
       "random": test_random();
-      default: fail($sformatf("no test named %s", test_name));
+      "first_psn_stall": test_first_psn_stall();
+      "first_psn_reset": test_first_psn_reset();
+      "status_reset": test_status_reset();
+      default: fail($sformatf("no test named %s", name));
     endcase
+  endtask
+
+  task automatic next_test();
+    send_auto_pct = 0;
+    ack_auto_pct = 0;
+    rtx_ready_pct = 100;
+    wait_quiet(6000);
+    key_pool.delete();
+    reserved.delete();
+    case_keys.delete();
+    rtx_seen_key.delete();
+    rtx_seen_psn.delete();
+    rtx_seen_edge.delete();
+    model.retry_limit = 7;
+  endtask
+
+  initial begin
+    string names[$];
+    int from = 0;
+    model = new();
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    trace = $test$plusargs("trace");
+    void'($urandom(seed));
+    foreach (shard_last[s]) begin
+      shard_last[s] = -1000;
+      shard_before_last[s] = -1000;
+    end
+    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(from, i - 1));
+        from = i + 1;
+      end
+    foreach (names[i]) begin
+      if (i != 0)
+        next_test();
+      run_test(names[i]);
+    end
     finish();
   end
 
