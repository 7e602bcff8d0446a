revision-d: a new layout of revision C's function with three mends, under the derived SRAM derates
==================================================================================================

Working build, commits 287f254 (patch) to 0d483d7 (top port buffer), run
2026-12-26 with ``THREADS=4``: ``make revd-build``, then ``make signoff
THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record``, which signed off the
shard on commit 6116c6a; after the top's fix, the top's sign-off with
``--record`` and ``make checks-revd`` on commit 0d483d7. Run revd-07 then
repeated the whole of ``make signoff`` on a clean checkout (section Clean
checkout).

The change
----------

Revision D's patch applies after revisions B's and C's to a copy of its own
(specification, section Revision D). It mends two faults of function:

* The first PSN repeated for a key inserted again 4,096 insertions after its
  earlier life while a waiting retransmit held the timestamp, and for keys
  inserted first after a core reset, which cleared both the timestamp and
  the insertion count. The shard now adds a 24-bit insertion count to the
  timestamp, and a core reset steps the timestamp ahead past every first
  PSN handed out since the reset before.
* STATUS kept reading 3 through a core reset. The core's reset state now
  crosses to ``pclk`` and holds it at 0.

The SRAM's derates are the ones derived from the kit's scaling
(specification, section SRAM derates), which the released layouts miss
(runs/rel13-derates.rst). Revision D is laid out from synthesis on with them,
by the ECO build's and the grade's stages in build/revd.

Runs
----

=========  =================================================  ===============================================
run        what changed                                        result
=========  =================================================  ===============================================
revd-01    first chain on revision C's RTL as a stand-in,     GDS of both levels; the shard's pins moved
           the SDC changed during it                           (251 of 297 against the freeze)
revd-02    pins set from the freeze's record after the         GDS; 297 pins unchanged
           floorplan
revd-03    revision D's patch                                  GDS; grade +6.4 / +9.8 ps setup at the flow
revd-04    synchronizer found through buffers at the chain     sign-off of the shard failed structure,
           tail                                                equiv and rtl on ``init_done``
revd-05    buffered output's old net renamed                   shard SIGNOFF PASS; top failed electrical on
                                                               ``presetn``
revd-06    top ports buffered after the tree's repairs          top SIGNOFF PASS (below)
revd-07    ``make signoff`` on a clean checkout                 SIGNOFF PASS at both levels, every own check
                                                               passed; DEFs equal to revd-05 and revd-06's
=========  =================================================  ===============================================

In revd-03 sign-off's crossing check (run alone on the top) failed:

.. code-block:: text

   fail synchroniser/u_core_reset.reset_n: u_core_reset.reset_n to u_core_state_sync.stage: stage 1 of 2
   (u_core_state_sync.stage) must feed one flip-flop of its own clock and nothing else, and feeds
   scan_out[32], u_core_state_sync.data_out

The pclk chain ended on the new synchronizer's first stage. The stitch knew
a first stage only by a flop driving its D directly, and the placer had put
slew buffers on the 450 um from the core's reset flop to the west column.
The check now follows D back through single-input cells.

In revd-04 the shard's sign-off failed:

.. code-block:: text

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": init_done
   fail outputs: 1 of 103 outputs differ from the synthesised netlist: init_done

In revision D's netlist ``init_done`` also feeds a gate, so the clock tree
stage gave the port a buffer of its own and moved the port to a new net. The
old net kept the name ``init_done``, and a DEF net named after a port reads
as that port. The stage now renames such a net ``NAME_source``.

Results
-------

In revd-05 the top's sign-off failed one item:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn

``presetn`` now feeds synchronizers in the west and centre columns, and the
clock tree stage's setup repair took out its port buffer and hung an
inverter and the pclk synchronizer's first stage on the port's net. After
that stage's repairs every port whose net reaches logic now gets a buffer
at its pin, kept from later repair; on this top that is ``presetn`` alone.
The shard is unchanged by it (its DEF and GDS checksums equal those that
the shard's sign-off judged).

Results
-------

.. code-block:: text

   SIGNOFF PASS udr_shard-900d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-900d: 30 passed; not applicable: antenna, rebuilt, faults, record

===================================  ===============  ===============
figure (1.111 ns)                    shard            top
===================================  ===============  ===============
setup at SS (sign-off)               +5.7 ps          +5.4 ps
hold at SS and FF (sign-off)         +14.0 ps         +13.6 ps
flat timing, setup SS / hold FF      +5.4 / +13.6 ps
power at TT, bench workload          25.4 mW          210.8 mW (block)
cells                                13,186           26,691
spare gates                          399 (21          779 (41
                                     clusters)        clusters)
SLVT share                           1.4%             1.4%
===================================  ===============  ===============

The flow's own last figures at the grade were +6.4 and +5.4 ps of setup and
+14.0 ps of hold at FF, and the ECO stage at 1.176 ns closed at +10.6 and
+16.0 ps. Before the grade's repair the shard stood at -54.8 ps and the
top at -102.3 ps at 1.111 ns.

Revision D's own checks, all passing: the placed shard's equivalence with
the RTL, the four-state latency run, scan shift through 4 and 33 chains at
the stock-kit stage and at the grade, no banned cell in the grade's
netlists, outline and 297 shard pins as frozen at both stages, SLVT share
1.4% (1,832 of 132,179 cells), shard utilization 50.9%, channels 11.66 um,
static IR drop 1.40% on VDD and 1.64% on VSS (shard and top together), and
the mutant proofs on revision D's copy (12 of 12). Sign-off's mutation
check leaves the same three control survivors as the released RTL (97 and
106 in the shard, 90 at the top).

The shard's sign-off figures of this run were written to runs/signoff.csv
and then dropped with the run's other output when the run was stopped for
the top's fix. Run revd-07 wrote them again. The hold report's flat runs passed (hold +40 ps at SS and +14 ps
at FF in both modes, equal to the top alone), but two of revision D's own
checks failed at first:

.. code-block:: text

   hold census: build/signoff/udr_shard-900d/layout/final.v: assign statements are not handled: assign init_done = output_init_done
   FAIL udr_shim.func.SS: hold at apb_paddr[3] differs by +3.970 ps
   FAIL udr_shim.func.FF: hold at apb_paddr[3] differs by +3.686 ps

The first came from the renamed net of revd-05, which the netlist writer
gives as an ``assign`` to the port. The census now reads a net-to-net
assign as two names of one net (runs/checks-seen-to-fail.rst, section Hold
census) and counts 1,240 hold cells of 13,186 in the shard (3.7% of its
cell area) and 1,413 of 26,691 at the top (2.0%). The second was the plain
constraints' reconvergence credit on a path from ``apb_paddr[3]`` to
``apb_prdata[26]`` without a register, which the source SDC does not give
(runs/handoff-sdc.rst, section Port-to-port paths). With virtual copies of
each clock in the plain files, ``make handoff-900`` in revision D's build
folder passed on commit a4ba08a: the plain constraints within 0.001 ps of
the source SDC, every model at most 3.1 ps optimistic against its block
(limit 5 ps), and both chain files read back by name (33 chains and 29,721
flops at the top).

Coverage exclusion
------------------

The top's configurations excluded udr_apb's ``default: begin`` from
coverage, which also named the read decode's default item. Sign-off's help
says that an exclusion's text is part of the line in coverage's
uncovered.txt, whose line for the write case's item is the file and line,
the module, ``case`` and the source text. Three texts taken from that line
were run with ``signoff run signoff/udr_shim_900d.toml --only coverage`` on
a copy of the configuration (sign-off 1.6d): ``udr_apb.sv:159``, the kind
and source text (``case``, a tab and ``default: begin``), and the whole
line. Each failed with ``this exclusion matches 0 points``, so the command
matches the source text alone and cannot name one of two items of equal
text. The exclusion is removed instead, and coverage passes with the write
case's item counted as uncovered (1 of 463 points at the top of revision D).

Clean checkout (revd-07)
------------------------

A clean clone of commit 977cd05 in its own folder, with build/ linked to an
empty folder, ran ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_RECORD=--record`` on 2026-12-26. While the layout was being built,
the clone was fast-forwarded to a4ba08a, which changes only the hold census
and the plain constraints' writer, and neither had run yet. The run took
99 minutes: 20 for the layout of both levels through the kit update's ECO
and the grade, 15.5 for the shard's sign-off, 44 for the top's and 19 for
revision D's own checks. Nothing failed:

.. code-block:: text

   SIGNOFF PASS udr_shard-900d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-900d: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  flat setup slack, func SS: 0.005 ns (top alone 0.005 ns)
   PASS  flat hold slack, func FF: 0.014 ns (top alone 0.014 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed
   MUTANT PROOFS PASS: 12 of 12 tasks as expected
   PASS sdc within 1.0 ps
   PASS model within 5.0 ps
   udr_shim: SCAN SHIFT PASS: 33 chains, 29721 flops read by name

Both final DEFs are byte for byte those of revd-05 and revd-06, and the
GDS files differ only inside their library and structure date records, and the layout picture is
the committed one. The sign-off figures equal those above: setup +5.7 and
+5.4 ps, hold +14.0 and +13.6 ps, 25.4 and 210.8 mW, with the same three
control survivors (97 and 106 in the shard, 90 at the top). The hold census
counts 1,240 hold cells in the shard and 1,413 at the top. The command's
figures of both levels are in runs/signoff.csv.
