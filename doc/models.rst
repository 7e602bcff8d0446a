Protocol models
===============

The ordering and replay rules of the shim are checked in two Murphi models before the shard's compare, forward and update logic is written. ``model/udr_messages.m`` holds one destination's entry, the remote peer and the lossy network between them. ``model/udr_pipeline.m`` holds one shard cycle by cycle, from the input registers to the write-back, and compares it with a reference table. Both are run by the Rumur model checker (Debian package ``rumur``), whose generated C is compiled with ``-O2 -mcx16``.

``make model`` runs both models with a limit of five minutes each and fails on any property violation, deadlock or time-out. ``make model-bad`` runs broken variants of both models and fails unless each one breaks the property it was built to break. Neither target runs in CI. Sources, verifiers and logs go to ``build/model/``.

Message model
-------------

The model has one key. The transport engine sends into its entry, the sweep expires deadlines and ages the entry out, and a miss re-inserts it with a new first PSN and status SENT_NEW. The entry applies acknowledgments as given in the specification, section Entry and operations: the cumulative PSN is accepted when it lies inside the window, SACK bits are aligned and masked to the window, and leading ones advance ``oldest``. The packet carrying the first PSN of a life is marked, and a retransmission of ``oldest`` carries the mark while ``oldest`` is still that PSN.

The peer keeps the next expected PSN, a receive bitmap and the first PSN of its present life. It answers every packet it accepts, and every duplicate up to one window behind, with an acknowledgment (``ack_psn`` is the next expected PSN, bit i of the SACK field is PSN ``ack_psn`` + i). Packets and acknowledgments travel in two channels that may lose, reorder and, through retransmission, duplicate them.

.. list-table:: Message model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - keys
     - 1
     - 8,192 entries
   * - PSN width
     - modulo 8
     - modulo 2^24
   * - window
     - 2
     - 32
   * - messages in flight
     - 2 each way
     - unbounded
   * - retry limit
     - 1
     - ``RETRY_LIMIT``, 7 after reset
   * - first PSN of a life
     - any free value
     - as the specification gives it (section Send)

Deadlines and ages are not timed. A deadline may pass at any moment while packets are outstanding, and an idle entry may be aged out or evicted at any moment. This covers every timeout setting, including ones shorter than the round trip.

The peer's actions were not given by the specification, so the model settles them as follows:

.. list-table:: Peer actions
   :header-rows: 1

   * - packet
     - action
   * - marked, PSN differs from the remembered first PSN
     - restart at that PSN, clear the bitmap, acknowledge
   * - marked, PSN equals the remembered first PSN
     - handled as an unmarked packet
   * - in ``[expected, expected+window)``
     - accept, acknowledge
   * - 1 to window PSNs behind ``expected``
     - acknowledge again
   * - up to window + 3 PSNs behind
     - drop
   * - anything else
     - drop, and an error when the packet belongs to the peer's own life

The model carries two ghost variables that no hardware holds. Each message records whether it was sent in the entry's present life, and the entry records for each PSN of its window whether the peer has received it in this life.

Properties
~~~~~~~~~~

* The window never exceeds its size, so ``oldest`` never passes ``next``.
* SACK bits are held only inside the window, never for ``oldest`` itself.
* No packet is retired (``oldest`` moves past it) unless the peer received it in this life.
* An acknowledgment sent by a peer still on an earlier life retires nothing.
* An acknowledgment of the present life never lies beyond ``next``.
* A packet of the peer's own life always falls in one of the ranges of the table above.
* The peer never leaves the present life for an earlier one.
* From every reachable state, a state can be reached in which the window is empty and the peer follows the present life (Rumur ``liveness``). This is the deadlock check: as long as the channels deliver, every sent packet is acknowledged or retransmitted until it is.

Assumptions of the clean run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean run needs three assumptions. Without the last two it fails, and both failures are kept as broken variants (see Findings).

* A message of the present life leaves the network once ``oldest`` has moved more than 3 PSNs past it. This stands for a network lifetime far below the time to send 2^24 packets.
* A key is re-inserted only when no message of an earlier life is in flight (``QUIET_REINSERT``).
* The new first PSN differs from the first PSN that the peer remembers, and the first two PSNs of the new life lie outside the range that the peer, still on the earlier life, accepts or acknowledges again (``FRESH_FIRST``).

Pipeline model
--------------

The model is one shard, stepped one clock cycle per rule. Its inputs are what the shard's input registers hold in that cycle: at most one send, one acknowledgment with its order bit (``snd_in_first``) and one sweep. Sends and acknowledgments go to their own queues, and their arrival order goes to an order FIFO. When both arrive in one cycle, the order bit decides which is entered first. An empty queue is bypassed, so a request can reach the issue register in the cycle after it reaches the input register.

.. list-table:: Pipeline stages, for an operation that reads at cycle r
   :header-rows: 1

   * - cycle
     - register
     - work
   * - r
     - ``issue``
     - drives the SRAM read of the set
   * - r+1
     - ``read``
     - SRAM output, replaced by the update register's set when the sets match
   * - r+2
     - ``compare``
     - update of the selected set
   * - r+3
     - ``update``
     - drives the write-back of the whole set

The arbiter starts a read only when the last read was two cycles before, or four or more. It takes the pending sweep when no request waits, or once the sweep has waited four cycles, and otherwise takes the request at the head of the order FIFO. The update register forwards all ways of its set, and it is the only bypass.

The reference is a second table. Every operation that reaches the update stage is applied to it as well, and the pipeline's result and new set must equal the reference's. A separate record of arrivals, kept apart from the order FIFO, checks that requests issue in the order they arrived.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - sets, ways
     - 2, 2
     - 256, 4
   * - keys
     - 2, both in set 0
     - 24 bits
   * - PSN width, window
     - modulo 2, 1
     - modulo 2^24, 32
   * - send queue, acknowledgment queue
     - 2, 2
     - 6, 6
   * - order FIFO
     - 4
     - 12
   * - pending sweep
     - 1, issued with priority after 4 cycles
     - same

Set 1 holds no key and is touched only by sweeps, which checks that nothing is forwarded between different sets. The operations are reduced to what changes the set:

* A send that hits returns SENT and increments ``next``, or STALLED on a full window. A miss inserts the key in the first invalid way, else in the first idle way, and returns SENT_NEW with first PSN 0. Otherwise the result is NO_ENTRY.
* An acknowledgment carries only the cumulative PSN. It is accepted when it lies inside the window and is dropped otherwise.
* A sweep treats every deadline and every idle age as passed. Idle ways are invalidated and the other valid ways are retransmitted.

Properties
~~~~~~~~~~

* The SRAM is never asked to read and write in one cycle.
* Every result and every set written equals the reference's.
* When the pipeline is empty, the SRAM equals the reference table.
* Requests issue in arrival order. Each is taken from the record of arrivals when it issues, so none is lost or applied twice, and the record always holds exactly the queued requests.
* The queues never overflow.
* A pending sweep waits at most five cycles in the arbiter, so it reads no later than seven cycles after it reaches the input register. The bound is tight.
* No deadlock. Rumur reports a state whose only transitions lead back to itself. A liveness property was tried as well, but its proof did not finish within the limit at this size, so it is not used.

Idle fields are undefined: invalid ways, empty pipeline registers and empty queue slots. Without this the model does not finish in five minutes.

Results
-------

The figures below come from ``make model`` and ``make model-bad`` on the 15-core build machine. The clean models run on 4 threads and the broken variants on one, so that their traces are shortest.

.. list-table:: Model runs
   :header-rows: 1

   * - run
     - result
     - states
     - time
   * - ``messages``
     - no error, liveness proved
     - 334,393
     - 5 s
   * - ``messages_revb`` (``LIMIT_OFF``, revision B's retry rule)
     - no error, liveness proved
     - 304,249
     - 4 s
   * - ``pipeline``
     - no error
     - 15,672,405
     - 147 to 159 s
   * - ``messages_reuse`` (no ``FRESH_FIRST``)
     - acknowledgment from an earlier life retires packets
     - 1,206
     - under 1 s
   * - ``messages_stale`` (no ``QUIET_REINSERT``)
     - acknowledgment from an earlier life retires packets
     - 1,222
     - under 1 s
   * - ``pipeline_nobypass``
     - result differs from the reference
     - 307,723
     - 8 s
   * - ``pipeline_readthree`` (read allowed at r+3)
     - SRAM read and write in one cycle
     - 236,821
     - 4 s
   * - ``pipeline_ackfirst`` (acknowledgment queue served first)
     - request issued out of arrival order
     - 4
     - under 1 s

A first pipeline model with three keys, PSN modulo 4 and a window of 2 passed 39 million states without finishing in five minutes, and a liveness proof over 8 million states did not finish either. The sizes above are the result of cutting it down.

Findings
--------

The read phase and the single bypass hold as planned. With a read at r, the write at r+3 and the next read at r+2 or at r+4 and later, the port is never asked for both in one cycle. The update register holds the only write that a later read can miss, so one entry is enough. Removing the bypass or allowing a read at r+3 breaks the model at once.

The first PSN of a new life is the weak point of the message protocol. A first PSN taken from the timestamp alone (``{now[11:0], 12'h000}``) is the same for two lives of one key that start in one tick, and eviction of the oldest idle way under set pressure can remove and re-insert a key well within a tick (850 cycles at the default TICK). ``messages_reuse`` shows the result in nine steps:

#. Life 1 starts at PSN 0. The peer receives it and restarts at 0, expecting 1, and the acknowledgment empties the window.
#. The idle entry is evicted, and the key is inserted again at PSN 0.
#. The peer sees a marked packet whose PSN equals its remembered first PSN, so it takes it as a duplicate and acknowledges it again with ``ack_psn`` 1.
#. The shim accepts the acknowledgment and retires PSN 0 of the new life, which the peer never delivered.

A peer that restarts on every marked packet instead goes back to the start of its life on any late duplicate of the first packet. The peer must therefore be able to tell two lives apart, and the shim must not hand out the same first PSN twice in a row for one key.

``messages_stale`` shows a second path. After a give-up, an old copy of the earlier life's first packet is still in flight when the key is re-inserted, and it reaches the peer before the new life's first packet. The peer starts on it, and its acknowledgment retires the new life's first packet. The shim sets no quiet time before a key can be inserted again, so this case needs a bound on the network lifetime, or a peer that can order lives by their first PSN.

The model leaves the first PSN free and assumes ``FRESH_FIRST``. The block's rule, given in the specification's section Send, adds the shard's insertion count to the timestamp. Each shard's first PSNs then come from one sequence that never goes back at any reset, so two lives of one key get different first PSNs within the bound given there, across resets too. That is the first half of ``FRESH_FIRST``. The second half keeps the new life's first two PSNs out of the range that the peer still accepts for the earlier life, which depends on how far that life ran. The shim no longer holds that once the entry is gone, so the second half stays an assumption on the network and the peer, as ``QUIET_REINSERT`` does.

Decisions
---------

* The write-back writes every way of the set from the update register. Per-way write enables that skip unchanged ways write the same data and are equivalent.
* The bypass compares only the set, not the key, and replaces every way.
* An empty queue is bypassed, and an operation in the input register can move to the issue register in the same cycle.
* A sweep can be issued only in a cycle where a read is allowed. It has priority once it has waited four cycles.
* The top sends no second sweep to a shard until the first has finished its update. This follows from the four retransmit credits that a sweep needs.
* The peer keeps the first PSN of its life, restarts only on a marked packet with a different PSN, acknowledges duplicates up to one window behind, and drops everything else silently.
* A retransmission of ``oldest`` carries the first-packet mark while ``oldest`` is still the first PSN of the life.

Left out
--------

* Timestamps, deadline and age arithmetic. Deadlines and ages pass nondeterministically in the message model and always in the pipeline model's sweeps.
* Retry counting in the pipeline model, and give-up there. The message model covers give-up with a retry limit of 1.
* SACK bits in the pipeline model, which checks forwarding and order, not acknowledgment arithmetic. The message model covers them with a window of 2.
* Victim choice among four ways, NO_ENTRY, and keys in more than one set at a time in the pipeline model.
* The table clear after reset, the retransmit staging queue and the credit loops of the top. The inputs are limited only as the credits would limit them.
* More than one key in the message model. Keys do not share messages, and eviction by another key is modelled as the idle entry being evicted.

Tests from the models
---------------------

Each counterexample is a directed test at the shard ports. Cycles count the shard's input register, so the testbench drives each request on the ports one cycle earlier. ``cfg_now`` is held, and P0 is the first PSN that the specification's section Send gives for the first insertion of the test. Key A and key B map to the same set.

**Forwarding to a read at r+2** (``pipeline_nobypass``)

.. list-table::
   :header-rows: 1

   * - cycle
     - input
     - expected
   * - 0
     - send A and acknowledgment A with ``ack_in_psn`` P0, ``snd_in_first`` 1
     - send reads at 1, acknowledgment at 3
   * - 4
     -
     - ``snd_out`` SENT_NEW, PSN P0
   * - 6
     -
     - no ``evt_ack_drop`` for the acknowledgment

Without forwarding the acknowledgment misses the entry that the send has just inserted and is counted as dropped. The same test file should repeat the pattern with two sends to A one cycle apart (SENT_NEW P0, then SENT P0+1, never two SENT_NEW) and with sends to A and B one cycle apart (B goes to the next way, and a later send to A returns SENT).

**No read at r+3** (``pipeline_readthree``)

.. list-table::
   :header-rows: 1

   * - cycle
     - input
     - expected
   * - 0
     - send A into an empty shard
     - reads at 1, writes at 4
   * - 3
     - acknowledgment A with ``ack_in_psn`` P0+1, and send A, ``snd_in_first`` 0
     - acknowledgment reads at 5, not 4, send reads at 7
   * -
     -
     - SENT_NEW P0, no ``evt_ack_drop``, then SENT P0+1

An assertion bound to the SRAM wrapper must show that a read and a write are never requested in the same cycle.

**Arrival order in one cycle** (``pipeline_ackfirst``)

Key A is inserted and sent to until its window holds 32 packets. In one cycle a send to A and an acknowledgment to A with ``ack_in_psn`` P0+1 arrive with ``snd_in_first`` 1. The send must return STALLED and the acknowledgment must then retire P0. From the same start with ``snd_in_first`` 0, the acknowledgment goes first and the send returns SENT with PSN P0+32.

**Sweep under load** (pipeline model bound)

Both request queues are kept full with requests to one set, and a sweep of another set arrives in cycle c. The sweep must read no later than cycle c+7, which the test sees as ``swp_done`` no later than c+10.

**First PSN of a re-inserted key** (``messages_reuse``)

Within one tick, A is inserted and acknowledged up to ``next``, so it is idle. B, C and D of the same set are inserted and left with one packet outstanding. A send to E evicts A. E is then acknowledged to idle, and a send to A evicts E and returns SENT_NEW. The testbench compares both SENT_NEW PSNs for A with the first-PSN rule of the specification, which gives P0 and P0 + 5 here, where a first PSN from the timestamp alone gives P0 twice (the hazard described under Findings). A further test should hold ``cfg_now`` across 4,096 insertions of the shard between the two lives, which must then start 4,096 apart.
