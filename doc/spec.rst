Kolinsky-UDR reliability shim: specification
============================================

The shim keeps the reliability state of every destination of one 400G port of the NIC. It numbers each send with a packet sequence number (PSN), applies cumulative and selective acknowledgments, and requests a retransmit when a deadline passes. The state lives in ``NUM_SHARDS`` identical shards (8 planned, 6 accepted, 6 to 8 legal). Each shard is a 4-way set-associative table of 256 sets held in four ``fakeram_256x128`` SRAMs, one per way, so eight shards hold 8,192 destinations. The top (``udr_shim``) hashes each request to a shard and a set, dispatches it, runs the sweeper, and merges the shards' results onto the send-result and retransmit ports. An APB slave on its own clock holds the configuration.

The block runs at 850 MHz (``clk``, 1.176 ns) at SS, 0.63 V, 100 C in ASAP7. It sustains one send and one acknowledgment per cycle on uniformly hashed keys with the sweeper running, and returns a send result at most 9 cycles after the request without contention. The ports, registers and every collision case are specified in the interface specification. Throughout, "edge n" counts clock edges from the edge that accepts a request (valid and ready both high).

All sizes below are first estimates from the architecture and the kit views. They will be corrected from the first synthesis and the first placement, and figures that rest on the ``fakeram_256x128`` abstract or its typical-only timing model are estimates too (section SRAM derates).

Entry and operations
--------------------

Each SRAM word holds one way of one set.

============================================ ========= ======
field                                        bits      width
============================================ ========= ======
valid                                        [0]       1
key                                          [24:1]    24
next PSN                                     [48:25]   24
oldest unacknowledged PSN                    [72:49]   24
SACK bitmap, bit i is PSN oldest + i         [104:73]  32
retransmit deadline, in ticks                [116:105] 12
retry count                                  [120:117] 4
age, ``now[11:5]`` at the last activity      [127:121] 7
============================================ ========= ======

The fields sum to 1 + 3 x 24 + 32 + 12 + 4 + 7 = 128 bits, which is the SRAM width exactly. PSN arithmetic is modulo 2^24. The window of an entry is ``(next - oldest) mod 2^24`` and always lies between 0 and 32. A way is idle when its window is 0. The idle age of a way is ``(now[11:5] - age) mod 128``. ``now`` is the 12-bit timestamp of section Timestamp and sweeper.

Send
~~~~

* Hit (valid and all 24 key bits equal), window below 32: the result is SENT with PSN ``next``, and ``next`` is incremented. When the window was 0, the deadline is armed at ``now + timeout`` (mod 4096). The age is set to ``now[11:5]``.
* Hit, window 32: the result is STALLED with PSN 0 and the entry is unchanged.
* Miss: the entry is written into the lowest-numbered invalid way, or else into the idle way with the largest idle age (ties to the lowest way). The new entry has ``oldest = P0``, ``next = P0 + 1``, an empty bitmap, deadline ``now + timeout``, retry count 0 and age ``now[11:5]``, where ``P0 = ({now, 12'h000} + insert_count) mod 2^24`` and ``insert_count`` is a 24-bit count, wrapping, of the insertions of the shard since power-up (0 for the first). ``P0[11:0]`` is therefore ``insert_count[11:0]`` and ``P0[23:12]`` is the 12-bit sum ``now + insert_count[23:12]``. The result is SENT_NEW with PSN P0. SENT_NEW tells the transport engine that the peer must restart its expected PSN at P0.
* Miss with no invalid and no idle way: the result is NO_ENTRY with PSN 0 and nothing changes.

The first PSN is taken from the timestamp and the shard's insertion count, so that a destination that was evicted and inserted again starts at a first PSN other than its earlier one. The protocol models showed that the timestamp alone repeats for two lives of one key that start within one tick, which an eviction under set pressure can cause, and the peer then takes the new first packet for a duplicate.

Each shard hands out first PSNs from one 24-bit sequence that advances by 1 at each insertion and by 4,096 at each tick. No reset moves it back, because no reset clears the timestamp or the insertion count (section Timestamp and sweeper), and an insertion whose result a reset loses is counted like any other. For two lives of one key, ``P0_2 - P0_1 = 4,096 x T + I`` (mod 2^24) exactly, where T counts the ticks by which ``now`` advanced between their starts and I the insertions of their shard between them. The two first PSNs therefore differ unless ``4,096 x T + I >= 16,777,216``. Lives that start fewer than 2,048 ticks apart with fewer than 8,388,608 insertions of the shard between them always differ. The bound holds for any time that ``rtx_ready`` stays low, across core resets, APB resets and resets of both domains together, and whatever the number of results since any reset. It does not span a power cycle, after which every sequence starts at 0 again.

A stale packet of an earlier life that is still in the network when the key is inserted again is not prevented: the shim keeps no quiet time before re-insertion, so the network's packet lifetime must be shorter than the time an entry takes to go idle and age out or be evicted.

Acknowledgment
~~~~~~~~~~~~~~

``ack_psn`` is the next PSN that the receiver expects, and ``ack_sack[i]`` set means PSN ``ack_psn + i`` has been received.

* Miss: nothing changes and the drop is counted (ACK_DROPS).
* Hit with ``d = (ack_psn - oldest) mod 2^24`` above the window: nothing changes and the drop is counted. The accepted range is therefore ``oldest <= ack_psn <= next`` in modulo order.
* Hit inside the window:

  * ``b1 = (bitmap >> d) | (ack_sack & mask(window - d))``, where ``mask(n)`` has its low n bits set (n from 0 to 32) and a shift by 32 gives 0.
  * ``t`` is the number of trailing ones of ``b1``, at most ``window - d``.
  * ``oldest' = ack_psn + t`` and ``bitmap' = b1 >> t``.
  * When ``oldest'`` differs from ``oldest``, the deadline is re-armed at ``now + timeout`` and the retry count is cleared.
  * The age is set to ``now[11:5]`` in every case, so an accepted acknowledgment without progress only refreshes the age and the bitmap.

The mask drops SACK bits at or beyond ``next``, so ``oldest`` never passes ``next`` and the window never exceeds 32. Bitmap bits at or beyond the window stay 0, because a send only extends the window by a 0 bit. An acknowledgment with ``ack_psn = next`` empties the window and ignores every SACK bit.

Sweep
~~~~~

One sweep visits one set in every shard. For every way ``w`` of the set:

* Valid, window above 0 and deadline passed (``(now - deadline) mod 4096 < 2048``): when the retry count has reached RETRY_LIMIT (``retry >= RETRY_LIMIT``), the way is invalidated and the give-up is counted (GIVEUPS). Otherwise a retransmit of ``(key, oldest)`` is queued, the retry count is incremented and the deadline is re-armed at ``now + timeout``.
* Valid, window 0 and idle age above AGE_LIMIT: the way is invalidated without a count.

The retransmits of one sweep leave the shard in way order 0 to 3. With RETRY_LIMIT at 0 an entry is dropped at its first expiry and never retransmitted. At the default of 7 an entry is retransmitted 7 times and dropped at its eighth expiry. We compare with ``>=`` rather than equality, because RETRY_LIMIT can be lowered while entries hold higher counts, and with equality those entries would retransmit until their 4-bit count wrapped.

Status codes
~~~~~~~~~~~~

Every send returns one result with one of four status codes (SENT, STALLED, NO_ENTRY, SENT_NEW). Their encoding is given in the interface specification, section Send result.

Hash
----

The top computes the set and the shard from the key between edges 0 and 1::

    set[7:0] = key[7:0] ^ key[15:8] ^ key[23:16]
    mix[7:0] = key[15:8] ^ {key[3:0], key[7:4]} ^ {key[20:16], key[23:21]}
    shard    = (mix * NUM_SHARDS) >> 8

The entry keeps the full key, so the hash only spreads load and never aliases two keys. ``mix`` is uniform over its 256 values. The map from key to (set, mix) has rank 15 over GF(2), not 16, because both rotated terms have even weight. The one lost degree of freedom is ``parity(mix) = parity(set)``, so for a given set only 128 values of ``mix`` occur.

=========== ========================== ================================ ===================================
shards      shard                      share of ``mix`` values          set balance inside one shard
=========== ========================== ================================ ===================================
8           ``mix[7:5]``               32 each, exact                   exact (set and shard independent)
7           ``(mix * 7) >> 8``         36 or 37 (max/min 1.028)         one parity up to 5.6% above the other
6           ``(mix * 6) >> 8``         42 or 43 (max/min 1.024)         one parity up to 4.8% above the other
=========== ========================== ================================ ===================================

At six and seven shards a shard takes up to 2.8% more than the mean load, and within a shard the even-parity and odd-parity sets see slightly different key counts. Both effects are inside the queueing margins below, and the queueing model uses this hash.

Order
-----

Requests bound for one shard are applied in the order in which the block accepted them, sends and acknowledgments together. When a send and an acknowledgment are accepted in the same cycle, the acknowledgment counts as the older. The top never lets a younger request overtake an older one bound for the same shard, and each shard keeps the arrival order of its two queues in an order FIFO of queue identifiers.

A send can be accepted before an acknowledgment and still reach the hash register in the same cycle, for example when the send waited for a credit. The shard then receives both with ``snd_in_first`` set, which means the send is applied first. With ``snd_in_first`` clear the acknowledgment is applied first. Sweeps are internal and their order against requests is free. Results for different shards may leave in any order, and results for one shard leave in issue order, which is acceptance order.

Top pipeline and latency
------------------------

========= ============================================================== ===============
edge      register                                                       place
========= ============================================================== ===============
0         input register, entry 0 of the skid buffer                     centre column
1         hash register with one-hot shard valid (dispatch)              centre column
2         shard input register, at the shard's pins                      shard
3         issue register, drives SRAM address, ``ce_in``, ``we_in``      shard
4         SRAM read                                                      shard
5         compare register (way hit, victim, acknowledgment offsets)     shard
6         update register, drives ``snd_out_*`` and the write data       shard
7         merge input register, SRAM write-back in the shard             centre column
8         output register drives ``snd_rsp_*``                           centre column
9         transport engine samples the result                            north neighbour
========= ============================================================== ===============

The bound of 9 cycles is met with no cycle to spare. Edges 1 to 2 and 6 to 7 are wire cycles of up to 340 um (section Floorplan) with little logic beyond repeaters. Dispatch and merge cannot be pipelined further without breaking the bound, and the shard stages cannot be split without breaking the forwarding. The bound holds on either cycle parity because the skid buffer, the shard queue and the merge buffer are bypassed when empty, and an idle shard issues in the cycle in which the operation arrives. The queueing model checks the lone send at three start edges of both parities and finds edge 9 each time.

An acknowledgment takes the same path to the update register and ends in the shard. A retransmit leaves the shard's staging queue one edge after the sweep's update, enters the top's retransmit buffer one edge later and reaches ``rtx_*`` at the earliest three edges after the update.

Shard pipeline
--------------

A shard completes at most one operation every two cycles. An operation that reads the SRAM at edge r writes it back at edge r + 3. The next read may be at r + 2 or at r + 4 and later, never at r + 1 or r + 3. With this rule the single port never sees a read and a write in one cycle, and an idle shard needs no fixed read phase. Back-to-back operations at r, r + 2, r + 4 write at r + 3, r + 5, r + 7, so the sustained rate is one operation per two cycles. After reads at r and r + 2 the next read is at r + 4 or r + 6, since r + 5 collides with the second write.

A read at r + 2 of the set that the previous operation writes at r + 3 would return stale data. The update register therefore holds all four ways of its set, and when the compare stage's set matches it, the forwarded ways replace the SRAM output. Any later read sees the written data, so one bypass entry is enough. The SRAM model gives X when ``ce_in`` is low, so the compare stage only uses ``rd_out`` in the cycle after a read.

The compare stage is the tight path. It holds the SRAM clock-to-output, the bypass mux, four 24-bit key compares, and hit and victim selection. To leave the update stage only a select, a merge and an advance, the compare stage also computes for every way the offset ``d``, the window check and the shifted bitmap ``bitmap >> d``. Compare and update are one cycle each and neither may be split.

The arbiter issues from the order FIFO. A pending sweep is taken when no request waits, or when it has waited 4 cycles, and only when the shard's retransmit staging queue (4 entries, drained one per cycle without back-pressure) is empty.

SRAM derates
~~~~~~~~~~~~

The ``fakeram_256x128`` view exists at TT only (0.7 V, 25 C). It gives 218 ps from ``clk`` to ``rd_out`` at any slew and load, and 50 ps of setup and of hold at every input. We derate it by the kit's own scaling from TT to SS and FF of comparable arcs, read where the SRAM works in the routed shard: clock slews of 22 ps (FF) to 44 ps (SS), 0.4 to 14.4 fF on ``rd_out``, and data slews from 14 ps to past the tables' last index of 320 ps. The comparable arcs are the clock to output of DFFHQNx1 to x3, SDFHx1 to x3 and ICGx1, the delays of BUFx2, x4 and x8 and INVx1, x2 and x4, and the setup and hold values of the same flops and clock gate, all in the R, L and SL flavours. Check values under 25 ps (half the SRAM's) are left out, because a few picoseconds give no meaningful ratio. At these points the delays scale by 1.24 to 1.56 to SS and by 0.68 to 0.83 to FF, setup values by 0.88 to 1.68 to SS, and hold values by 1.36 to 1.55 to SS and by 0.87 to 1.01 to FF.

The timer scales the SRAM's clock to output by the ``-cell_delay`` derates, its setup value by the late ``-cell_check`` derate and its hold value by the early one. A larger check value is the pessimistic one at either corner, so both check derates lie above 1. Each derate is the widest ratio, unrounded, with the 5% of on-chip variation multiplied in, since the SRAM's own derate replaces the global one, and is rounded away from 1 to two places. The same values apply at every corner, because the layout flow times the slow and fast corners in one session, and they keep sign-off's floor for a typical-only view (late 1.10, early 0.90). ``scripts/sram_derate.py`` prints the ratios and the derates and fails on an SDC whose SRAM derates are less pessimistic.

================  ===========================  =====  ==========  ==========  ==========  ==========  ==============================
cell              arc, at                      TT     SS          FF          SS/TT       FF/TT       derate set
================  ===========================  =====  ==========  ==========  ==========  ==========  ==============================
SDFHx1 (R)        CLK to QN rise,              72.4   104.7       52.0        1.44        0.72
                  44 ps, 2.9 fF
BUFx4 (R)         A to Y rise,                 36.6   47.9        28.5        1.31        0.78
                  44 ps, 2.9 fF
ICGx1 (R)         CLK to GCLK rise,            71.6   112.0       48.9        1.56        0.68        late delay 1.56 x 1.05 = 1.65,
                  22 ps, 14.4 fF                                                                      early delay 0.68 x 0.95 = 0.64
SDFHx1 (R)        SE setup rise,               32.5   54.6        18.5        1.68        0.57        late check 1.68 x 1.05 = 1.77
                  data 320 ps, clock 44 ps
DFFHQNx3 (SL)     D hold fall,                 37.4   58.0        37.9        1.55        1.01        early check 1.55 x 1.05 = 1.63
                  data 320 ps, clock 22 ps
fakeram_256x128   ``clk`` to ``rd_out``,       218    360, 140    360, 140    1.65, 0.64  1.65, 0.64  estimate
                  late and early
fakeram_256x128   setup, hold                  50     88.5, 81.5  88.5, 81.5  1.77, 1.63  1.77, 1.63  estimate
================  ===========================  =====  ==========  ==========  ==========  ==========  ==============================

Times are in ps. The SRAM's rows give its timing as derated, which is the same at SS and FF. Every figure that rests on the SRAM view is an estimate, because no SS or FF view of the macro exists, it need not scale like standard cells, and its output slew keeps the typical values.

Flow control and depths
-----------------------

Each side of the centre column has its own send bus and acknowledgment bus, each broadcast with one valid per shard, so one send and one acknowledgment can be dispatched per cycle to any pair of shards. The sweeper has a third, narrow bus to all shards. The top keeps four credit counters per shard:

============== ============================= ================================== ==============================
credit         taken at                      returned when                      loop without queueing
============== ============================= ================================== ==============================
send queue     dispatch of a send            ``snd_pop`` reaches the top        4 cycles
ack queue      dispatch of an acknowledgment ``ack_pop`` reaches the top        4 cycles
result         dispatch of a send            the merge sends the result         8 cycles, 10 with waits
retransmit     sweep issue, 4 at a time      a retransmit leaves on ``rtx_*``,  7 to 12 cycles
                                             or ``swp_done`` for unused ones
============== ============================= ================================== ==============================

A send is dispatched only with a send-queue credit and a result credit for its shard, and only when no older request for that shard waits. Every send produces exactly one result, including STALLED and NO_ENTRY, and the result buffer in the merge has one entry per result credit, so a result is never lost although ``snd_rsp_valid`` has no ready. A sweep is issued to all shards at once, and only when every shard holds 4 retransmit credits, because one sweep can expire all four ways of a set.

Each input port has a two-entry skid buffer whose ready is a flop that is high only while the second entry is free. A blocked head costs one accept cycle, so the accepted rate is roughly one minus the fraction of cycles in which a head is blocked. The merge takes one send result and one retransmit per cycle, oldest first by arrival at the merge, ties to the lower shard.

Queueing model
~~~~~~~~~~~~~~

We sized the queues with a cycle model of these loops, the queueing model script in model/. It models the two skid buffers with their flopped readys, the dispatch rules with the order check, the four credit types with the loop delays above, each shard with its order FIFO, the read-phase rule and the sweep arbitration, and the merge with its single send-result and retransmit outputs. It drives one send and one acknowledgment every cycle on uniformly random 24-bit keys through the hash above, with ``rtx_ready`` always high. Table contents are not modelled. Instead each way of a swept set expires with a fixed chance, and 1.0 is the worst case for the retransmit credits. Each row is 39,000 measured cycles after 1,000 cycles of warm-up with a fixed seed. The table below was made by that script.

========= ========= ========= ========= ========= ========= ========= ============ ========= ========= ========= =========
shards    queue     result    sweep     expiry    send %    ack %     latency      queue pk  merge pk  rtx/100   stopped %
========= ========= ========= ========= ========= ========= ========= ============ ========= ========= ========= =========
8         2         2         64        1.0       65.37     83.15     9/11.1/24    4         4         50.0      0.0
8         3         8         64        1.0       97.99     98.69     9/12.0/25    6         6         50.0      0.0
8         4         8         64        1.0       99.81     99.88     9/13.1/26    6         7         50.0      0.0
8         6         8         64        0.0       99.99     99.99     9/14.3/27    8         8         0.0       0.0
8         6         8         64        1.0       99.99     99.99     9/14.3/27    8         8         50.0      0.0
8         6         8         16        1.0       99.97     99.99     9/14.5/28    8         8         78.0      61.0
8         8         12        64        1.0       100.00    100.00    9/14.4/26    8         7         50.0      0.0
7         6         8         64        1.0       99.99     99.98     9/14.9/29    10        8         43.7      0.0
7         12        12        64        1.0       100.00    100.00    9/16.9/32    9         10        43.7      0.0
6         4         8         64        1.0       97.98     98.60     9/13.3/28    7         7         37.5      0.0
6         6         8         64        1.0       99.82     99.93     9/15.7/31    10        9         37.5      0.0
6         8         12        64        1.0       99.99     99.98     9/17.5/36    10        11        37.5      0.0
6         12        12        64        0.0       100.00    100.00    9/18.8/38    12        11        0.0       0.0
6         12        12        64        1.0       100.00    100.00    9/18.8/38    12        11        37.5      0.0
6         12        12        16        1.0       100.00    100.00    9/18.2/36    13        11        72.4      51.7
========= ========= ========= ========= ========= ========= ========= ============ ========= ========= ========= =========

The columns are the shard count, the entries of each request queue, the result credits per shard, the sweep interval in cycles, the expiry chance, the accepted percentages, the send latency in edges from accept to sample (min/mean/max), the peak occupancy of one shard's order FIFO, the peak of the merge's send-result backlog over all shards, retransmits per 100 cycles and the share of cycles in which a due sweep waited for credits.

We read the table as follows:

* Two-entry queues with two result credits accept 65% of sends, which is the failure the loops cause when they are taken as two cycles. Three entries give 98.0% and four give 99.8% at eight shards.
* At eight shards 6 queue entries and 8 result credits accept 99.99% of sends and acknowledgments. The result credits never run out at 8, so the loop of 8 to 10 cycles is covered.
* At six shards each shard carries a third of an operation per cycle against its half, and the same 6 and 8 give 99.82%. 12 and 12 give 100.00% with a peak FIFO of 12.
* With every way expiring at the default interval of 64 cycles, the retransmit port carries 0.5 per cycle at eight shards and sweeps never wait. At the fastest interval of 16 the sweeps demand 2 retransmits per cycle against 1, the credits throttle them and time stands still for 61% of cycles, while sends and acknowledgments keep 99.97% or better.
* The mean send latency at full load is 14 to 19 edges and the worst seen is 38.

We keep the depths of the architecture, which clear the 99% bar with margin:

=========== ============== ============== ============== ================== ===================
shards      send queue     ack queue      order FIFO     result credits     retransmit credits
=========== ============== ============== ============== ================== ===================
8           6              6              12             8                  4
6 and 7     12             12             24             12                 4
=========== ============== ============== ============== ================== ===================

The result buffer in the merge has one entry per result credit and the retransmit buffer one per retransmit credit, for every shard.

Timestamp and sweeper
---------------------

``now`` is a 12-bit counter that advances once every ``TICK_eff = max(TICK, 4)`` cycles. A new TICK applies to the running tick, so one below the cycles already counted ends the tick at once. The default TICK of 850 makes a tick 1 us, the default TIMEOUT of 100 ticks 100 us, and an age unit of 32 ticks 32 us, so the default AGE_LIMIT of 16 ages out a way after 512 us to 544 us idle. The longest timeout is 2,047 ticks, which is 2.05 ms at the default tick and 157 ms at the largest TICK.

The sweeper issues one sweep every ``SWEEP_INTERVAL_eff = min(max(SWEEP_INTERVAL, 16), 8 * TICK_eff - 1)`` cycles, counted only while time runs, and visits set ``sweep_ptr`` in every shard before incrementing the pointer. The default interval of 64 cycles gives a round of 256 x 64 = 16,384 cycles (19.3 us, 19 ticks), so a retransmit leaves at most 19 ticks after its deadline. A sweep takes one issue slot of 2 cycles every 64 cycles in every shard, 3.1% of its capacity. CTRL.sweep_enable at 0 stops sweeps while time keeps running. The pointer holds meanwhile, and the first sweep after sweep_enable returns to 1 is issued one interval after the core takes it. A new interval applies to the running count, so one below the cycles already counted makes the next sweep due at once.

A deadline counts as passed for the 2,048 values of ``now`` from the deadline on, and then looks like a future one again because ``now`` wraps at 4,096. A sweep that visits a set less often than every 2,048 ticks can therefore step over the passed window on every round and never retransmit. We prevent this in two ways:

* The interval is capped at ``8 * TICK_eff - 1`` cycles, so one round of 256 sweeps takes at most ``2048 * TICK_eff - 256`` running cycles. The 256 cycles of margin cover the variable delay between the top's issue and the shard's compare stage (a wait of up to 4 cycles and the read-phase rule), so two visits of a set always see values of ``now`` at most 2,048 apart. Any window of 2,048 passed values then contains a visit.
* ``now`` and the tick counter hold still while a due sweep waits for retransmit credits, for example while ``rtx_ready`` is low. A stalled retransmit port stretches time instead of starving the sweep.

A cap of exactly ``8 * TICK_eff`` would give a round of exactly 2,048 ticks at the top, and the delay inside the shard could then make a gap of 2,049 ticks, which misses a deadline for one wrap.

Because ``now[11:5]`` wraps after 128 age units and AGE_LIMIT is at most 63, a sweep round of at most 64 units always sees an idle way while its idle age lies between AGE_LIMIT + 1 and 127.

No reset clears ``now`` or a shard's insertion count. A core reset, an APB reset or both together leave both as they are. ``now`` holds while the core is in reset and counts on from the release, through the table clear, at the TICK that the core holds (the reset value until the first configuration transfer). The insertion count holds as well, since no insertion happens in reset. Every shard's first-PSN sequence (section Send) therefore resumes where it stopped. The tables are empty after a core reset and deadlines and ages are relative to ``now``, so the held timestamp changes nothing else. ``sweep_ptr`` restarts at 0, and the first sweep is issued one interval after every shard has finished its table clear.

After power-up both registers start at 0 all the same. No reset input tells power-up apart from a later reset, so each of them has a check copy beside it, with no reset, that holds its complement (``time_check`` in ``udr_sweeper``, 12 bits, and ``insert_check`` in each ``udr_shard_update``, 24 bits). The copy is written with its register while the two agree. At a ``clk`` edge at which the level's reset is asserted (the core reset in the top, the shard's reset in a shard), a register and copy that disagree are set to 0 and to all ones. The first reset after power-up finds them apart and clears, and every later reset finds them together and keeps the value. A random power-up state agrees by chance with a probability of 2^-12 for the timestamp and 2^-24 for a count, and that register then starts from an arbitrary value, which is harmless because nothing was handed out before power-up. RTL simulated in four states starts both from 0 too, since an unknown copy makes the condition unknown and the simulator takes the clear branch. A netlist simulated in four states does not: there the condition is a select in the logic ahead of the register's flops, between 0 and the register's next value, which is unknown as well, and an unknown select between them gives an unknown value. The timestamp, the insertion counts and their check copies then stay unknown through every reset until they are given values (integration notes, section Clocks and resets).

A check copy recognizes power-up and nothing else. An upset that changes a register or its copy while power is on makes the next reset of that level clear the register, and the bound of section Send does not span that reset. A scan test leaves both as its patterns left them, so the first reset after the test clears unless the patterns left a register and its copy in agreement.

Clocks, resets and crossings
----------------------------

* ``clk`` at 850 MHz drives every shard and the top's datapath. There is one tree per level, and the top's tree is built from the centre column.
* ``pclk`` at 100 MHz is asynchronous to ``clk`` and drives only the APB slave and its half of the crossings, in the west column.
* In scan shift both clocks run at 100 MHz with ``scan_en`` high.

Each reset port enters a two-flop synchronizer in its own domain, with synchronous assertion and release (``udr_reset_sync``). The synchronizer output clears the ready flop of the domain at the next edge, and the rest of the domain is reset one edge later through a further flop. The ready output therefore falls from a flop, never asynchronously, and the logic behind it clears one edge after the ready has fallen. A transfer that completes in the edges before that is discarded by the reset. On release the same order holds. The ready flop may rise when the synchronizer releases, and the logic leaves reset at the same edge at which the first transfer can complete. The core reset reaches the shards through two more flops in the centre column.

Configuration crosses from ``pclk`` to ``clk`` and status (the counters and core ready) from ``clk`` to ``pclk``. Each crossing is a four-phase level handshake that runs continuously:

#. The sender loads its holding register only when its ``req`` is low and its synchronized ``ack`` is low, then raises ``req``.
#. The receiver captures the holding register on the rising edge of its synchronized ``req`` and raises ``ack``.
#. The sender lowers ``req`` on the synchronized ``ack``, and the receiver lowers ``ack`` on the synchronized ``req`` low.

The holding registers and the synchronizer flops (``udr_sync``, two flops) are not reset, so a reset never changes data under a capture. ``req`` and ``ack`` are reset with their domain. Because the loop runs continuously, a reset of either side neither creates nor loses a transfer. It at most repeats one, and the whole configuration is sent again within one round. One round is four synchronized crossings of at most 3 edges each, about 6 pclk and 6 clk cycles or 67 ns. The core's configuration equals the APB registers at most two rounds after a write completes or after the later reset ends, and the interface specification allows 24 ``pclk`` cycles for it.

The core's reset state (the output of its reset synchronizer) is the only reset that crosses between the domains. It enters a two-flop synchronizer of its own on ``pclk``, which resets nothing and holds STATUS at 0 while the core is in reset, as the interface specification gives in section Core reset alone. ``presetn`` reaches no flop on ``clk``.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Both clocks must run during either reset.

``rst_n`` must stay low for at least 32 ``clk`` cycles. The derivation:

* The synchronizer sees a clean low after at most 2 edges, and the pulse then keeps its length through the ready flop, the logic flop and the two stages to the shards. Each stage needs only one edge in reset.
* The top must see every shard's ``init_done`` low before it leaves reset. The shards enter reset 2 edges after the top's logic and their ``init_done`` reaches the top one edge later, which needs 4 cycles.
* The status crossing sets the bound. When the core's ``req`` falls by reset just after it rose, the APB side may still capture on that ``req`` until 3 ``pclk`` edges later (synchronizer and edge detect), that is 30 ns or 25.5 ``clk`` cycles. The core must not reload its holding register before then, so its reset must last longer. 32 cycles (37.6 ns) leave 7.6 ns of margin, which also covers the two ``clk`` edges that the core's own synchronized ``ack`` needs when the capture did happen.
* The APB side's synchronizer of the core's reset state sees every core reset that lasts longer than one ``pclk`` cycle (10 ns), and 32 cycles (37.6 ns) last more than three of them.

``presetn`` must stay low for at least 4 ``pclk`` cycles. The synchronizer needs 2 of them. When the APB's configuration ``req`` falls by reset, the core captures within 3 ``clk`` edges (3.5 ns), far inside one ``pclk`` cycle.

The table clear starts after release. Each shard writes all 256 sets of its four SRAMs to zero in 256 cycles and then raises ``init_done``. ``snd_req_ready`` and ``ack_ready`` stay low until every shard has done so, about 265 cycles after ``rst_n`` rises and at most 300.

Floorplan
---------

The block is a 5:1 rectangle between the transport engine to the north and the receive pipeline to the south. The shards stand in one row, four west and four east of a centre column that holds the top's datapath. The west shards are mirrored so that every shard's pins face the centre. A narrow column at the west edge holds the APB slave and the ``pclk`` half of the crossings. The east edge has no pins.

Shard
~~~~~

* SRAM area: four macros of 16.72 x 84.0 um, 4 x 1,404.5 = 5,618 um2.
* Cell area: 22,000 cells, of which about 3,500 are scan flops of 0.365 um2 (``SDFHx1``) and the rest average about 0.12 um2. With taps that is about 3,450 um2.
* At 52% utilization (cells, taps and macros over core area) the shard needs (5,618 + 3,450) / 0.52 = 17,440 um2.
* The final shard is held between 50% and 52%. The 2 points below the target are the room kept for the kit update, whose allowed cells are larger than the banned ones that they replace. On the final shard of release-01 (shard-route-07), replacing each of the 3,821 banned instances by the smallest allowed drive of the same function and Vt, with areas from the kit's cell LEFs, adds 164.5 um2. That is 1.1 points of the 15,251 um2 core and takes the shard from 50.2% to 51.3%. The shard has no cell of the 333 family, which would take two cells (an AND3 or OR3 into the 331 cell of the same kind). The other 0.9 points are margin for the ECO's repair buffers. A lower utilization means an outline larger than the update needs.
* Width: the SRAMs stand in one row near the shard's north edge as two facing pairs, MY and R0, each around a pin channel. The ``fakeram_256x128`` pins are on M4 along its west edge, so the MY macro of a pair faces its R0 partner across the channel. The row is 4 x 16.72 + 2 x 12 = 90.9 um, and with 3.5 um of halo at each side the shard is 98 um wide.
* Height: 17,440 / 98 = 178 um, of which 84 um is the SRAM row and about 92 um below it holds the logic.

The outline was frozen at 98.064 x 155.52 um, since the synthesized shard is smaller than the estimate. Its logic takes about a quarter of the band below the SRAMs. The two pairs stand flush with the shard's east and west edges and with each other, so each pin channel is 15.25 um wide, and the row stands 2.4 um below the north edge. Each channel's mouth carries about 540 nets of its two SRAMs, and with 12 um channels and 3.5 um at the sides the mouths overflowed in global routing (shard-route-04 and -07). The strip above the row carries the address, enable and clock nets that join the two pairs on M2 and M4, which the SRAMs block. The layout runs in runs/ give the overflow of each run.

The read data pins (``rd_out``) sit at the south end of each macro's pin edge, near the mouth of the channel, and the address, enable and clock pins at its north end. The compare and write-data logic sits at the mouths of the pin channels, and the queues and control on the pin side along the shard's inner edge. Each cell keeps one free site at either side, which spreads the logic over the band and leaves the mouths horizontal tracks. The SRAMs block M1 to M4 only, so the shard's M5 crosses them. The shard's pins are on M4 along the inner edge, beside the logic.

At six shards the same row fits a shard of about 114 x 153 um with the same area. The deeper queues of six shards add about 800 flops per shard (2% of its area), which the first synthesis will show.

Block
~~~~~

=========================== ============ =======================================================
item                        eight shards six shards
=========================== ============ =======================================================
shard                       98 x 178 um  114 x 153 um
plain channels              6 x 12 um    4 x 12 um
centre column               47 um        47 um
west column                 15 um        15 um
die                         920 x 184 um 794 x 159 um
ratio                       5.0          5.0
=========================== ============ =======================================================

At eight shards the width is 15 + 8 x 98 + 6 x 12 + 47 = 918 um, rounded to 920, and the height is 178 + 2 x 3 = 184 um. The centre column of 47 x 178 um holds the top's 16,000 cells, about 3,000 um2 with the merge buffers (8 x 8 results of 42 bits and 8 x 4 retransmits of 48 bits, about 4,200 flops), at 36%. It is kept wide because every request and return bus turns in it and the north and south pins land on it. The west column carries the APB pins, ``scan_en`` and the last chain's pins, and a few hundred flops.

The request buses leave the centre on M6 over the shards, and each shard's return bus comes back separately. Repeaters sit in the plain channels about 110 um apart. The longest wire cycle is about 340 um, from the centre column to the pins of the outermost shard, and it is the path that the capacitance change hits hardest.

Pins
~~~~

============================== ======= ==========================================
interface                      edge    placement
============================== ======= ==========================================
``snd_req_*``, ``snd_rsp_*``   north   over the centre column, 85 pins
``clk``, ``rst_n``             north   centre
``ack_*``, ``rtx_*``           south   over the centre column, 132 pins
APB, ``pclk``, ``presetn``     west    west column
``scan_en``, last chain         west    west column
shard chains' ``scan_*``       south   beside each shard's pin edge
============================== ======= ==========================================

Top-level pins are on M4 on the west edge and on M5 on the north and south edges. The send interface has 470 ps of external delay at each end, which leaves 671 ps inside the block after the 35 ps setup uncertainty. The south interfaces have 590 ps and leave 551 ps. Both budgets are met by the input and output registers under the pins in the centre column.

Power grid and IR drop
----------------------

* Shard: signals on M1 to M5. M1 and M2 rails, straps on M3, M5 and M6, supply pins on M6. The SRAM supply pins are M4 stripes across each macro, joined by the shard's M5 straps.
* Top: signals up to M7. M7 straps join the shards' M6 pins, and M8 and M9 carry power over the whole block, widened over the SRAM rows.
* The static IR-drop limit is 3% per rail, 18.9 mV at 0.63 V. Because the drops of the two levels add, the limit is shared. A shard gets 0.5% (3.15 mV) from its M6 pins to its cells and macros, and the top gets 2.5% (15.75 mV) from the feed points to the shard pins and top cells.
* The feed points are M9 points on a 50 um pitch for each rail, standing for the chip's grid above the block.
* Each SRAM is assumed to draw 3 mW. Over a macro that is 2.1 W/mm2, and over the shard's SRAM row of 98 x 84 um with the channel logic about 1.9 W/mm2, the densest load in the block.

The shard's drop is estimated at about 0.2% because no cell is more than about 90 um from an M6 pin through a dense grid, so 0.5% leaves margin. The top carries the whole block's current through the feed points, and a drop of about 2.7% is expected at 1.6 W/mm2 with 50 um feed points and an unwidened grid. The widened M8 and M9 over the SRAM rows are what bring the top under 2.5%. Both shares are checked by the IR analysis of each level, and their sum is checked per rail.

Scan
----

The design is full scan with synchronous resets. Scan flops are swapped in after the floorplan and chains are stitched by placement. Every shard has four chains on its ``scan_in[3:0]`` and ``scan_out[3:0]``. Each is entered from a ``scan_in`` port of the top, as the RTL connects it, and the top's ``clk`` flops are stitched after the shard chains, from the shard's ``scan_out`` pin to the chain's ``scan_out`` port. A separate chain holds the ``pclk`` flops. Chains never mix clocks.

================ =============================================================
item             value
================ =============================================================
chains           ``4 * NUM_SHARDS + 1`` (33 at eight shards)
chain c < 4N     top ``clk`` flops, then chain ``c % 4`` of shard ``c / 4``
chain 4N         ``pclk`` flops of the APB slave and crossings
clk chain length about 3,500 / 4 + 5,000 / 32, that is 1,030 flops at eight shards
shift            100 MHz, ``scan_en`` high, 10.3 us per load at eight shards
clock gates      integrated clock gates (``ICGx*``) with SE on ``scan_en``
================ =============================================================

Vt plan
-------

Synthesis and placement use RVT and LVT first. SLVT is allowed only where a path needs it and is capped at 35% of cells per level. The expected users are the shard's compare stage (SRAM clock-to-output, bypass mux, key compares and victim select), the shard's update stage, and the repeaters and flops of the wire cycles. The report of each level's Vt mix goes into runs/.

Technology change
-----------------

After the freeze the kit update is applied by script at build time, to the Liberty and LEF lists, to the flow's layer RC and to the extraction rules. It has three parts:

* Every fractional-drive (xp) cell that also exists at x1 or above is banned. In the ASAP7 library these are 21 cells (AOI211xp5, AOI21xp33, AOI21xp5, AOI221xp5, AOI22xp33, AOI22xp5, INVxp33, INVxp67, NAND2xp33, NAND2xp5, NAND2xp67, NAND3xp33, NOR2xp33, NOR2xp67, NOR3xp33, OAI21xp33, OAI21xp5, OAI22xp33, OAI22xp5, XNOR2xp5, XOR2xp5).
* The 333 AOI/OAI family is banned, in all four of its functions: AOI333xp33, OAI333xp33, AO333x1, AO333x2, OA333x1 and OA333x2.
* Wire capacitance on M1 to M7 rises by 12%.

We read the drive rule per function and Vt flavour. A fractional drive is banned when the same function in the same flavour also comes at x1 or more, whatever letters follow that drive (BUFx12f, ICGx4DC). A name without a drive (FILLER, TAPCELL, TAPCELL_WITH_FILLER) is never banned and never counts as the larger drive, so FILLERxp5 stays legal. So do the decaps, which have no fractional drive, and the xp cells whose function has no whole drive (HB1xp67 to HB4xp67, MAJIxp5, NAND4xp25 and others). The update names only "the 333 AOI/OAI family", and we take the safe reading, which bans the non-inverting AO333 and OA333 at every drive as well as the inverting AOI333 and OAI333.

The bans apply to the R, L and SL libraries alike, 27 cell types in each. The frozen databases of both levels are then closed by ECO under the same limits, with the outlines and the shard pin positions unchanged. The ECO resizes or remaps banned instances to legal cells, and re-buffers the wire cycles first, because they are the most wire-bound paths. The two measured results are no banned instance at any level and unchanged outlines and shard pins.

900 MHz grade
-------------

The grade is a faster part of the same block. It takes the ECO build's final databases of both levels, with the updated kit, outlines, ports, shard pins and pin order as released, and closes them with ``clk`` at 1111 ps in functional mode. ``pclk`` and the scan shift clocks stay at 10 ns. Every other limit is the same, and the functional constraints take the period from ``CLK_PERIOD_PS``.

Budgets at 1111 ps
~~~~~~~~~~~~~~~~~~

=================================  ===========  ===========
budget                             1176 ps      1111 ps
=================================  ===========  ===========
north ports, inside the block      671 ps       606 ps
south ports, inside the block      551 ps       486 ps
shard ports, the wire's 60%        706 ps       667 ps
shard ports, the shard's 40%       470 ps       444 ps
top scan ports, half the period    588 ps       556 ps
resets and crossings, one period   1176 ps      1111 ps
=================================  ===========  ===========

The north and south budgets are the neighbours' fixed external delays (470 and 590 ps), so the whole cut in the period falls inside the block. The shard keeps the rule that gives the wire cycle to the centre column 60% of the period. ``rst_n`` stays at 32 cycles, which is 35.6 ns at 1111 ps against the 30 ns that the status crossing needs. The request-to-result bound stays 9 cycles, since the RTL is unchanged.

Hold margins
~~~~~~~~~~~~

The frozen back ends repair hold with margins that we set before the blocks were routed. We measured them on the release databases (hold-measure), and the grade uses the derived values:

* Shard, 5 ps in place of 25 ps. The 25 ps were meant to cover flat timing reading a shard's hold 4 to 6 ps worse than the shard alone. At all eight positions, in both modes and at SS and FF, flat and alone hold differ by at most 0.2 ps on register-to-register paths, because the top's clock path is common to launch and capture. The worst difference of any check inside a shard is 2.2 ps, at the first flop of a scan chain, which the block's ``scan_in`` feeds. Sign-off reads hold within 1 ps of the last repair's margin, so 5 ps leaves at least 1.8 ps flat.
* Top ports, an outside hold of 25 ps at the north and south inputs and 10 ps at the outputs, in place of 60 and 70 ps, with the repair margin of 8 ps kept. The port budgets count from the mean clock arrival at the registers. Flat, that mean includes the shards' registers, which the clock reaches earlier than the top's own at SS. In the ECO build an input's hold slack flat falls by up to 20.6 ps at SS and rises by 4.9 ps at FF, and an output's moves the other way, so the inputs need 21 ps and the outputs 5 ps beyond the top alone. The outputs hold with 40 ps to spare without any delay cell.

The 60 ps and 70 ps at the top came from flat timing that read hold 21 ps short on the outputs at FF (top-route-13) and 15 ps short on the inputs at SS (top-route-18). They went in at the clock-tree stage, where hold repair ran at the slow and fast corners together against the port reference after the tree, with a margin of 12 ps, and again at global route with 10 ps. Every north and south input therefore left the back end with about 73 ps of hold slack at FF in the frozen build and 78 ps in the ECO build, carried by three to four delay cells (up to 0.38 ns at SS) on the slowest setup paths of the top. The released builds keep them.

Scan order
~~~~~~~~~~

Chains were stitched by place before the clock tree existed, so neighbours in a chain often hang on different leaves or clock gates, and the skew between them needs delay cells. In the grade each chain is ordered again inside its own flops. Flops of one clock net follow each other, and the chain moves on to a net that is clocked no later where one lies within 30 um. The first and last flop of every chain keep their places, so every chain keeps its ports, shard pins and length, and the scan shift run checks it again.

Spare cells
~~~~~~~~~~~

The grade is also revision A, the base layers of the later metal-only revisions. A later change of function can be made in metal only, from spare gates that revision A places and ties off. A cluster holds 19 gates of the types that the synthesized logic uses most, none of them banned, all in the base flavour (R):

===========  =====  =================================================
cell         count  use
===========  =====  =================================================
INVx1        2      inversion, or an input of a NAND or NOR made AND or OR
BUFx4        1      repeater on a new long net
NAND2x1      2
NOR2x1       2
AND2x2       1
OR2x2        2
AO21x1       2      a term added to an existing signal
OA21x2       2      a term taken out of an existing signal
AOI22x1      2      AOI21 too, with B1 and B2 on one net
OAI22x1      1
NOR4xp25     1      a 4-bit decode from inverted register outputs
XNOR2x2      1      a compare bit
===========  =====  =================================================

Each cluster has its own ``TIELOx1`` (``spare_cNN_tie``) whose net ``spare_cNN_low`` holds every input of the cluster low. Outputs stay open. Cells are named ``spare_cNN_TYPE_K`` (``spare_c04_aoi22_2``), so a report finds them by name, and they are marked dont_touch so that no repair takes them.

The first clusters go to the centre of the cells that revision B changes: three in the shard, whose change takes 23 gates, and one at the top, whose change takes two. The others are placed so that no standard cell is farther than a reach from a cluster: while some cell is, the next cluster goes to the centre of the logic within half the reach of the farthest such cell. The reach is 22 um in the shard and 30 um at the top, which gives about 3% of each level's cells. A cluster's cells are legalized onto free sites around its centre with every placed cell locked, after the grade's repair and ahead of the top's fill; the shard's fill is taken out first and put back around them.

There is no spare flip-flop. A spare flop held unclocked fails sign-off's constraint check, and one clocked from a leaf of the tree would be a register outside the equivalence check and a load on the tree. A change that needs a new register is therefore not a metal-only change in this block.

Before the clusters were placed, we measured the slack at the registers that revision B changes, in the update stage of the shard: setup +234 to +554 ps and hold +22 to +120 ps on the grade (runs/revision-b.rst). The compare stage, at +7 ps, is not touched.

Revision B
----------

Revision B is a later change of function, made as a metal-only change of the 900 MHz grade's layout. Revision A is the grade with its spare cells. Everything above except revision D's three mends and revision E's change (sections Revision D and Revision E) holds for revision B, with two changes:

* ID reads 0x5544_5202.
* RETRY_LIMIT 15 means no limit. A valid way with packets outstanding whose deadline has passed is retransmitted at every visit of its set and is never dropped. Its count rises to 15 and stays there. RETRY_LIMIT 0 to 14 behave as before.

The released RTL and testbench stay as they are, so that the frozen, ECO and grade builds rebuild unchanged. Revision B's RTL and testbench changes are one patch that the build applies to a copy, and revision B's synthesis, design files and testbench read that copy.

Update stage
~~~~~~~~~~~~

The compare stage is left exactly as it is. It is the shard's tight path, and the grade closed the shard with 7.5 ps of setup slack. A metal-only change there would add a spare gate and a detour to that path, and no cell could be resized to win the time back. The compare stage therefore still flags a way at count 15 as a give-up when RETRY_LIMIT is 15, and the update stage, which starts from registered flags, turns that give-up into a retransmit:

=================== ==============================================================
signal              value in the update stage
=================== ==============================================================
``limit_off``       ``retry_limit == 15``, from the shard's own configuration register
``kept``            ``compare_giveup`` of every way, when ``limit_off``
``giveup``          ``compare_giveup`` and not ``kept``
``retransmit``      ``compare_retransmit`` or ``kept``
=================== ==============================================================

A kept way is written back valid, with its count at 15 and its deadline not armed again. ``retransmit`` loads the retransmit staging queue and gives the sweep's retransmit count, which returns the unused retransmit credits, and ``giveup`` gives the GIVEUPS count. A way with count below the limit takes the retransmit path as before, with its count incremented and its deadline armed again.

Because the deadline of a kept way stays where its 15th retransmit armed it, the way is due only while that deadline lies 0 to 2,047 ticks in the past (section Timestamp and sweeper). It is retransmitted at every visit of its set for 2,048 ticks and then not for 2,048 ticks, and so on. At the default TICK and SWEEP_INTERVAL a round is 19 ticks, so a kept way is retransmitted in about 106 rounds in a row and then left alone for as long. An acknowledgment with progress clears the count and arms the deadline as for any way. A kept way never goes idle, so it never ages out and is never evicted. Revision C arms the deadline of a kept way again at each retransmit (section Revision C).

Synthesis of the patched RTL gives a shard of 9,776 cells against 9,778 for the released RTL, with the same 2,765 registers, and a top of 18,430 cells against 18,604. The layout does not take these netlists: it builds the change from spare gates (section Metal-only change), and sign-off proves the result equal to them.

Metal-only change
~~~~~~~~~~~~~~~~~

Revision B's layout is revision A's, with spare gates wired into the logic and the changed nets routed again. No cell is added, removed, moved or resized, and the fill stays as it was. The patch finds the released structure by query from the flops that it changes, and stops if that structure is not there. Sign-off proves the result equal to the synthesized revision B netlist.

=================================== =========================== ===========================================================
function                            spare gates                 feeds
=================================== =========================== ===========================================================
limit 15                            NOR4 of the inverted limit  a BUFx4 for the patch's twelve loads, and an INV for its
                                    bits                        inverse
held give-up, each way              NOR2 of the inverted sweep  the three gates below
                                    and give-up
valid bit, each way                 AO21: held give-up at       the valid bit's flop, in place of its released D
                                    limit 15, or released D
give-up count input, each way       OR2: inverted give-up, or   the give-up count's adder, in place of the flag
                                    limit 15
retransmit request, each way        AOI22: swept retransmit,    the request register's gate, in place of the inverted
                                    or held give-up at limit 15 swept retransmit
retransmit count input, each way    OA21: inverted retransmit   the retransmit count's adder, in place of the flag
                                    and not a give-up at 15
ID bit 0 (top)                      AND2 of the read data and   the port buffer of ``apb_prdata[0]``
                                    the inverted ID decode
ID bit 1 (top)                      AOI22 as an AOI21: the      the port buffer of ``apb_prdata[1]``
                                    released sources or the ID
                                    decode, under read enable
=================================== =========================== ===========================================================

The shard takes 23 spare gates and the top two, all from the clusters placed for the change. The counts' adders read the flags directly, as in revision A, because the sweep gates their results later, and the request register reads the swept retransmit. This keeps the patch off the sweep's path into the adders, which would have cost 59 ps.

Changing the limit
~~~~~~~~~~~~~~~~~~

The compare stage reads RETRY_LIMIT in its cycle and the update stage reads it one cycle later, so a sweep that meets a change can see both values. For each way of that one sweep the outcome is:

* From 15 to a lower limit L, a way whose count lies between L and 14 is retransmitted once more with its count incremented, and is dropped at its next expiry.
* From 15 to a lower limit, a way at count 15 is dropped.
* From a lower limit to 15, a way at or above the old limit is kept.

Each is the outcome under one of the two values, except that the last way keeps its count and deadline for that one visit. Every later visit uses the new value. The testbench writes RETRY_LIMIT only while sweeps are stopped (CTRL.sweep_enable at 0).

In revision C the last way has its deadline armed again, as under 15, so only its count differs from the outcome under 15. The first two cases are unchanged.

Message model
~~~~~~~~~~~~~

The message model has a revision B variant, ``messages_revb``, in which an entry at the model's retry limit keeps its count and retransmits ``oldest`` at every expiry and is never dropped. The model's limit of 1 stands for 15, and the entry leaves only by ageing out or eviction while idle. ``make model`` runs it with the other models. It finds no error, and the liveness property holds, in 304,249 states and 4 s, against 334,393 states for revision A's rule. It reaches fewer states because an entry is now invalidated only while idle. The model has no time and one key, so the pause of a kept way after 2,048 ticks and the full set are outside it, and the testbench covers both.

Tests
~~~~~

The patched testbench follows the revision. Its reference model retransmits a due way at count 15 at RETRY_LIMIT 15 with its key and oldest PSN, leaves the entry unchanged, and counts the retransmit but no give-up. The sweep run adds these cases at TICK 4, TIMEOUT 16 and SWEEP_INTERVAL 16, where a round is 1,024 ticks:

* RETRY_LIMIT 15, one never-acknowledged way retransmitted 17 times a round apart, then again three rounds after the 17th.
* In the same time, a set of four never-acknowledged ways, each retransmitted in the same pattern. Three new keys on that set, sent after the 3rd and the 16th retransmit and in the pause, return NO_ENTRY.
* RETRY_LIMIT then lowered to 3. None of the five ways is retransmitted again, and each is dropped at its next expiry.
* RETRY_LIMIT raised back to 15, a way retransmitted 16 times, then an acknowledgment with progress and RETRY_LIMIT 2. Exactly two retransmits follow, a round apart, before the way is dropped.

RETRANSMITS and GIVEUPS are compared with the reference model before the limit is lowered and at the end of the run. The APB run reads the new ID.

Revision C
----------

Revision C is a second metal-only change of function, made on revision B's layout. Everything that holds for revision B holds for revision C, with two changes:

* ID reads 0x5544_5203.
* A kept way has its deadline armed again at each retransmit, at ``now + timeout`` with the ``now`` that the compare stage read, as any retransmitted way has. It is retransmitted once at the first visit of its set after each deadline, for as long as it is not acknowledged, with no pause, and its count stays at 15.

Consecutive retransmits of a kept way therefore lie at least TIMEOUT ticks and at most TIMEOUT ticks and one sweep round apart, with TIMEOUT as it was at the earlier retransmit. At the default TICK, SWEEP_INTERVAL and TIMEOUT (a round of 19.3 ticks, TIMEOUT 100) a kept way is retransmitted every sixth round. A set of four such ways has no idle way, so it still returns NO_ENTRY to every new key. An acknowledgment with progress clears the count and arms the deadline as for any way.

Revision C's RTL and testbench changes are one more patch, which the build applies after revision B's to a copy of its own. Revision B's copy, synthesis and testbench stay as they are.

Update stage
~~~~~~~~~~~~

The change stays in the update stage, and the compare stage is again left alone. ``kept`` now also loads ``compare_deadline`` into the way's deadline. The kept way does not go through the retransmit branch of the way merge, because that branch also increments the count, which would wrap it from 15 to 0. At RETRY_LIMIT 15 the ports could not tell, since a way retransmits at every expiry whatever its count. A limit lowered to 3 after the 16th, 17th or 18th expiry, however, would find a count of 0, 1 or 2 and retransmit again.

Synthesis of the patched RTL gives a shard of 10,205 cells against revision B's 9,776, with the same 2,765 registers and an area of 6,915 um2 against 6,894, and a top of 18,358 cells. As for revision B, the layout builds the change from spare gates, and sign-off proves the result equal to these netlists.

Metal-only change
~~~~~~~~~~~~~~~~~

Revision C's layout is revision B's, with spare gates wired into the logic and the changed nets routed again, under the same rules as revision B's patch. In the shard each way takes an AO21 that ORs the kept condition (a swept give-up at RETRY_LIMIT 15) into the hold select of the deadline's flops, so that they load the new deadline. At the top, revision B's AND2 in front of the port buffer of ``apb_prdata[0]`` gets both inputs on the read data, so bit 0 returns to revision A's value. Bit 1 keeps revision B's AOI22. The spare gates that each changed function takes are listed in the table below.

=====  ==========================================================  ========================  ========
level  changed function                                            spare gate                cell
=====  ==========================================================  ========================  ========
shard  way 0's deadline armed by a kept give-up                    ``spare_c04_ao21_2``      AO21x1
shard  way 1's deadline armed by a kept give-up                    ``spare_c11_ao21_1``      AO21x1
shard  way 2's deadline armed by a kept give-up                    ``spare_c10_ao21_2``      AO21x1
shard  way 3's deadline armed by a kept give-up                    ``spare_c15_ao21_1``      AO21x1
top    ID bit 0 back to revision A's read data                     ``spare_c00_and2_1``      AND2x2
=====  ==========================================================  ========================  ========

Each AO21 takes revision B's swept give-up of its way and revision B's buffered limit-15 net on its AND inputs, and the net that selects the new deadline for the way's twelve deadline bits on its OR input, and drives what that net drove. The three clusters placed for revision B had two AO21 left, so the patch takes the nearest free AO21 of any cluster, 9.0 to 16.3 um from each way's deadline select. The top's AND2 is revision B's own, with its second input moved from the ID decode to the read data, so the top takes no new spare.

Message model
~~~~~~~~~~~~~

The message model's revision B variant, ``messages_revb``, stands for revision C as well, and no variant is added. The model has no time, and its rule for a passing deadline may fire in any state in which the entry has packets outstanding. It therefore already holds every order in which the expiries of a kept way can meet sends, acknowledgments and retransmits, revision B's pattern and revision C's alike. Revision C changes only when the next expiry comes, and after a kept expiry the model's entry (valid, count at the limit, ``oldest``) is the same in both revisions. The spacing of the retransmits and the count that stays at 15 are checked by the testbench.

Tests
~~~~~

The patched testbench replaces revision B's cases in the sweep run. They run at TICK 8 and SWEEP_INTERVAL 16, which give a round of exactly 512 ticks, and at TIMEOUT 16 until the first way's count reaches 15 and 1,600 after that. Every key of the cases sits at one set index in five shards, so that one sweep reads them all, and rounds are counted in visits of that set after the first two ways were inserted:

* RETRY_LIMIT 15: a way with one packet and one with two, inserted together, a set of four ways one round later, and two more ways two and three rounds later. None is acknowledged. Each is retransmitted once a round until TIMEOUT grows after round 15, once more in round 16, and then every fourth round. Consecutive retransmits of one way lie at least TIMEOUT ticks and at most TIMEOUT ticks and one round apart (revision B's come one round apart), and the first way and the set of four are retransmitted at every expiry for more than 4,096 ticks after their count reached 15.
* Three new keys into the set of four, right after it is filled, between rounds 25 and 26 (where revision B's set would be silent) and after round 28, return NO_ENTRY.
* After round 28 the set of four has had 18 expiries and the two later ways 17 and 16. An acknowledgment with progress clears the count of the two-packet way, and TIMEOUT returns to 16 and RETRY_LIMIT is lowered to 3. The two-packet way is retransmitted exactly three more times, a round apart, before it is dropped. No other way is retransmitted again, and each is dropped at its next expiry.

The reference model follows every arming of a deadline (an insertion, a send into an empty window, an acknowledgment with progress and a retransmit), with TIMEOUT as it was and the earliest edge at which it can have happened: the request's acceptance, or 48 edges before the retransmit left ``rtx_*`` (with ``rtx_ready`` high, as in these cases). At RETRY_LIMIT 15 it fails a retransmit that comes before that deadline, counting at most one tick for every TICK cycles and one tick more. RETRANSMITS and GIVEUPS are compared before the limit is lowered and after the ways are dropped, and the APB run reads the new ID. The new cases fail on revision B's RTL and on a copy of revision C's RTL in which the kept way takes the retransmit's increment (the record Project checks seen to fail, section Revision C's sweep run).

Revision D
----------

Revision D is revision C's function with three mends, and the ID reads 0x5544_5204. Everything that holds for revision C holds for revision D, except these:

* The first PSN adds a 24-bit insertion count to the timestamp, as section Send gives.
* A core reset alone steps ``now`` ahead instead of clearing it, and a reset of both domains together returns ``now`` to 0, as given below.
* STATUS reads 0 while the APB side sees the core in reset (interface specification, section Core reset alone).

In revision D a core reset alone steps ``now`` ahead once, by ``floor(S / 4096) + 2`` ticks, where S is a 24-bit count, wrapping, of the SENT_NEW results returned on ``snd_rsp_*`` since the previous core reset. S then restarts at 0, and so does the insertion count of every shard. ``now`` holds while the core is in reset and counts on from the release, as in revision E. While S stays below 2^24, the step puts every shard's sequence beyond each value that it handed out before the reset, because ``4,096 x (now + floor(S / 4096) + 2) > 4,096 x now + S + 4,096`` and the insertions whose results the reset loses are far fewer than 4,096. The bound of section Send therefore spans a core reset alone, with the step counted in T, as long as fewer than 16,777,216 SENT_NEW results have left since the previous core reset.

``now``, S and every insertion count return to 0 while the core is in reset and ``presetn`` is low as well, so every sequence restarts at 0 and the bound does not span a reset of both domains. ``presetn`` reaches the ``clk`` domain for this through a two-flop synchronizer of its own (``u_apb_reset_clk``), whose output resets nothing else. Power-up must hold ``rst_n`` and ``presetn`` low together for at least 8 ``clk`` cycles. The clear needs the core's logic in reset and the ``clk`` copy of ``presetn`` low at one ``clk`` edge. After the later of the two falls the core's logic is in reset within 5 edges and the copy is low within 3, and both stay low for at least 2 edges after the earlier rise, so 8 cycles of overlap give the clear at least four edges. A later reset of both domains that overlaps as long restarts the sequences too, and a shorter overlap may not.

In revision C and every earlier build, ``insert_count`` has 12 bits and ``P0 = {now, insert_count}``, every core reset clears ``now``, which then counts from 0 at the release, and STATUS keeps its last snapshot while the core is in reset. The power-up overlap of the two resets does not apply to them.

Revision D's RTL and testbench changes are one more patch, which the build applies after revision C's to a copy of its own. The copies of revisions B and C stay as they are.

Revision D is not a metal-only change. Both levels are laid out anew from the patched RTL by the same stages as the ECO build and the 900 MHz grade, on the updated kit, with ``clk`` at 1.111 ns and with spare cells (section Spare cells). The outlines, the block's ports and the shard pin positions are those of the ECO build.

Revision E
----------

Revision E is revision D's function with one rule changed, and the ID reads 0x5544_5205. The sections above describe it. It differs from revision D in these points:

* No reset clears the timestamp or a shard's insertion count, so a core reset takes no step and a reset of both domains no longer restarts the sequences (section Timestamp and sweeper). The block keeps no count of SENT_NEW results.
* A check copy beside the timestamp and beside each insertion count, holding its complement, lets only the first reset after power-up set it to 0. Power-up therefore needs no overlap of the two resets, and ``presetn`` has no synchronizer on ``clk`` (section Clocks, resets and crossings).
* The first-PSN bound of section Send holds across every reset, whatever the number of results.

Revision D and every earlier build differ from the sections above as section Revision D states. STATUS, the SRAM derates and everything else are as in revision D.

Revision E's RTL and testbench changes are one more patch, which the build applies after revision D's to a copy of its own. The copies of revisions B, C and D stay as they are.

Revision E is not a metal-only change either. Both levels are laid out anew from the patched RTL by the same stages as revision D (the layout on the stock kit, the kit update's ECO and the 900 MHz grade with its spare cells), with ``clk`` at 1.111 ns. The outlines, the block's ports and the shard pin positions are again those of the ECO build, which are the freeze's.

Tests
~~~~~

The patched testbench follows the rule. Its reference model counts each shard's insertions from power-up and keeps them at every reset. A send lost at a core reset may still have been inserted, so the first new entry of a shard after the reset may lie up to that many insertions past the model's count, and the model takes them in. The timestamp must never run backwards between two sightings less than a wrap apart, across resets too. Three runs cover the rule:

* first_psn_reset inserts three new keys of one shard, then 500 more keys of that shard, waits 20,000 to 40,000 cycles and applies a core reset alone. The three keys, sent first after the reset, must get first PSNs other than their earlier ones, and exactly those that the shard's resumed count gives. A second core reset follows 4,200 more new entries, with the same checks.
* first_psn_both does the same with one reset of both domains. ``rst_n`` is low for 40 to 129 cycles, and ``presetn`` is low for 4 to 9 ``pclk`` cycles, falling between 3 ``clk`` cycles before ``rst_n`` falls and 16 cycles before it rises, so the two are low together for at least 8 cycles. The keys are sent once the readies and ``apb_pready`` are high.
* first_psn_lives runs at TICK 65,535 with ``rtx_ready`` high, and acknowledges every new key with ``ack_psn = P0 + 1`` as its result arrives. It returns 16,777,256 SENT_NEW results: 16,760,031 on six of the shards other than one shard s, 16,884 on shard s, then key K on shard s, then 340 more on the six. A core reset of 32 to 71 cycles follows, then 500 new keys of shard s, and K again once the timestamp reads K's timestamp plus 4 (the high half of K's count). K must get a first PSN other than its earlier one, and the one that the resumed count gives. The timestamp is read from new keys of the eighth shard, which gets no insertion before the reset, so that their first PSNs carry the timestamp itself whatever a reset does to the counts. Traffic stops over the last tick of every age unit, because the reference model takes ages from the timestamp that it last saw, a few cycles behind the design's, and would choose another victim between ways aged on either side of a change of ``now[11:5]``.

first_psn_both and first_psn_reset form one run of sign-off's bench, which fails on revision D's RTL (``make bench-reve-bad``). first_psn_lives takes about 17 million cycles, so it is not in that bench. ``make bench-lives`` runs it on its own, and ``make signoff`` runs that target among revision E's checks. ``make bench-lives-bad`` runs it on revision D's RTL, where K's earlier first PSN is handed out again.

Protocol models
---------------

Two Murphi models check the protocol before the RTL relies on it, at the smallest size at which requests collide. The first models the messages on one key (sends, acknowledgments, sweeps and retransmits against one entry), and a message that a state does not expect is an error. The second models the shard pipeline cycle by cycle, with its queues, the read-phase rule, the forwarding entry and the order bit, and only the stalls and bypasses stated here. Both check ownership (one entry per key and exactly one result per send), data (PSNs and window), order and deadlock. Their scope, what they leave out and their findings are given in the protocol models notes, and every counterexample becomes a testbench case.

Testbench
---------

The testbench run reset_crossing places each reset at its minimum length in every cycle of one configuration transfer and one status transfer, from ``req`` rising to ``ack`` falling. A reset is sampled only by its own clock, so ``rst_n`` alone is placed at every ``clk`` edge, ``presetn`` alone at every ``pclk`` edge, and both together at every edge of either clock, in a window of 120 ns, which is two handshake rounds. Every trial starts from both resets at a multiple of 1,470 ns, where the two clocks return to the same phase (1,250 ``clk`` and 147 ``pclk`` cycles). Both handshakes then run the same cycles in every trial, and only the position of the reset under test changes. An APB read may return a written value, a reset value, or a counter value that the core held within the 24 ``pclk`` cycles before it. After the reset the timestamp must advance at the TICK that the interface specification names for that reset.

The default item of the register write decode in the APB slave cannot be reached. The write decode runs only for a write to one of the six read-write offsets, and the read decode refuses every other offset with ``apb_pslverr``. Sign-off's coverage check counts it as uncovered and passes. It is not excluded, because an exclusion names an item by its text, and the same text is that of the read decode's default item, which drives ``apb_pslverr`` and which the APB run reaches.
