package udr_ref_model;

  localparam int SHARDS = 8;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int WINDOW = 32;
  localparam int RACE_EDGES = 48;

  localparam bit [1:0] SENT = 2'd0;
  localparam bit [1:0] STALLED = 2'd1;
  localparam bit [1:0] NO_ENTRY = 2'd2;
  localparam bit [1:0] SENT_NEW = 2'd3;

  typedef struct {
    bit valid;
    bit [23:0] key;
    bit [23:0] next;
    bit [23:0] oldest;
    bit [31:0] bitmap;
    bit [6:0] age;
    int retransmits;             // since the last progress
    bit [23:0] previous_oldest;
    bit previous_busy;
    longint changed_edge;
  } entry_t;

  typedef struct {
    bit is_send;
    bit [23:0] key;
    bit [15:0] tag;
    bit [23:0] psn;
    bit [31:0] sack;
    longint accept_edge;
  } request_t;

  typedef struct {
    bit [23:0] psn;
    bit [1:0] status;
    longint at_edge;
  } result_t;

  // HASH
  function automatic bit [7:0] set_of(bit [23:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16];
  endfunction

  function automatic int shard_of(bit [23:0] key);
    bit [7:0] mix;
    bit [15:0] product;
    mix = key[15:8] ^ {key[3:0], key[7:4]} ^ {key[20:16], key[23:21]};
    product = 16'(mix) * 16'(SHARDS);
    return int'(product >> 8);
  endfunction

  function automatic string status_name(bit [1:0] status);
    case (status)
      SENT: return "SENT";
      STALLED: return "STALLED";
      NO_ENTRY: return "NO_ENTRY";
      default: return "SENT_NEW";
    endcase
  endfunction

  class shim_model;

    entry_t entries[SHARDS][SETS][WAYS];
    request_t pending[SHARDS][$];
    result_t observed[bit [15:0]];
    bit [23:0] tag_key[bit [15:0]];
    bit [15:0] key_tags[bit [23:0]][$];
    bit retired_tag[bit [15:0]];   // in flight at a core reset, may still appear until it settles

    bit [11:0] insertions[SHARDS];   // low half of the next first psn of each shard
    bit [11:0] now;
    bit now_known;
    longint now_edge;
    int retry_limit = 7;

    longint ack_drops;
    longint retransmits;
    longint giveups;
    longint sends_checked;
    longint acks_applied;
    longint status_seen[4];
    int errors;
    int error_print_limit = 60;

    function new();
      clear_table();
    endfunction

    int kind_count[string];

    // Every error counts; each kind is printed only a few times so that one fault does not hide another.
    function void error(string text, string kind = "");
      errors++;
      if (kind != "") begin
        kind_count[kind] = kind_count.exists(kind) ? kind_count[kind] + 1 : 1;
        if (kind_count[kind] == 6)
          $display("ERROR model: further errors of kind '%s' are counted but not printed", kind);
        if (kind_count[kind] > 5)
          return;
      end
      if (errors <= error_print_limit)
        $display("ERROR model: %s", text);
    endfunction

    function void clear_table();
      foreach (entries[s, t, w]) begin
        entries[s][t][w].valid = 0;
        entries[s][t][w].key = 0;
        entries[s][t][w].next = 0;
        entries[s][t][w].oldest = 0;
        entries[s][t][w].bitmap = 0;
        entries[s][t][w].age = 0;
        entries[s][t][w].retransmits = 0;
        entries[s][t][w].previous_oldest = 0;
        entries[s][t][w].previous_busy = 0;
        entries[s][t][w].changed_edge = -1000;
      end
    endfunction

    // CORE RESET
    // Requests in flight are forgotten. Their results may still leave before the output stage clears.
    function void core_reset();
      foreach (pending[s])
        pending[s].delete();
      foreach (tag_key[tag])
        retired_tag[tag] = 1;
      tag_key.delete();
      key_tags.delete();
      observed.delete();
      clear_table();
      ack_drops = 0;
      retransmits = 0;
      giveups = 0;
      now = 0;
      now_known = 0;
      foreach (insertions[shard])
        insertions[shard] = 0;
    endfunction

    function void settle_reset();
      retired_tag.delete();
    endfunction

    function int outstanding();
      return tag_key.num();
    endfunction

    function bit is_outstanding(bit [15:0] tag);
      return tag_key.exists(tag);
    endfunction

    function int pending_count();
      int count = 0;
      foreach (pending[s])
        count += pending[s].size();
      return count;
    endfunction

    // LOOKUP
    function int find_way(bit [23:0] key);
      int shard = shard_of(key);
      bit [7:0] set = set_of(key);
      for (int w = 0; w < WAYS; w++)
        if (entries[shard][set][w].valid && entries[shard][set][w].key == key)
          return w;
      return -1;
    endfunction

    function bit lookup(bit [23:0] key, output entry_t entry);
      int w = find_way(key);
      if (w < 0)
        return 0;
      entry = entries[shard_of(key)][set_of(key)][w];
      return 1;
    endfunction

    function bit [23:0] window_of(entry_t entry);
      return entry.next - entry.oldest;
    endfunction

    function int valid_ways(int shard, bit [7:0] set);
      int count = 0;
      for (int w = 0; w < WAYS; w++)
        count += entries[shard][set][w].valid;
      return count;
    endfunction

    // ACCEPTED REQUESTS
    function void accept_send(bit [23:0] key, bit [15:0] tag, longint at_edge);
      request_t request;
      if (tag_key.exists(tag))
        error($sformatf("tag %h accepted again at edge %0d while still outstanding", tag, at_edge));
      request.is_send = 1;
      request.key = key;
      request.tag = tag;
      request.psn = 0;
      request.sack = 0;
      request.accept_edge = at_edge;
      tag_key[tag] = key;
      key_tags[key].push_back(tag);
      pending[shard_of(key)].push_back(request);
    endfunction

    function void accept_ack(bit [23:0] key, bit [23:0] psn, bit [31:0] sack, longint at_edge);
      request_t request;
      int shard = shard_of(key);
      request.is_send = 0;
      request.key = key;
      request.tag = 0;
      request.psn = psn;
      request.sack = sack;
      request.accept_edge = at_edge;
      pending[shard].push_back(request);
      process(shard);
    endfunction

    // RESULTS
    // Results of one shard may arrive out of order between keys, so each is held until the
    // shard's requests before it have been applied.
    function bit observe_result(bit [15:0] tag, bit [23:0] psn, bit [1:0] status, longint at_edge);
      result_t result;
      bit [23:0] key;
      if (!tag_key.exists(tag)) begin
        if (retired_tag.exists(tag)) begin
          retired_tag.delete(tag);
          return 1;
        end
        error($sformatf("result for tag %h at edge %0d was never accepted or has already returned", tag, at_edge));
        return 0;
      end
      key = tag_key[tag];
      if (key_tags[key].size() == 0 || key_tags[key][0] != tag)
        error($sformatf("result for tag %h of key %h at edge %0d overtook tag %h of the same key",
                        tag, key, at_edge, key_tags[key][0]));
      else
        void'(key_tags[key].pop_front());
      if (key_tags[key].size() == 0)
        key_tags.delete(key);
      result.psn = psn;
      result.status = status;
      result.at_edge = at_edge;
      observed[tag] = result;
      process(shard_of(key));
      return 1;
    endfunction

    function void process(int shard);
      while (pending[shard].size() > 0) begin
        request_t request = pending[shard][0];
        if (request.is_send) begin
          if (!observed.exists(request.tag))
            return;
          apply_send(request, observed[request.tag]);
          observed.delete(request.tag);
          tag_key.delete(request.tag);
        end
        else
          apply_ack(request);
        void'(pending[shard].pop_front());
      end
    endfunction

    // SEND
    function void apply_send(request_t request, result_t result);
      int shard = shard_of(request.key);
      bit [7:0] set = set_of(request.key);
      int way = find_way(request.key);
      bit [1:0] expect_status;
      bit [23:0] expect_psn;
      bit [6:0] age_now;

      sends_checked++;
      status_seen[result.status]++;
      if (result.status == SENT_NEW)
        learn_now(result.psn[23:12], request.key, result.at_edge);
      age_now = now[11:5];

      if (way >= 0) begin
        entry_t entry = entries[shard][set][way];
        if (window_of(entry) < WINDOW) begin
          expect_status = SENT;
          expect_psn = entry.next;
          entry.next = entry.next + 1;
          entry.age = age_now;
          entries[shard][set][way] = entry;
        end
        else begin
          expect_status = STALLED;
          expect_psn = 0;
        end
        check_result(request, result, expect_status, expect_psn);
        return;
      end

      way = victim(shard, set, age_now);
      if (way < 0) begin
        check_result(request, result, NO_ENTRY, 0);
        return;
      end
      if (result.status != SENT_NEW || result.psn[11:0] != insertions[shard])
        error($sformatf("tag %h key %h (shard %0d set %0d way %0d): expected SENT_NEW with a psn of {now, %h}, got %s psn %h at edge %0d",
                        request.tag, request.key, shard, set, way, insertions[shard], status_name(result.status), result.psn, result.at_edge),
              "first psn");
      // Follow the design's entry after a wrong first psn, so that one fault is reported once.
      if (result.status != SENT_NEW)
        return;
      insertions[shard] = insertions[shard] + 1;
      entries[shard][set][way].valid = 1;
      entries[shard][set][way].key = request.key;
      entries[shard][set][way].oldest = result.psn;
      entries[shard][set][way].next = result.psn + 1;
      entries[shard][set][way].bitmap = 0;
      entries[shard][set][way].age = age_now;
      entries[shard][set][way].retransmits = 0;
      entries[shard][set][way].previous_busy = 0;
      entries[shard][set][way].changed_edge = -1000;
    endfunction

    function int victim(int shard, bit [7:0] set, bit [6:0] age_now);
      int best = -1;
      bit [6:0] best_age = 0;
      for (int w = 0; w < WAYS; w++)
        if (!entries[shard][set][w].valid)
          return w;
      for (int w = 0; w < WAYS; w++) begin
        entry_t entry = entries[shard][set][w];
        bit [6:0] idle_age = age_now - entry.age;
        if (window_of(entry) == 0 && (best < 0 || idle_age > best_age)) begin
          best = w;
          best_age = idle_age;
        end
      end
      return best;
    endfunction

    function void check_result(request_t request, result_t result, bit [1:0] expect_status, bit [23:0] expect_psn);
      if (result.status != expect_status || result.psn != expect_psn)
        error($sformatf("tag %h key %h (shard %0d set %0d) accepted at edge %0d: expected %s psn %h, got %s psn %h at edge %0d",
                        request.tag, request.key, shard_of(request.key), set_of(request.key), request.accept_edge,
                        status_name(expect_status), expect_psn, status_name(result.status), result.psn, result.at_edge));
    endfunction

    // The timestamp is only seen in the psn of a new entry. Between two sightings less than a
    // wrap apart (4096 ticks of at least 4 cycles) it never runs backwards.
    function void learn_now(bit [11:0] seen, bit [23:0] key, longint at_edge);
      bit [11:0] step = seen - now;
      if (now_known && step >= 12'd2048 && at_edge - now_edge < 4 * 2048)
        error($sformatf("key %h at edge %0d: timestamp %h in its first psn is behind %h seen at edge %0d",
                        key, at_edge, seen, now, now_edge));
      now = seen;
      now_edge = at_edge;
      now_known = 1;
    endfunction

    // ACKNOWLEDGMENT
    function void apply_ack(request_t request);
      int shard = shard_of(request.key);
      bit [7:0] set = set_of(request.key);
      int way = find_way(request.key);
      entry_t entry;
      bit [23:0] window;
      bit [23:0] offset;
      bit [63:0] merged;
      bit [63:0] mask;
      int ones;

      acks_applied++;
      if (way < 0) begin
        ack_drops++;
        return;
      end
      entry = entries[shard][set][way];
      window = window_of(entry);
      offset = request.psn - entry.oldest;
      if (offset > window) begin
        ack_drops++;
        return;
      end

      mask = (64'd1 << (window - offset)) - 1;
      merged = (64'(entry.bitmap) >> offset) | (64'(request.sack) & mask);
      ones = 0;
      while (ones < 64 && merged[ones])
        ones++;
      if (ones > window - offset)
        error($sformatf("model: trailing ones %0d beyond the window for key %h", ones, request.key));
      entry.bitmap = 32'(merged >> ones);
      if (request.psn + 24'(ones) != entry.oldest) begin
        entry.previous_oldest = entry.oldest;
        entry.previous_busy = 1;
        entry.changed_edge = request.accept_edge;
        entry.oldest = request.psn + 24'(ones);
        entry.retransmits = 0;
      end
      entry.age = now[11:5];
      if (window_of(entry) > WINDOW)
        error($sformatf("model: window of key %h exceeds %0d", request.key, WINDOW));
      entries[shard][set][way] = entry;
    endfunction

    // SWEEP
    // Sweeps are not predicted. A retransmit must name a live entry with packets outstanding and
    // carry its oldest unacknowledged psn, and no entry retransmits past the retry limit.
    function void observe_retransmit(bit [23:0] key, bit [23:0] psn, longint at_edge);
      int shard = shard_of(key);
      bit [7:0] set = set_of(key);
      int way = find_way(key);
      retransmits++;
      if (way < 0) begin
        error($sformatf("retransmit of key %h psn %h at edge %0d: no such entry", key, psn, at_edge));
        return;
      end
      // A sweep may have read the entry just before an acknowledgment moved it on.
      if (entries[shard][set][way].previous_busy && entries[shard][set][way].previous_oldest == psn &&
          at_edge - entries[shard][set][way].changed_edge <= RACE_EDGES)
        return;
      if (window_of(entries[shard][set][way]) == 0)
        error($sformatf("retransmit of key %h psn %h at edge %0d: nothing is outstanding", key, psn, at_edge));
      else if (entries[shard][set][way].oldest != psn)
        error($sformatf("retransmit of key %h at edge %0d: psn %h, oldest unacknowledged is %h",
                        key, at_edge, psn, entries[shard][set][way].oldest));
      entries[shard][set][way].retransmits++;
      if (entries[shard][set][way].retransmits > retry_limit)
        error($sformatf("retransmit of key %h at edge %0d: %0d retransmits without progress, retry limit %0d",
                        key, at_edge, entries[shard][set][way].retransmits, retry_limit));
    endfunction

    // Called once every entry at its retry limit has been visited again.
    function int settle_giveups();
      int count = 0;
      foreach (entries[s, t, w])
        if (entries[s][t][w].valid && window_of(entries[s][t][w]) != 0 &&
            entries[s][t][w].retransmits >= retry_limit) begin
          entries[s][t][w].valid = 0;
          count++;
        end
      giveups += count;
      return count;
    endfunction

    function void invalidate(bit [23:0] key);
      int way = find_way(key);
      if (way >= 0)
        entries[shard_of(key)][set_of(key)][way].valid = 0;
    endfunction

  endclass

endpackage
