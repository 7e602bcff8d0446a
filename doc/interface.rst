Kolinsky-UDR reliability shim: interface
========================================

``udr_shim`` has four request and result interfaces on ``clk`` (send request and send result to the north, acknowledgment and retransmit to the south), an APB slave on ``pclk`` to the west, and scan. This note gives what is seen at those ports and registers. The entry rules behind the results are in the specification, section Entry and operations. ``N`` stands for ``NUM_SHARDS`` (6 to 8, default 8).

Ports
-----

================== ===== ========= ======== ==============================================================
port               dir   width     clock    meaning
================== ===== ========= ======== ==============================================================
``clk``            in    1                  core clock, 850 MHz
``rst_n``          in    1         async    core reset, active low
``pclk``           in    1                  APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in    1         async    APB reset, active low
``snd_req_valid``  in    1         clk      send request valid
``snd_req_ready``  out   1         clk      send request accepted when high with valid, from a flop
``snd_req_key``    in    24        clk      destination key
``snd_req_tag``    in    16        clk      tag, returned with the result
``snd_rsp_valid``  out   1         clk      send result valid, one cycle per result, no ready
``snd_rsp_tag``    out   16        clk      tag of the request
``snd_rsp_psn``    out   24        clk      assigned PSN, 0 for STALLED and NO_ENTRY
``snd_rsp_status`` out   2         clk      status code (section Send result)
``ack_valid``      in    1         clk      acknowledgment valid
``ack_ready``      out   1         clk      acknowledgment accepted when high with valid, from a flop
``ack_key``        in    24        clk      destination key
``ack_psn``        in    24        clk      next PSN that the receiver expects
``ack_sack``       in    32        clk      bit i set: PSN ``ack_psn + i`` received
``rtx_valid``      out   1         clk      retransmit request valid
``rtx_ready``      in    1         clk      retransmit taken when high with valid
``rtx_key``        out   24        clk      destination key
``rtx_psn``        out   24        clk      PSN to send again (the entry's oldest)
``apb_psel``       in    1         pclk     APB select
``apb_penable``    in    1         pclk     APB enable (access phase)
``apb_pwrite``     in    1         pclk     APB write
``apb_paddr``      in    12        pclk     byte address
``apb_pwdata``     in    32        pclk     write data
``apb_prdata``     out   32        pclk     read data, 0 for writes and errors
``apb_pready``     out   1         pclk     high whenever the APB domain is out of reset, from a flop
``apb_pslverr``    out   1         pclk     error, valid in the access phase
``scan_en``        in    1         both     scan shift enable, low in functional mode
``scan_in``        in    4N + 1    both     chain inputs, chain 4N on ``pclk``
``scan_out``       out   4N + 1    both     chain outputs
================== ===== ========= ======== ==============================================================

Transfer rules
--------------

* A request transfer completes at a rising ``clk`` edge at which valid and ready are both high. That edge is the accept edge.
* ``snd_req_valid`` and ``ack_valid`` may be raised at any time, and the data may change in any cycle in which no transfer completes. The block does not depend on valid staying high.
* ``snd_req_ready`` and ``ack_ready`` are flops and never depend on the valid inputs in the same cycle. A ready that is high in a cycle accepts a transfer in that cycle.
* ``snd_rsp_valid`` has no ready. The transport engine must take every result in the cycle in which it is valid. The block never drops a result, because it holds sends back with credits.
* Once ``rtx_valid`` is high, ``rtx_valid``, ``rtx_key`` and ``rtx_psn`` stay stable until a ``clk`` edge at which ``rtx_ready`` is high. The only exception is a core reset, which clears ``rtx_valid`` without a transfer.
* ``rtx_ready`` may be low for any time. Sends and acknowledgments are not affected, and what waits is given in section Collisions and limits.
* With both sources offering a request every cycle on uniformly hashed keys and the sweeper at its default rate, at least 99% of cycles accept a send, and at least 99% accept an acknowledgment.

Send result
-----------

====================== ========== ================= ==================================================
``snd_rsp_status``     name       ``snd_rsp_psn``   meaning
====================== ========== ================= ==================================================
0                      SENT       PSN               hit, PSN assigned
1                      STALLED    0                 hit, 32 PSNs outstanding, entry unchanged
2                      NO_ENTRY   0                 miss, no invalid or idle way, nothing changed
3                      SENT_NEW   P0                miss, entry inserted, P0 as the specification gives it (section Send)
====================== ========== ================= ==================================================

Every accepted send returns exactly one result with its tag. Without contention the result is sampled by the transport engine at the 9th ``clk`` edge after the accept edge, on either cycle parity and after any idle gap. Under load the latency grows, and results from different shards may leave in any order. Results for one shard, and so for one key, leave in acceptance order.

Acknowledgments and retransmits return nothing on ``snd_rsp_*``. An acknowledgment that changes nothing (missing key, or ``ack_psn`` outside ``oldest`` to ``next``) is counted in ACK_DROPS. Every transfer on ``rtx_*`` is counted in RETRANSMITS.

APB registers
-------------

The APB slave has zero wait states once out of reset. ``apb_pready`` is high and every access completes in its first access phase. Addresses are decoded on all 12 bits of ``apb_paddr``. Unused bits of a register read as 0 and are ignored on write.

========= ================ ====== ====== ============= ========================================================
offset    name             access bits   reset         meaning
========= ================ ====== ====== ============= ========================================================
0x000     CTRL             rw     [0]    1             sweep_enable. At 0 no sweep is issued and time keeps running
0x004     TICK             rw     [15:0] 850           cycles per tick, values 0 to 3 act as 4
0x008     TIMEOUT          rw     [10:0] 100           retransmit timeout in ticks, 0 acts as 1
0x00C     AGE_LIMIT        rw     [5:0]  16            idle limit in age units of 32 ticks
0x010     SWEEP_INTERVAL   rw     [15:0] 64            cycles between sweeps, see below
0x014     RETRY_LIMIT      rw     [3:0]  7             retransmits before an entry is dropped
0x020     ACK_DROPS        ro     [31:0] 0             acknowledgments that changed nothing
0x024     RETRANSMITS      ro     [31:0] 0             transfers on ``rtx_*``
0x028     GIVEUPS          ro     [31:0] 0             entries dropped at the retry limit
0x02C     STATUS           ro     [1:0]  0             [0] core ready, [1] configuration loaded
0x030     ID               ro     [31:0] 0x5544_5201   block identifier
========= ================ ====== ====== ============= ========================================================

* Reads of rw registers return the value held on the APB side, which is what was written, not the effective value.
* The effective sweep interval is ``min(max(SWEEP_INTERVAL, 16), 8 * max(TICK, 4) - 1)`` cycles.
* A write reaches the core within 24 ``pclk`` cycles after its access completes. Until then the core uses the previous value. When a register is written twice within that time the core may never use the first value.
* The counters live in the core, wrap at 2^32, are cleared by ``rst_n`` only, and reach APB as snapshots through the status crossing. A read returns a snapshot at most 24 ``pclk`` cycles old.
* STATUS[0] is 1 when every shard has finished its table clear since the last core reset, as of the last snapshot. STATUS[1] is 1 when the core has captured a configuration sent after the last reset of either domain, as of the last snapshot. Both read 0 after an APB reset, and after a core reset from the time that section Core reset alone gives, until a snapshot says otherwise.

``apb_pslverr`` is high in the access phase, with ``apb_prdata`` 0, in exactly these cases:

* read or write of an offset not in the table above, including offsets that are not multiples of 4 (0x001, 0x018, 0x034 and up),
* write to a read-only register (0x020 to 0x030). The write has no effect.

Reads of mapped registers and writes to rw registers never signal an error.

Collisions and limits
---------------------

Requests bound for one shard are applied in acceptance order. The outcome of each case below follows from applying the requests one after another in the stated order, with the entry rules of the specification.

===================================================================== ===============================================================================================
case                                                                  outcome
===================================================================== ===============================================================================================
send and acknowledgment on one key accepted in the same cycle         acknowledgment first. A send into a full window that the acknowledgment frees returns SENT
send accepted one cycle before an acknowledgment on its key           send first. The acknowledgment sees the new PSN inside the window
acknowledgment accepted one cycle before a send on its key            acknowledgment first
send accepted before an acknowledgment, both dispatched in one cycle  send first (the shard receives ``snd_in_first`` set). Same outcome as the row above it
an older request to a shard is waiting for credit                     every younger request to that shard waits too, even with its own credit
sends on one new key in adjacent cycles                               SENT_NEW with P0, then SENT with P0 + 1, then P0 + 2 (forwarding inside the shard)
new keys on one set in a row                                          invalid ways are taken from way 0 up. A new entry is not idle, so the fifth new key gets NO_ENTRY
sweep and a request on one set                                        order free. The outcome is one of the two serial orders, and the testbench must accept both
sweep ages out an idle way while a send for its key is in flight      SENT (send first) or SENT_NEW with a new P0 (sweep first)
sweep expires a way while an acknowledgment for it is in flight       retransmit of the old ``oldest`` then the acknowledgment, or the acknowledgment first and
                                                                      no retransmit when it made progress
four ways of a set expire in one sweep                                four retransmits leave in way order 0 to 3. Retransmits of other shards may come between them
a way reaches RETRY_LIMIT                                             the way is invalidated, counted in GIVEUPS, no retransmit. The next send on its key gets SENT_NEW
RETRY_LIMIT lowered below an entry's count                            the entry is dropped at its next expiry
window full (32 outstanding)                                          STALLED, PSN 0, entry and age unchanged
miss, no invalid and no idle way                                      NO_ENTRY, PSN 0, nothing changed
miss, several idle ways                                               the idle way with the largest idle age, ties to the lowest way
``ack_psn`` equal to ``oldest``                                       accepted. Only SACK bits are merged, and ``oldest`` advances over leading received PSNs
``ack_psn`` equal to ``next``                                         accepted. The window empties, SACK bits are ignored, the retry count clears
``ack_psn`` equal to ``next + 1`` or ``oldest - 1``                   outside the window. Nothing changes and ACK_DROPS counts it
``ack_sack[0]`` set                                                   taken as received: ``oldest`` advances past ``ack_psn``
SACK bits for PSNs at or beyond ``next``                              ignored
window across 2^24 (``oldest`` 0xFFFFFE, ``next`` 0x000002)           all arithmetic modulo 2^24. ``ack_psn`` 0x000001 is accepted with offset 3
acknowledgment on an empty window with ``ack_psn = next``             accepted. Only the age is refreshed
deadline equal to ``now``                                             passed. The next visit of the set retransmits
sweeps disabled over 2,048 ticks past a deadline                      the deadline looks future again. After re-enable it is found up to 4,096 ticks late
``rtx_ready`` low                                                     ``rtx_*`` hold. While any retransmit waits, the next due sweep waits and ``now`` stops. First
                                                                      PSNs keep the bound of the specification, section Send
several shards produce results in one cycle                           one result per cycle, oldest first by arrival at the merge, ties to the lower shard
configuration written while requests are in flight                    an operation uses the value that the core holds when the operation is applied
===================================================================== ===============================================================================================

Resets
------

Each reset is asserted asynchronously at its port and both assertion and release pass through a two-flop synchronizer in its own domain. No port accepts a transfer while the logic behind it is in reset. The ready of a domain falls one edge before its logic is reset, and rises no earlier than the edge at which its logic leaves reset. Both clocks must run during either reset.

========================== ========================================================
reset                      minimum length
========================== ========================================================
``rst_n``                  32 ``clk`` cycles
``presetn``                4 ``pclk`` cycles
========================== ========================================================

The derivation is in the specification, section Minimum reset lengths. Shorter pulses are not supported. The two resets may come in any order and with any overlap, at power-up too.

Core reset alone
~~~~~~~~~~~~~~~~

Edges are ``clk`` edges counted from the fall of ``rst_n``. Each figure is one edge later when the synchronizer resolves late.

* At edges 1 to 3 ``snd_req_ready`` and ``ack_ready`` may still be high, and transfers at these edges complete. They are then discarded with every other request in flight and never return a result. ``snd_req_ready`` and ``ack_ready`` are low after edge 3.
* At edge 4 the top's logic is reset. ``snd_rsp_valid`` and ``rtx_valid`` are 0 from edge 4 and their data outputs are 0. At edge 6 the shards are reset. All results and retransmits still in flight are lost.
* While ``rst_n`` is low all core outputs stay at 0.
* After ``rst_n`` rises the shards clear their tables in 256 cycles. ``snd_req_ready`` and ``ack_ready`` rise together, at most 300 edges after ``rst_n`` rises, and a transfer in the first cycle with ready high is accepted. The table is empty, so the first send on every key returns SENT_NEW.
* The timestamp is not cleared and takes no step. It holds while the core is in reset, and counts on from the release of the core reset, through the table clear, at the TICK that the core holds. The sweep pointer restarts at 0, and the first sweep is issued one interval after ready rises.
* The insertion count of every shard is kept, so the first PSNs of every shard resume where they stopped, and the bound of the specification's section Send holds across the reset.
* The APB side keeps running and keeps its register values. Counter snapshots show the old values until the first status transfer after the reset, then restart from 0. STATUS reads 0 from at most 3 ``pclk`` cycles after the top's logic is reset (edge 4) until the first status transfer after the release. Bit 1 then returns once the core has captured the configuration again, and bit 0 once it has cleared its tables.
* The core uses the reset values of the register table until the first configuration transfer after the reset, which completes within 24 ``pclk`` cycles, before ready rises. Every request accepted after a core reset therefore sees the APB configuration.

APB reset alone
~~~~~~~~~~~~~~~

Edges are ``pclk`` edges counted from the fall of ``presetn``, one later when the synchronizer resolves late.

* At edges 1 to 3 ``apb_pready`` may still be high and an access completing at these edges completes normally. A write made there is then lost to the reset.
* ``apb_pready`` is low after edge 3, and the APB logic is reset at edge 4. While ``presetn`` is low ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are 0.
* After ``presetn`` rises ``apb_pready`` is high after the third ``pclk`` edge, and an access in the first cycle with ``apb_pready`` high completes normally. An access whose access phase is still open when ``apb_pready`` rises completes in that cycle, and a write takes effect.
* Every rw register returns to its reset value. The core keeps running on its old configuration until the first configuration transfer after the reset, within 24 ``pclk`` cycles after ``presetn`` rises, and then uses the reset values. Core traffic is not interrupted.
* Counter snapshots and STATUS read 0 until the first status transfer after the reset, then show the core's running counters, which the APB reset does not clear.

Both resets
~~~~~~~~~~~

Each domain behaves as above. When both are released, the core first uses the reset values and then, within 24 ``pclk`` cycles after the later release, whatever the APB registers hold. A reset of either domain in any cycle of a transfer between the clocks neither creates nor loses a transfer. It can repeat one, which is harmless because every transfer carries the whole configuration or the whole status.

The timestamp and every insertion count are kept as at a core reset alone, so the first-PSN sequences resume where they stopped and the bound on first PSNs in the specification's section Send holds across a reset of both domains too. Only power-up starts them at 0 (specification, section Timestamp and sweeper).

Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Chain ``c`` below ``4N`` is on ``clk`` and chain ``4N`` is on ``pclk``. In functional mode ``scan_en`` must be low and ``scan_in`` is ignored.

Revision B
----------

Revision B is seen at the ports exactly as above, except for revision D's three mends and revision E's change (sections Revision D and Revision E), the two registers and the retry limit cases below.

========= ================ ====== ====== ============= ========================================================
offset    name             access bits   reset         meaning
========= ================ ====== ====== ============= ========================================================
0x014     RETRY_LIMIT      rw     [3:0]  7             retransmits before an entry is dropped, 15 means no limit
0x030     ID               ro     [31:0] 0x5544_5202   block identifier
========= ================ ====== ====== ============= ========================================================

RETRY_LIMIT 0 to 14 behave as above. At 15 an entry is never dropped for its retries, so GIVEUPS does not advance.

===================================================================== ===============================================================================================
case                                                                  outcome
===================================================================== ===============================================================================================
a way expires at RETRY_LIMIT 15 with a count below 15                 retransmit of ``(key, oldest)``, the count is incremented and the deadline armed again, as above
a way expires at RETRY_LIMIT 15 with a count of 15                    retransmit of ``(key, oldest)``, counted in RETRANSMITS. The count and the deadline stay as they are
a way at count 15 whose deadline lies 2,048 ticks or more back        not due, so no retransmit. It is due again once the deadline lies 4,096 ticks back, because ``now``
                                                                      wraps, so such a way is retransmitted every sweep round for 2,048 ticks, then not for 2,048 ticks
four ways of one set at RETRY_LIMIT 15, none ever acknowledged        no way is idle, so every new key on that set gets NO_ENTRY. Each way is retransmitted at every
                                                                      visit of the set, once a sweep round, in the pattern of the row above
acknowledgment with progress on a way at count 15                     the count clears and the deadline is armed again. With RETRY_LIMIT then L below 15, exactly L
                                                                      retransmits come before the way is dropped
RETRY_LIMIT lowered from 15 under a way at count 15                   the way is dropped at its next expiry without a retransmit, and GIVEUPS counts it
RETRY_LIMIT written while a sweep is in flight                        that sweep may apply the old value in part, as the specification states in section Revision B
===================================================================== ===============================================================================================

Revision C
----------

Revision C is seen at the ports as revision B, except for ID and the cases below, in which the deadline of a way at count 15 matters.

========= ================ ====== ====== ============= ========================================================
offset    name             access bits   reset         meaning
========= ================ ====== ====== ============= ========================================================
0x030     ID               ro     [31:0] 0x5544_5203   block identifier
========= ================ ====== ====== ============= ========================================================

===================================================================== ===============================================================================================
case                                                                  outcome
===================================================================== ===============================================================================================
a way expires at RETRY_LIMIT 15 with a count of 15                    retransmit of ``(key, oldest)``, counted in RETRANSMITS and not in GIVEUPS. The count stays at 15,
                                                                      and the deadline is armed again at ``now + TIMEOUT``, as for a way below the limit
a way at RETRY_LIMIT 15 that is never acknowledged                    retransmitted once at the first visit of its set after each deadline, with no pause. Consecutive
                                                                      retransmits lie at least TIMEOUT ticks and at most TIMEOUT ticks and one sweep round apart,
                                                                      with TIMEOUT as it was at the earlier one
four ways of one set at RETRY_LIMIT 15, none ever acknowledged        no way is idle, so every new key on that set gets NO_ENTRY. Each way is retransmitted as in the
                                                                      row above
RETRY_LIMIT lowered from 15 under a way at count 15                   the way is dropped at its next expiry without a retransmit, however many expiries it had at 15,
                                                                      and GIVEUPS counts it
RETRY_LIMIT raised to 15 while a sweep is in flight                   a way that the sweep keeps has its deadline armed again and keeps its count, as the
                                                                      specification states in section Revision B
a way at count 15 expires while an acknowledgment for it is in flight as for any way: a retransmit of the old ``oldest`` and then the acknowledgment, or the
                                                                      acknowledgment first and no retransmit when it made progress. The deadline is the one that the
                                                                      later of the two armed
===================================================================== ===============================================================================================

Revision D
----------

Revision D is seen at the ports as revision C, except for ID and three mends:

* the first PSN of a new entry (specification, section Send),
* STATUS while the core is in reset (section Core reset alone),
* the timestamp at a core reset alone and at a reset of both domains together, as below.

In revision D a core reset alone steps the timestamp ahead once at edge 5, by the ticks that the specification gives in section Revision D, and the insertion count of every shard restarts at 0. The timestamp then holds while the core is in reset and counts on from the release as above. At a reset of both domains together the timestamp and every insertion count restart at 0, and so does every first-PSN sequence. For this ``presetn`` also enters a synchronizer on ``clk``, which only clears the timestamp, and at power-up ``rst_n`` and ``presetn`` must be low together for at least 8 ``clk`` cycles. The bound on first PSNs spans a core reset alone only within the limit that the specification gives in section Revision D, and never a reset of both domains.

Revision C and the builds before it differ from revision D as the specification gives in section Revision D. Revision D is laid out anew, by the same stages as the ECO build and the 900 MHz grade, and keeps the ECO build's outline, ports and shard pin positions.

========= ================ ====== ====== ============= ========================================================
offset    name             access bits   reset         meaning
========= ================ ====== ====== ============= ========================================================
0x030     ID               ro     [31:0] 0x5544_5204   block identifier
========= ================ ====== ====== ============= ========================================================

Revision E
----------

Revision E is seen at the ports as revision D, except for ID and the timestamp and insertion counts at every reset, which the sections above state (sections Resets, Core reset alone and Both resets). No reset clears them, a core reset takes no step, and power-up needs no overlap of the two resets. Revision D and the builds before it differ from the sections above in these points, as section Revision D gives. Revision E is laid out anew like revision D and keeps its outline, ports and shard pin positions.

========= ================ ====== ====== ============= ========================================================
offset    name             access bits   reset         meaning
========= ================ ====== ====== ============= ========================================================
0x030     ID               ro     [31:0] 0x5544_5205   block identifier
========= ================ ====== ====== ============= ========================================================
