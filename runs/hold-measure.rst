hold-measure: hold margins of the shard and the top's ports
===========================================================

The shard repairs hold to a margin of 25 ps, and the top's back end repairs
its north and south ports against an outside hold of 60 ps (inputs) and 70 ps
(outputs). Before the 900 MHz grade, we measured what these margins buy, on
both builds. Every figure below was measured on the release-1.0 databases
(the read-only copy of the release build), with::

   make -j3 hold-report-eco hold-report-frozen BUILD=<release build> CHECKS=<scratch>/checks

``scripts/hold.mk`` defines ``hold-report-NAME`` through the macro
``hold_build`` (sign-off folders of both levels, the shard views, the kit and
an environment such as ``CLK_PERIOD_PS=1111``). Each mode and corner is one
session of ``scripts/hold_timing.tcl``: the shard alone and the top alone in
openroad, read as sign-off reads them, and the flat design in sta, as the
project's flat timing reads it (both netlists, ``read_spef -path`` per shard,
the top's SDC). Every session reads the SPEF before the SDC, as sign-off
does. The release's flat timing read the SDC first, which moves only the
top's port reference, so the flat sessions were run in that order too and
both are given below. ``scripts/hold_report.py`` compares the tables and
``scripts/hold_census.py`` counts the hold cells.

Agreement with sign-off
-----------------------

Every alone session gave sign-off's worst hold exactly:

===============  =========  =========  ==========  ==========
worst hold (ps)  shard SS   shard FF   top SS      top FF
===============  =========  =========  ==========  ==========
ECO              65.90      25.47      39.84       12.20
frozen           63.11      24.95      34.51       10.57
===============  =========  =========  ==========  ==========

Flat worst hold, read in the release's order (SDC first): ECO 41.33 (SS)
and 12.39 ps (FF), frozen 31.34 and 10.57 ps, against 41.3, 12.4, 31.4 and
10.5 ps in the release's flat timing.

Func and shift gave the same hold figures everywhere, because the SI and D
checks are timed in both modes.

Shard hold, flat against alone
------------------------------

Every hold endpoint of the shard (6,050 launched by a register or the SRAM,
186 by an input port, 107 output checks) was compared with the same endpoint
at each of the eight positions. The output checks are compared with the
worst path through the shard's output pin into the top. The worst flat minus
alone difference, in ps, ECO build, func mode (shift is identical):

========  ========  ======  ======  ========  ======  ======
position  SS                        FF
--------  ------------------------  ------------------------
shard     register  port    output  register  port    output
========  ========  ======  ======  ========  ======  ======
0         -0.04     +20.50  +113.7  -0.07     +1.73   +83.0
1         -0.14     +66.89  +111.1  -0.19     +44.42  +83.9
2         -0.03     +16.65  +5.9    -0.07     -2.16   +25.9
3         -0.13     +47.61  -77.4   -0.18     +1.97   -18.1
4         -0.14     +66.35  -81.7   -0.20     +7.48   -21.8
5         -0.04     +35.39  -15.1   -0.08     +7.41   +11.3
6         -0.11     +75.40  +85.9   -0.17     +23.89  +64.3
7         -0.03     +27.60  +89.0   -0.07     +9.73   +63.1
========  ========  ======  ======  ========  ======  ======

The frozen build gives at worst -0.19 ps (register), -0.55 ps (port,
position 2, FF) and -95.5 ps (output, position 4, SS). With the SDC read
first, as in the release's flat timing, only the port column moves: its
worst becomes -8.31 ps (ECO) and -7.89 ps (frozen), at the same endpoint.
At the shard's ten worst alone endpoints the difference is 0.00 ps for those
launched by a register and +72 to +292 ps for the input ports (ECO, FF).

A register-to-register path sees no difference, because everything that the
top adds is common to launch and capture. In the flat path to
``u_compare.compare_bitmap[8]/SI`` (shard 0, FF) the clock reaches the
shard's pin 198 ps (early) and 224 ps (late) later than alone, through
``clk_shard_root`` and ``clk_shard_west``, and clock reconvergence pessimism
removal gives back 42.3 ps instead of 17.0 ps. Launch, capture and removal
cancel to within 0.2 ps, and the slack is 26.41 ps in both. The slew at the
shard's first clock buffer is 65 to 134 ps flat (43 ps alone, from the
BUFx4 driving cell), but that buffer regenerates it, and its own delay lies
on the common path.

The port checks differ by construction. Alone, an input counts from the
shard's mean clock arrival with a minimum delay of 0. Flat, the functional
inputs are launched by the top's dispatch registers one wire cycle away
(+70 ps and more), and the first flop of the shard's scan chain 1 by the
block's own ``scan_in`` port, counted from the top's reference register.
That reference is the only cause of the negative cases
(``u_issue.u_send_queue.entries[5][32]/SI`` of shard 2, flat slack 33.5 ps),
and it moves with the pick of that register. Likewise the outputs: alone
they end at the shard's own mean arrival, flat at a top register. The
largest loss, ``scan_out[1]`` of shard 4 into the top's chain at SS, still
leaves 54.7 ps (42.4 ps at FF).

We found no endpoint that flat timing reads 4 to 6 ps worse than the shard
alone for a reason inside the shard. The 25 ps margin is therefore not
needed for that.

Top port paths
--------------

The worst path of every input and output of the top was taken at each mode
and corner, top alone (its Liberty shard views, as sign-off) and flat
(``ports.tsv`` holds all 2,652 lines). Func mode, ECO build, in ps:

===========  ==========  ==========  =========  ==========  ============  ===========
interface    FF hold     FF hold     SS setup   SS setup    hold cells,   FF hold,
             alone       flat        alone      flat        worst SS      alone,
                                                            setup path    no cells
===========  ==========  ==========  =========  ==========  ============  ===========
north in     83.33       88.22       127.86     154.11      379.3         -29.0
north out    135.17      130.28      236.74     210.49      299.8         +40.5
south in     77.57       82.47       13.61      39.86       381.1         -45.4
south out    131.95      127.05      129.72     103.47      255.3         +40.3
===========  ==========  ==========  =========  ==========  ============  ===========

The frozen build reads 77.56, 128.24, 72.15 and 127.45 ps of FF hold alone
and 133.42, 244.18, 25.74 and 147.11 ps of SS setup. Its worst setup path,
``ack_sack[16]`` into the skid buffer, carries 360 ps of hold cells at SS.
The outputs would hold without any hold cell (+40 ps at FF), so the 90 ps of
hold cells on each of their worst paths come from the 70 ps outside hold
alone.

The port budgets count from the register that ``at_mean_arrival`` picks.
Alone it picks among the top's own registers, flat among all of them:

======  ======  ==================================================  ==========  =================================================  ==========  ======
build   corner  top alone                                           early (ps)  flat                                               early (ps)  inputs
======  ======  ==================================================  ==========  =================================================  ==========  ======
ECO     SS      u_merge.g_lane[4].u_result_buffer.ring_data[1][2]   513.0       g_shard[1] u_retransmit.slot_key[49]               492.4       -20.6
ECO     FF      u_merge.g_lane[2].u_result_buffer.ring_data[3][20]  303.9       g_shard[2] u_update.update_ways[294]               308.8       +4.9
frozen  SS      u_merge.g_lane[1].u_result_buffer.ring_data[0][33]  500.1       g_shard[4] u_retransmit.slot_key[73]               470.3       -29.8
frozen  FF      u_merge.g_lane[1].u_result_buffer.ring_data[6][28]  296.6       g_shard[6] u_issue.issue_op[62]                    295.2       -1.5
======  ======  ==================================================  ==========  =================================================  ==========  ======

Input hold slack moves by the offset in the last column, and output hold
slack by its negative, which the per-port medians confirm (-20.64 and
+20.64 ps, ECO SS). The shards' registers are reached earlier than the
top's at SS (flat register mean 529.0 against 552.4 ps, ECO) and a little
later at FF (330.9 against 325.6 ps). With the SDC read before the SPEF, as
in the release's flat timing, the flat pick was ``g_shard[0]``'s
``u_compare.compare_ways[129]`` at SS and ``u_issue.u_ack_queue.entries[2][0]``
at FF, 13 to 14 ps away from the extracted mean, and the input offsets were
-33.6 and -1.2 ps (ECO) and -43.5 and -8.8 ps (frozen). These are the
figures behind the 15 ps shortfall at SS that set the present 60 ps.

Hold-cell census
----------------

Hold cells are the HB masters, plus the buffers that hold repair placed
(instance names ``hold*``). Area is the LEF size and leakage the Liberty's
state-independent value of the standard cells, at TT and SS:

=================  =============  =============  ===============  ===============
figure             shard ECO      shard frozen   top ECO          top frozen
=================  =============  =============  ===============  ===============
cells              15,361         14,480         27,627           27,245
HB masters         3,248          2,349          2,159            1,763
named hold*        3,911          3,032          2,111            1,730
hold cells, all    3,912 (25.5%)  3,033 (20.9%)  2,316 (8.4%)     1,925 (7.1%)
area (um2)         249.5 (11.4%)  198.1 (10.1%)  159.3 (3.3%)     136.6 (3.0%)
leakage TT (nW)    251 (2.4%)     209 (2.1%)     128 (0.6%)       109 (0.5%)
leakage SS (nW)    3,466 (3.9%)   2,876 (3.5%)   1,750 (1.0%)     1,486 (0.8%)
=================  =============  =============  ===============  ===============

The shares are of the level's standard cells. Each shard's four SRAMs add
516 uW of leakage. In the shard, 2,227 hold cells (ECO; 2,120 frozen) sit on
1,900 scan links (1,875) between a flop's QN and the next flop's SI, and
1,685 (913) on functional paths. The scan links were timed at FF in shift mode.
Taking the chain's delay off the slack, the links that would fall below a
margin, and the cells that they need, are:

=========  ==================  ==================  ==================
margin     links short (ECO)   cells needed (ECO)  cells needed
(ps)       (by skew alone)     (by skew alone)     (frozen)
=========  ==================  ==================  ==================
0          5 (3)               8 (4)               10
5          19 (15)             23 (15)             41
10         139 (135)           143 (135)           237
15         460 (455)           467 (455)           714
25         1,828 (228)         1,932 (232)         2,059
=========  ==================  ==================  ==================

Capture clocks arrive later than launch clocks by -1.1 to +21.1 ps (median
5.3 ps). Up to 15 ps almost every short link is short only because of that
skew, so a tree that balances neighbouring flops would need still fewer.

Proposals
---------

* Shard hold margin 5 ps. Register-to-register hold differs by at most
  0.2 ps between flat and alone at every position, mode and corner of both
  builds. The worst difference of any shard check is 2.2 ps (ECO, the first
  scan flop of shard 2, fed by the block's ``scan_in``), which 5 ps covers
  with room for the 1 ps by which sign-off reads the last repair. Scan links
  would then need 23 hold cells in place of 1,932. Should the flat timing
  keep its old order, that check differs by 8.3 ps, and 10 ps would be
  needed (143 cells).
* Top outside hold 30 ps at the inputs and 10 ps at the outputs, in place of
  60 and 70 ps, with the repair margins unchanged. The inputs lose 20.6 ps
  (ECO) and 29.8 ps (frozen) against the flat reference at SS and at most
  1.5 ps at FF. The outputs lose only at ECO FF (4.9 ps) and gain elsewhere.
  One value serves both corners, because the minimum input delay of the SDC
  has no corner, so the inputs are set by SS. The outputs would then need no
  hold cell, since they keep +40 ps without any.
* Both figures assume the flat timing reads the SPEF before the SDC, as
  sign-off does. Read the other way, the inputs lose up to 43.5 ps.

Not checked
-----------

* TT, and the grade's 1111 ps period: the scripts take ``CLK_PERIOD_PS``
  but were run only at 1176 ps.
* The flat sessions run in the standalone timer, whose ``at_mean_arrival``
  also counts the 32 SRAM clock pins, which the layout tool's and
  openroad's leave out. In the SDC-first order its worst slacks matched the
  release's flat timing within 0.1 ps. In the SPEF-first order they read
  39.84 and 12.20 ps (ECO) and 31.34 and 10.57 ps (frozen).
* A slack without hold cells is the slack less the delay of the cells on the
  worst path; the changed loads and wires are not modelled. Functional hold
  cells were not sized against the margins.
* No layout was changed, and no repair was run at the proposed margins.

Hold report in sign-off
-----------------------

The grade's hold-cell and port-path figures in release-1.1 came from a
``make hold-report-grade`` on the working build, outside the release run.
``make signoff`` now runs that target among the grade's steps, after
``targets-grade``, so the figures come from the release run and stay in its
build folder (``build/checks/hold-grade``). The step fails when the report
can't be made, and the run then fails at its end like any other step.

``hold_build`` in scripts/hold.mk now takes a build by its folder: the name
of the target, the folder under build/udr_shard and build/udr_shim
(``grade900``), the suffix of its sign-off configurations (``-900``), the kit
and the environment of every session. Another build is one more line.
Revision B has its line already: ``hold-report-revb`` reads
build/udr_shard/revb and build/udr_shim/revb as signed off in
build/signoff/udr_shard-900b and udr_shim-900b, at 1111 ps, and fails until
they exist. Three faults were mended on the way:

* A finished session was never run again, whatever changed. Every session
  now depends on a stamp of its inputs (sign-off's netlists and SPEF, the
  shard's abstract and models, the constraints and the timing script).
* The stamp first runs scripts/signed_off.py, which fails unless each
  level's DEF in the build folder is among the inputs of its sign-off run
  with the same checksum. Without it, the working build's grade sign-off
  folder, left from an earlier grade layout (758 delay cells in the shard's
  netlist against 474), would have been measured in place of the released
  layout.
* The rule that made each flat session wait for the shard session of the
  same mode and corner was a pattern rule without a recipe, which make
  ignores. Under ``-j`` a flat session could start on a missing or stale
  table of shard endpoints. The dependency is now explicit.

scripts/hold_report.py also fails now where a clock table lacks a line or
where the top's tables hold no constrained port path for a mode and corner.
Before, a port table cut to its header passed and left that mode and corner
out of the summary.

Run on the release-1.1 build folder (read-only), 2026-12-25, commit 58f7f35
with this change in the working tree::

   make -j2 THREADS=2 BUILD=/var/cache/udr-rel11-build CHECKS=<scratch>/checks hold-report-grade

It took 2.5 minutes for the shard and top sessions and 14 minutes for the
four flat ones, beside other jobs on the machine. Every table and summary
equals byte for byte the working build's of 07bd416, from which
grade900-eco takes its figures (510 and 1,214 hold cells, shard and top):

.. code-block:: text

   hold timing: shard func SS hold 21.32 ps, 6343 endpoints
   hold timing: top func FF hold 10.08 ps, 16801 endpoints
   hold timing: flat func FF hold 10.08 ps, 65201 endpoints
   udr_shard (udr_shard): 510 hold cells of 11952 (4.3%), 34.88 of 1967.06 um2 (1.8%)
   udr_shim (udr_shim): 1214 hold cells of 26519 (4.6%), 82.01 of 4722.02 um2 (1.7%)

Seen to fail:

* ``make hold-report-revb`` in the working build: ``signed off: no inputs
  in build/signoff/udr_shard-900b/report.json``.
* ``make hold-report-grade`` in the working build: ``signed off:
  build/udr_shard/grade900/udr_shard.def differs from the file that
  build/signoff/udr_shard-900 judged``.
* scripts/hold_report.py on copies of the release run's tables, with the
  top's func SS port tables cut to their header (``func SS: no constrained
  port path in the top's tables``), a reference line taken out of a clock
  table, and an endpoint table cut short.

The step itself was not run inside ``make signoff``, which was not run.
