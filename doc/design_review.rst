Kolinsky-UDR reliability shim: design review
============================================

The plan of the shim was reviewed against the requirements alone, by working concrete cases through it in ordinary operation, at limits and mode changes, and against the budgets. A second review of the revised plan worked the protocol and the resets through cycle by cycle. Every fault found is listed below with its failing case, the fix now in the specification, and the testbench run or layout run that covers it. The testbench runs are named as in the testbench, and the layout runs by their records in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With a fixed read parity in the shard, a lone send accepted on the wrong parity waits one cycle for its read and is sampled at edge 10, past the 9-cycle bound.
     - high
     - An idle shard reads in any cycle. After a read at r the next read is at r + 2 or at r + 4 and later, never r + 3.
     - latency (lone sends on both parities and after gaps of 1 to 3 cycles, at most 9 edges with empty queues)
   * - 2
     - A single request bus per side carries one request per cycle, and a send and an acknowledgment land on one side half the time, so each stream gets 0.75 per cycle.
     - high
     - Separate send and acknowledgment buses on each side.
     - workload (send and acknowledgment rates of at least 99%)
   * - 3
     - The credit loops take about 4 cycles for queues and 8 to 10 for results, not 2. With 2-entry queues the accepted send rate falls to 0.60 to 0.78. One sweep can expire all four ways and needs four retransmit slots.
     - high
     - Depths from a queueing model (specification, section Flow control and depths): 6 queue entries and 8 result credits at eight shards, 12 and 12 at six. A sweep is issued only with four retransmit credits in every shard.
     - workload at the chosen ``NUM_SHARDS``, sweep (a set with four expired deadlines and ``rtx_ready`` low)
   * - 4
     - A 2 x 2 SRAM stack walls in the shard's data channel. About 257 signals must cross 7 um strips that offer about 225 tracks.
     - high
     - SRAMs in one row along the shard's north edge as two facing pairs, with pin channels opening onto the logic. M5 crosses the macros.
     - shard global route record in runs/ (congestion map and overflow)
   * - 5
     - With acknowledgments always served first, a send into a full window queued behind a backlog is overtaken by a later acknowledgment and returns SENT where acceptance order gives STALLED.
     - medium
     - Requests for one shard are applied in acceptance order, acknowledgment first on a tie. A younger request never overtakes an older one for the same shard.
     - order (backlogged shard, send and acknowledgment on one key one cycle apart in both orders), the protocol models
   * - 6
     - One holding register behind a flopped ready drops a request when a stall begins, because ready for the next cycle was computed before the held request's shard was known.
     - medium
     - A two-entry skid buffer on each input, bypassed when empty, with ready high only while the second entry is free.
     - backpressure (many keys hashed to one shard, every accepted tag returned exactly once)
   * - 7
     - A toggle handshake reset on one side creates or loses an edge, depending on how many writes came before. After a core reset the core may keep defaults, and after an APB reset it may load defaults in mid-traffic.
     - medium
     - A continuous level handshake that a reset can neither create nor lose. After either reset the whole configuration is sent again.
     - reset_core, reset_apb (after one and after two writes), reset_crossing (each reset alone and both together at every edge of one configuration transfer), apb
   * - 8
     - SACK bits beyond ``next`` move ``oldest`` past ``next`` (oldest 100, next 104, PSN 102 with SACK 0xF gives 106). Every later send stalls and the entry never ages out.
     - medium
     - SACK bits at or beyond ``next`` are masked, so the window stays within 0 to 32.
     - window (SACK bits beyond ``next``, also with ``oldest`` near 2^24 - 1), the protocol models
   * - 9
     - A transfer completes on the edge at which a reset arrives, because ready is still high while the input register takes its synchronous reset and drops the request.
     - medium
     - Ready falls before the logic is reset. The first fix forced ready low asynchronously, and second-review case 4 replaced it.
     - reset_core, reset_apb (reset asserted at several points of a transfer, no handshake on or after the reset edge)
   * - 10
     - The one-cycle acknowledgment update misses the slow corner by 150 to 250 ps at LVT, with the offset subtract, 32-bit shift, leading-ones advance and way select in series (about 1,200 ps against 1,055).
     - medium
     - The compare stage computes each way's offset and shifted bitmap beside the key compare. The update stage only selects, merges and advances.
     - shard timing record in runs/ (compare-to-update paths at the slow corner)
   * - 11
     - The top's IR share of 2% is likely exceeded over the SRAM rows, at about 1.9 W/mm2 against 2.7% expected at 1.6 W/mm2 with 50 um feed points, while a shard's own drop is about 0.2%.
     - medium
     - Split set to 0.5% in the shard and 2.5% in the top. M8 and M9 widened over the SRAM rows.
     - IR-drop records in runs/ for both levels, with the sum per rail
   * - 12
     - At six shards the 2 x 2 stack needs 168 um of height, which a 5:1 die at 52% does not give.
     - low
     - Covered by fix 4. The SRAM row gives about 114 x 153 um at six shards.
     - floorplan record in runs/ at the chosen ``NUM_SHARDS``, with the outline ratio checked by the floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After an entry is evicted or dropped and its key is inserted again, the plan gives no first PSN, and the peer cannot tell that the sequence restarted.
     - high
     - The first PSN is taken from the timestamp and the shard's insertion count (specification, section Send) and the result is SENT_NEW, which tells the transport engine to restart the peer. The protocol models showed that ``{now, 12'h000}`` repeats within one tick.
     - window (insert, give-up, insert again), sweep (age-out, insert again), the protocol models
   * - 2
     - The meaning of ``ack_psn`` and the ends of the window are open, so an acknowledgment of exactly ``oldest`` or ``next`` can be taken or dropped, and the SACK bit numbering is off by one either way.
     - medium
     - ``ack_psn`` is the next expected PSN, accepted when ``oldest <= ack_psn <= next`` modulo 2^24, and ``ack_sack[i]`` is PSN ``ack_psn + i``.
     - window (acknowledgments at both ends and one beyond each, across the 2^24 wrap), the protocol models
   * - 3
     - A slow sweep can miss a deadline forever. The 12-bit time wraps every 4,096 ticks, a passed deadline looks passed for only 2,048 of them, and a round longer than that can step over the window each time.
     - high
     - A sweep round is held under 2,048 ticks by capping the interval, and time stops while a due sweep waits for retransmit credits.
     - apb (TICK below its minimum with SWEEP_INTERVAL 4096: the retransmit comes within one round of 7,936 cycles), sweep (``rtx_ready`` held low with every credit in use: time stands still)
   * - 4
     - Ready outputs forced low asynchronously from the reset port change in the middle of a neighbour's clock cycle and can make the neighbour's flops metastable.
     - medium
     - Ready falls from a flop after the synchronized reset assertion, and the logic behind it clears one edge later.
     - reset_core, reset_apb (no handshake on or after the logic's reset edge), the clock-domain crossing check of sign-off
   * - 5
     - A reset of the sending domain of a crossing clears or reloads the holding register while the receiver is capturing it.
     - medium
     - Holding registers and synchronizer flops are not reset. The sender loads only when its ``req`` is low and its synchronized ``ack`` is low.
     - reset_crossing (``rst_n`` alone at every ``clk`` edge, ``presetn`` alone at every ``pclk`` edge and both together at every edge of either clock, at their minimum lengths, across one configuration transfer and one status transfer, with every APB read checked), reset_core, reset_apb, reset_both
   * - 6
     - A send delayed in the skid buffer and a younger acknowledgment for the same shard are dispatched in one cycle, and the shard applies the acknowledgment first because it treats a same-cycle pair as acknowledgment first.
     - high
     - The order bit ``snd_in_first`` tells the shard which of a same-cycle pair is older.
     - order (send held by a credit, acknowledgment one cycle later on its key), the protocol models

Found while deriving the specification
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With the sweep interval capped at exactly ``8 * TICK``, a round is exactly 2,048 ticks at the top. The variable wait inside the shard (up to 4 cycles and the read phase) can then make two visits of a set see ``now`` values 2,049 apart, which misses a passed deadline for one wrap.
     - medium
     - The cap is ``8 * max(TICK, 4) - 1`` cycles, which leaves 256 cycles of margin per round.
     - apb (TICK below 4 and SWEEP_INTERVAL 4096: retransmits come 7,936 cycles apart, within one round)
   * - 2
     - With the give-up test written as ``retry == RETRY_LIMIT``, lowering RETRY_LIMIT below an entry's count lets it retransmit until its 4-bit count wraps, up to 16 more times.
     - low
     - The test is ``retry >= RETRY_LIMIT``.
     - apb (RETRY_LIMIT 5 and 10 give exactly that many retransmits, and RETRY_LIMIT lowered from 7 to 2 under entries with three and with two retransmits drops both at their next expiry without another retransmit)
   * - 3
     - A core reset of 16 cycles (18.8 ns) ends before the APB side can finish a capture that started on a status ``req`` just before the reset (up to 3 ``pclk`` edges, 30 ns). The core then reloads the holding register under that capture.
     - medium
     - ``rst_n`` must stay low for at least 32 ``clk`` cycles.
     - reset_crossing (``rst_n`` of exactly 32 cycles, alone and with ``presetn``, at every ``clk`` edge of one status transfer, with every counter read checked against the values counted in the last 24 ``pclk`` cycles), reset_core, reset_both (in mid-traffic at several points). In simulation a capture takes the whole word at one edge, so a shorter reset shows no torn word there. The run shows the 32-cycle reset correct, not the failure of a shorter one.

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A first PSN of ``{now, 12'h000}`` repeats for two lives of one key that start within one tick. The peer takes the new life's first packet for a duplicate, acknowledges it, and the shim retires it undelivered.
     - high
     - The shard's insertion count is added to the timestamp in the first PSN (specification, section Send).
     - the protocol models (messages_reuse), window and order (first PSNs checked against the count), in revision D first_psn_stall and first_psn_reset, and in revision E first_psn_both and first_psn_lives
   * - 2
     - After a give-up or an eviction with packets still in the network, an old copy of the earlier life's first packet can restart the peer, and its acknowledgment retires a packet of the new life.
     - medium
     - None in the block. The shim keeps no quiet time before a key is inserted again, so the network's packet lifetime must be shorter than the time an entry takes to become idle and be evicted or aged out. The specification states this.
     - the protocol models (messages_stale). Still open as a weakness of the protocol.

Review of the revision B plan
-----------------------------

The plan for revision B (spare cells in the 900 MHz grade, then a metal-only change of function) was read against the requirements, the specification, the RTL, the testbench and the sign-off command's help, and fixed as listed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - Both revisions in one RTL tree, chosen per design file, break the rule that an ECO leaves the frozen design's RTL and scripts as they are. A hardened level takes no parameter override, synthesis takes no define, and the synthesis stamps hash every RTL file, so any switch reruns the synthesis that the frozen, ECO and grade builds rest on.
     - high
     - rtl/, tb/ and the synthesis inputs stay as released. Revision B's RTL and test changes are one patch in eco/ that make applies to a copy, and revision B's synthesis, design files and bench read the copy.
     - the release run (frozen and ECO DEFs compared byte for byte with release 1.1's, and ``signoff lock`` with tb/ locked), runs/release-1.2.rst
   * - 14
     - The named tests pass a count that wraps instead of stopping at 15. At limit 15 every expiry retransmits either way, and after exactly 15 or 31 expiries a wrapping count also reads 15. An acknowledgment with progress on a stopped count is not tested.
     - high
     - Exact cases: 17 expiries at 15, then the limit lowered to 3 gives up at the next expiry with no retransmit; a stopped count cleared by an acknowledgment with progress, then the limit lowered to L gives exactly L retransmits.
     - revision B's sweep run, checked against the reference model. A count that wraps past 15 fails it (the lowered-to-3 case).
   * - 15
     - The bench has twelve runs at most and both design files list twelve, within 40 s together. The released ID checks and the model's retry-limit rule fail on revision B by design.
     - high
     - Revision B's cases go inside the existing sweep and APB runs of the patched copy, where the expected ID and the limit rule follow the revision.
     - revision B's bench in CI (``udr_shim-900b``, lock, design and bench) and in the sign-off of both revision B configurations
   * - 16
     - Give-up and retransmit are computed in the compare stage, the shard's tight path, at +7.5 ps. A metal-only patch there adds a spare gate and a detour that no cell can be resized to repair.
     - high
     - Revision B's RTL leaves the compare stage alone. At limit 15 the update stage turns a registered give-up into a retransmit and stops the count. The slack at the changed endpoints was measured on revision A before the spare clusters were placed.
     - revision A's timing at the changed endpoints and revision B's sign-off at 1.111 ns (runs/revision-b.rst)
   * - 17
     - The scan shift run compares only the stream at ``scan_out``, so a chain file with two flops swapped passes it.
     - medium
     - The chain-file check shifts a known pattern in and reads each listed flop by instance name in the netlist simulation, against the file's order and inversions.
     - the chain-file check at every hand-off, seen to fail on two swapped flops (``make chain-check-bad``, runs/checks-seen-to-fail.rst)

Lesser points taken into the plan: a used spare flop needs a clock and is on no chain, so flops are spares only if the plan says how one is clocked (the plan has none, section Spare cells of the specification); at limit 15 an entry that is never acknowledged never goes idle, so a set of four such ways returns NO_ENTRY to every new key and is retransmitted every sweep round, which the interface specification states and the sweep run shows, within the 2,048-tick limit that the 12-bit time sets on a deadline that is not armed again; revision B's mutants run in its sign-off, not in CI, to keep CI near 20 minutes.

Review of the revision C plan
-----------------------------

The plan for revision C (a metal-only change of revision B that arms a kept way's deadline again at each retransmit, and an ECO route that holds every unchanged wire) was read against the requirements, the specification, the RTL, revision B's patch and flow, the testbench's sweep run and the sign-off command's help, and fixed as listed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The obvious RTL change arms the deadline through the retransmit branch, which also increments the kept count, so it wraps 15, 0, 1, 2. At limit 15 the ports can't see that, and a limit lowered to 3 after four to six kept expiries still gives up at once, so the named cases pass the fault.
     - high
     - The count stays at 15. The kept way's deadline is loaded in a branch of its own, outside the retransmit branch. The limit is lowered to 3 right after the 16th, 17th or 18th expiry, where a wrapped count reads 0 to 2 and retransmits again.
     - revision C's sweep run, seen to fail on a copy of revision C's RTL whose kept way takes the increment (``make bench-revc-bad``, runs/checks-seen-to-fail.rst)
   * - 19
     - TIMEOUT of three rounds can't be set at the sweep run's TICK 4 and SWEEP_INTERVAL 16, where a round is 1,024 ticks and TIMEOUT tops out at 2,047. At TICK 7 a round is not a whole number of ticks, so a correct design misses a bound by a few cycles.
     - high
     - TICK 8 and SWEEP_INTERVAL 16 (a round of exactly 512 ticks), TIMEOUT 16 until the count reaches 15 and 1,600 after, so revision C retransmits every four rounds and revision B every round. The reference model brackets the arming time from the sweep's visit and allows one tick.
     - revision C's sweep run, seen to fail on revision B's RTL (``make bench-revc-bad``)
   * - 20
     - Revision C's ID bit 0 could reconnect nets that revision B's router left open in the APB column, which closed only after a window of 411 nets was taken out. A route that holds every other wire can't repeat that, and the plan both forbade and allowed other moved nets.
     - high
     - The top's change stays local: revision B's AND2 takes the read data on both inputs. A net that only loses a pin is trimmed, not routed again. The held wires are checked by the frozen check's layers and by sign-off's rerouted nets against the route's list, and every other moved net is named with its place.
     - revision C's sign-off at both levels with ``make held-wires-revc`` (2 nets at the top, 19 in the shard, of which two held nets moved beside a spare's pins), runs/revision-c.rst
   * - 21
     - The disk check at the start of ``make signoff`` needs a figure before the run, but release 1.2's run filled the disk and its peak was never measured, and release 1.3 needs more (a fifth build, two more sign-offs, release 1.2's DEFs for comparison).
     - medium
     - The size of build/ can be sampled through a run (``DISK_SAMPLES``), release 1.2's DEFs are compared by committed checksums, and ``make signoff`` stops at its start below ``SIGNOFF_DISK_GB``.
     - the disk check and the checksum comparison, each seen to fail (runs/checks-seen-to-fail.rst); release-1.3's run, sampled with ``DISK_SAMPLES``: build/ peaked at 31.0 GB at its end, so 60 GB stays with a margin of 29 GB, and ``make defs-check-rel12`` passed (runs/release-1.3.rst). One run served as both the sampled run and the release run, where the plan had a working run first.

Lesser points taken into the plan: a spare is free only while every input is on its cluster's tie net, so revision B's gates are not taken again (the patch's own test, and the spare report's free count); the gates left in the change's clusters were counted before routing (revision B's three clusters had two AO21 left for four ways, and the patch took the nearest free AO21 of any cluster instead); the shard's worst paths were compared before and after the patch (``make revc-slack``), since new wires beside held nets add coupling near the compare stage.
