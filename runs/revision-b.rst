revision-b: spare cells in the grade (revision A) and the metal-only change (revision B)
========================================================================================

Working build, commits 8081bef (spare stage) to ccfafad (make rules), run
2026-12-25 with ``THREADS=4``. The same layouts were built again by the
release run (release-1.2), which the figures there come from.

Slack at revision B's registers before the spares
-------------------------------------------------

Measured on the grade as released, at SS (setup) and FF (hold), with the
grade's constraints and its final extraction, before any cluster was placed.
Revision B changes only the update stage, which has room; the compare stage,
which computes give-up and retransmit, sets the shard's +7 ps and is not
touched.

=======================================  ==============  ============
endpoints                                setup (ps)      hold (ps)
=======================================  ==============  ============
valid bit of each way (``update_ways``)  +370 to +508    +22 to +38
``update_retransmit[3:0]``               +516 to +554    +66 to +120
``update_write[3:0]``                    +234 to +412    +72 to +100
``swp_rtx_count``, ``evt_giveup_count``  +460 to +532    +67 to +90
=======================================  ==============  ============

Revision A
----------

The spare stage (``3_spares``) runs between the grade's repair and finish.
The first clusters go to the centre of the change's 22 shard registers (three
clusters) and of the top's two APB read-data port buffers (one), then more
until no logic cell lies farther than 22 um (shard) or 30 um (top) from a
cluster. From ``make spares-report-grade``:

=====================================  ================  ================
figure                                 shard             top
=====================================  ================  ================
clusters, each with one ``TIELOx1``    19                41
spare gates                            361 (3.0%)        779 (2.9%)
area with tie cells                    36.3 um2          78.3 um2
leakage at TT with tie cells           48.1 nW           103.9 nW
utilization without, with spares       50.15%, 50.39%    75.37%, 75.42%
largest distance to each type          19.7 to 20.5 um   28.6 to 29.7 um
=====================================  ================  ================

Each type's count is 19 or 38 in the shard and 41 or 82 at the top
(specification, section Spare cells). The top's utilization counts the
shards as macros. The stage moved no placed cell and changed no slack by
more than 0.3 ps:

.. code-block:: text

   spares: 19 clusters, the first at revision B's 22 cells, every logic cell within 22 um of one
   spares: 380 added 0 resized 0 swapped 0 moved 0 removed, 19 nets to route
   spare cells placed: slow setup 6.7 ps hold 30.3 ps fast setup 280.1 ps hold 13.8 ps

A first version of the plan held a spare ``DFFHQNx1`` in each cluster with
its clock at the tie cell. Sign-off's constraint check failed it ("19
register clock pins have no clock"), so the plan has no spare flop.

Sign-off of revision A on this build: SIGNOFF PASS for ``udr_shard-900``
(setup +7.2 ps, hold +8.9 ps) and ``udr_shim-900`` (+6.0, +10.0 ps), power
211.16 mW at TT on the bench workload against 211.2 mW without spares.

Revision B: three attempts at the shard's timing
------------------------------------------------

The patch (``flow/revb``) finds the released gates around the change by
query from the flops that it changes, takes spare gates, moves their inputs
from the tie net to logic nets and the changed loads onto their outputs, and
routes the changed nets again. Equivalence with revision B's synthesized
netlist, sign-off's ``equiv``, passed at both levels from the first layout.
Setup at SS in the flow's own extraction:

=======  =====================================================  ==========
attempt  patch                                                  shard WNS
=======  =====================================================  ==========
1        the limit decode (``NOR4xp25``) drove its twelve        -821.8 ps
         loads, and every gate came from the spare nearest
         its flop, in seven clusters
2        gates from the three clusters placed for the change,   -58.9 ps
         the decode buffered by a spare ``BUFx4``, and the
         swept retransmit fed to both the request and the
         counts' adders
3        the adders read the flags through an ``OA21`` (for     +5.8 ps
         the retransmit count) and an ``OR2`` (give-up
         count), off the sweep's path, as in revision A
=======  =====================================================  ==========

In attempt 2 the worst path ran from ``compare_valid`` through the sweep's
buffer, the swept retransmit and the new ``AOI22`` into the count's adder,
where revision A had the flag alone. The adders' result is gated by the sweep
later in any case, so attempt 3 feeds them the flags, and the shard's worst
path is again the compare stage's (``u_issue.read_forward`` to
``compare_bitmap``).

The patch as built, from the stage's log (shard, way 0; ways 1 to 3 alike):

.. code-block:: text

   patch: revb_limit_15 = NOR4xp25 spare_c00_nor4_1 (A _00335_ B _00336_ C _00337_ D _00338_)
   patch: revb_no_limit = BUFx4 spare_c02_buf_1 (A revb_limit_15)
   patch: revb_limit_below_15 = INVx1 spare_c00_inv_2 (A revb_limit_15)
   patch: revb_swept_giveup_0 = NOR2x1 spare_c00_nor2_2 (A net785 B _00177_)
   patch: revb_valid_0 = AO21x1 spare_c00_ao21_2 (A1 revb_swept_giveup_0 A2 revb_no_limit B _07594_)
   patch: revb_giveup_n_0 = OR2x2 spare_c00_or2_2 (A _00177_ B revb_no_limit)
   patch: revb_request_n_0 = AOI22x1 spare_c01_aoi22_2 (A1 _04600_ A2 _04600_ B1 revb_swept_giveup_0 B2 revb_no_limit)
   patch: revb_retransmit_n_0 = OA21x2 spare_c00_oa21_2 (A1 _00177_ A2 revb_limit_below_15 B _00170_)
   revision B patch: 0 added 0 resized 0 swapped 0 moved 0 removed, 51 nets to route
   patch: revb_read_data_0 = AND2x2 spare_c00_and2_1 (A net190 B _08632_)
   patch: revb_read_data_1 = AOI22x1 spare_c00_aoi22_1 (A1 _08641_ A2 _08632_ B1 net112044 B2 net112044)
   revision B patch: 0 added 0 resized 0 swapped 0 moved 0 removed, 8 nets to route

=====================================  ==================  ==================
figure                                 shard               top
=====================================  ==================  ==================
spare gates used, all in the change's  23: 4 each AO21,    2: AND2, AOI22
clusters                               AOI22, NOR2, OA21,
                                       OR2, 1 each BUFx4,
                                       INVx1, NOR4xp25
spare gates left                       338                 777
flow slack, setup / hold               +5.8 / +13.8 ps     +6.0 / +12.9 ps
masks that differ (``masks-revb``)     M1 to M5, V1 to V4  M1 to M7, V1 to V6
base layers changed                    none                none
=====================================  ==================  ==================

The top's masks include the merged shards, so they carry the shard's change
at every position. The router re-routed some neighbours of the changed nets,
so M2 to M5 differ across most of the shard, not only next to the patch.
Holding those wires (routing the changed nets alone in a scratch copy with the
others fixed) would cut the area of each mask's change, but not the list of
masks, since the patch's own nets use M1 to M5. That was not tried.

After revision B the top's one cluster at the APB column has no ``AND2`` left,
and the farthest logic cell of the top lies 70.6 um from a free ``AND2``.

Revision B: opens at the top
----------------------------

The first whole sign-off of ``udr_shim-900b`` on this build failed routing,
LVS and parasitics on four nets of the top's patch, all in the APB column:

.. code-block:: text

   fail opens: 4 of 27697 signal nets open: _08632_ (spare_c00_and2_1/B on M1 at 5.643 19.035 um
   does not reach _19446_/C), net112044 (...), net190 (...), revb_read_data_0 (...)

The router's own report listed the same four opens, and the patch had not
read it. Routing the four nets again from their guides left them open. With
the wires of every net with a pin on a cell near the opens taken out as
well, the window routed clean. The patch now does that for each open, 4 um
round it, for at most three rounds, and stops if any violation is left, and
the finish fails on any violation in its own check. At the top one round
took out 411 nets' wires; routing, LVS, parasitics, frozen, equiv and
structure then passed (``--only``), and the flow's hold at FF moved from
+12.0 to +12.9 ps. The shard had no open and is unchanged. The other
sign-off failures of both revision B configurations on this build were
``record`` (no row in runs/signoff.csv before a ``--record`` run) and, for
the top, ``levels`` (the shard's report said FAIL for that reason). The shard
gave setup +6.3 ps and hold +8.9 ps.

Not run or not met here
-----------------------

* The deadline of a kept entry is not armed again (specification, section
  Revision B), so the entry is due, and retransmitted every sweep round, for
  2,048 ticks out of every 4,096. Arming it would take a select of the 12-bit
  deadline in each way (two more spare gates a way), and was not done.
* Revision B's hold report and hand-off were run only in the release run.
