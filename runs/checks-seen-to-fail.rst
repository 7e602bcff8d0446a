Project checks seen to fail
===========================

Each of the project's own checks was run on the release-01 build (a clean
clone of commit 9dcc422) and on a copy of one of its inputs with one fault
put in. The commands are those of scripts/checks.mk, the Makefile and
flow/layout.mk, pointed at the copy through make variables (``make TARGET
VAR=path``) or, where the recipe has prerequisites that would rebuild, run
as the recipe's own lines. Below, R is the build folder of release-01 and B
is build/h-checks/bad, where the copies were made. Every check passed on the
release build and failed with a non-zero exit on its copy, after the fixes
listed at the end. The banned-cell count is the exception, because the
Makefile runs it without a limit (see Banned cells).

==========================  ======================================  ======  ======
check                       fault put in                            good    bad
==========================  ======================================  ======  ======
scan shift, shard           one scan input tied low                 pass    fail
floorplan, top              send pin moved off the centre           pass    fail
floorplan, top              shard 5 raised 2.16 um                  pass    fail
floorplan, top              shard 1 placed R0 instead of MY         pass    fail
floorplan, top              top chain cut after shard 3             pass    fail
floorplan, top              chain 12's scan_out moved 200 um        pass    fail
SLVT share                  every RVT shard cell made SLVT          pass    fail
shard utilization           outline 6.48 um lower (too high)        pass    fail
shard utilization           outline 2.16 um higher (too low)        pass    fail
channels                    shard 0 moved 1 um west                 pass    fail
IR drop sum                 top VDD drop 0.95 to 2.85%              pass    fail
banned cells, at most 0     one INVxp33 inserted                    pass    fail
outline and pin record      snd_in_valid one M4 track north         pass    fail
flat timing                 core clock 1,176 to 1,150 ps            pass    fail
four-state run              snd_req_ready X after reset             pass    fail
==========================  ======================================  ======  ======

Scan shift
----------

The scan input of ``age_limit[0]`` (chain 1 of the shard) was tied low in a
copy of the final netlist::

   sed '42647s/\.SI(net3239));/.SI(1'"'"'b0));/' R/udr_shard/final/udr_shard.v > B/udr_shard.chain_cut.v
   make scan-shift-shard SHARD_CHECK_NETLIST=B/udr_shard.chain_cut.v \
       SHARD_STITCH_LOG=R/udr_shard/place/logs/4_scan_stitch.log CHECKS=build/h-checks/bad

.. code-block:: text

   good  SCAN SHIFT PASS: 4 chains
   bad   chain 1: 691 flops, 65 bits checked, 28 wrong
         1 of 4 chains failed

Floorplan
---------

Each fault was put into a copy of the placed top, and the two lines of the
``check-floorplan`` recipe were run on the placed shard and the copy. The
check reads the flow's floorplan settings, so it was run from a folder whose
flow/ is that of commit 9dcc422, the settings that built release-01.

.. code-block:: text

   sed '44724s/( 469116 183558 )/( 269116 183558 )/'   udr_shim.def > udr_shim.place.pin_moved.def
   sed '26415s/( 600480 12960 )/( 600480 15120 )/'     udr_shim.def > udr_shim.place.shard_off.def
   sed '26411s/) FN ;/) N ;/'                          udr_shim.def > udr_shim.place.orient.def
   sed '225726s/ ( u_ack_skid[^)]* SI )//'             udr_shim.def > udr_shim.place.top_chain_cut.def
   sed '44440s/( 443676 42 )/( 643676 42 )/'           udr_shim.def > udr_shim.place.scan_pin_moved.def

   python3 scripts/check_floorplan.py --level shard --lef-dir $PLATFORM_DIR/lef R/udr_shard/place/udr_shard.def
   python3 scripts/check_floorplan.py --level top --lef-dir $PLATFORM_DIR/lef \
       --shard-lef R/udr_shard/views/udr_shard.lef --shards 8 B/udr_shim.place.pin_moved.def

.. code-block:: text

   good         floorplan check passed   (both levels)
   pin moved    FAIL  pins by edge: ...: 1, first ['snd_req_valid(269.1,183.6)']
   shard off    FAIL  shards in one row
                FAIL  no cell within 1.08 um of a shard: 3, first ['load_slew114021', ...]
   orientation  FAIL  west shards MY and east shards R0: FN N FN FN N N N N
   chain cut    FAIL  chain g_shard[3].u_shard/scan_out[0] ends at scan_out[12]: 0 flops, ends at None
                FAIL  every scan flop on exactly one chain: 225 off chains, 0 on two
   scan pin     FAIL  pins by edge: ...: 1, first ['scan_out[12](643.7,0.0)']

Targets and the outline record
------------------------------

All ran as ``make TARGET`` with SHARD_CHECK_DEF, TOP_CHECK_DEF,
SHARD_SIGNOFF and TOP_SIGNOFF set to the release build, and one of them
replaced by the copy. The shard's COMPONENTS are lines 956 to 50913 of its
final DEF.

.. code-block:: text

   sed -E '956,50913s/^( +- \S+ \w+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' udr_shard.def > udr_shard.slvt.def
   awk '$1 == "ROW" && $5 >= 149040 {next} {sub(/\( 98064 155520 \)/, "( 98064 149040 )"); print}' \
       udr_shard.def > udr_shard.util_high.def
   awk '{sub(/\( 98064 155520 \)/, "( 98064 157680 )"); print}
        /^ROW ROW_575_4 / {for (k = 0; k < 8; k++) printf "ROW ROW_EXTRA_%d asap7sc7p5t 0 %d %s DO 1816 BY 1 STEP 54 0 ;\n",
            k, 155520 + 270 * k, (k % 2 ? "FS" : "N")}' udr_shard.def > udr_shard.util_low.def
   sed '615925s/( 14688 12960 )/( 13688 12960 )/' udr_shim.def > udr_shim.channel.def
   sed 's/"0.95329 % (at most 2.5)/"2.85329 % (at most 2.5)/' R/signoff/udr_shim/report.json > B/ir_top/report.json
   sed '53090s/( 42 38556 )/( 42 38604 )/' udr_shard.def > udr_shard.pin_track.def

.. code-block:: text

   target-slvt           good  PASS  SLVT share, all levels (8 shards), at most 35%: 1.9% (2749 of 143533 cells)
                         bad   FAIL  SLVT share, shard, at most 35%: 95.0% (13782 of 14512 cells)
   target-utilization    good  PASS  shard utilization 50 to 52%: 50.2% of 15251 um2
                         high  FAIL  shard utilization 50 to 52%: 52.4% of 14615 um2
                         low   FAIL  shard utilization 50 to 52%: 49.5% of 15463 um2
   target-channels       good  PASS  plain channels between shards at most 12 um: 11.66 11.66 11.66 11.66 11.66 11.66 um
                         bad   FAIL  plain channels between shards at most 12 um: 12.66 11.66 11.66 11.66 11.66 11.66 um
   target-ir             good  PASS  static IR drop on VDD, shard and top together, at most 3%: 1.18% (shard 0.23%, top 0.95%)
                         bad   FAIL  static IR drop on VDD, shard and top together, at most 3%: 3.08% (shard 0.23%, top 2.85%)
   frozen-outline-check  good  PASS  shard pins as frozen: 297 pins, 0 changed
                         bad   FAIL  shard pins as frozen: 297 pins, 1 changed, first ['snd_in_valid']

Before the lower bound was added, the low outline passed (``PASS  shard
utilization at most 52%: 49.5% of 15463 um2``).

Banned cells
------------

The ``banned-cells`` target runs the count without ``--max``, so it reports
banned cells and never fails on them. On the release synthesis netlists it gives 5,219 banned of
9,774 instances in the shard and 6,979 of 18,596 in the top, with exit 0. The
limit that the ECO must meet is none at any level, so the count was run with
``--max 0`` on a copy of the final shard netlist in which every banned master
was renamed to its allowed twin, and on the same copy with one instance
inserted before ``endmodule``::

   INVxp33_ASAP7_75t_R eco_probe (.A(clk), .Y());

.. code-block:: text

   good  B/udr_shard.clean.v: 0 banned of 14512 instances
   bad   B/udr_shard.clean_plus_inv.v: 1 banned of 14513 instances
         banned_cells.py: 1 banned instances, at most 0 allowed

An inserted ``AO333x1`` failed the same way with the working tree's
banned_cells.py, which now counts AO333 and OA333 as well. The version of
9dcc422 counted only AOI333 and OAI333.

Flat timing
-----------

The flat timing script reads constraints/ from the folder that it runs in, so
``make flat-timing`` ran in a folder that links the checkout's files and
holds a copy of constraints/ with the tightened SDC::

   sed -i '4s/-period 1176 /-period 1150 /' constraints/udr_shim.func.sdc

.. code-block:: text

   good  flat timing: func SS setup 17.9 ps, hold 22.5 ps
         PASS  flat setup slack, func SS: 0.018 ns (top alone 0.019 ns)
   bad   flat timing: func SS setup -8.1 ps, hold 22.5 ps
         FAIL  flat setup slack, func SS: -0.008 ns (top alone 0.019 ns)

Four-state run
--------------

In a copy of the latency run's VCD, the rise of ``snd_req_ready`` at
347,508 was made an X::

   sed '20647s/^1p$/xp/' R/xcheck/latency.vcd > B/latency.ready_x.vcd
   python3 scripts/xcheck_vcd.py B/latency.ready_x.vcd udr_tb.dut

.. code-block:: text

   good  xcheck: 6 control outputs known after reset, until 2266152
   bad   xcheck_vcd.py: snd_req_ready is x at 348096, after rst_n ended at 37932

Fixes
-----

The top floorplan check failed on the good top with two faults of its own,
both against the scan plan of the specification:

.. code-block:: text

   FAIL  pins by edge: ...: 64, first ['scan_in[0](114.1,0.0)', 'scan_in[10](333.6,0.0)', ...]
   FAIL  every scan flop on exactly one chain: 7201 off chains, 0 on two

The shard chains' scan pins stand on the south edge beside each shard, but
the check wanted every ``scan_`` pin on the west edge. It now holds pins of
chains below 4N to the south edge within 12 um of their shard's pin edge,
and ``scan_en`` and the ``pclk`` chain to the west. The top's ``clk`` flops
follow the shard chain, from the shard's ``scan_out`` pin to the chain's
port, but the check traced each chain only up to the shard. It now traces
that second part as well.

The shard utilization check held only the upper side. It now also fails
below 50%, as the specification derives in its Floorplan section.

The SRAM row check of the shard now allows the ``sram_corridor`` setting
above the row. That setting is new in the working tree's floorplan and is
zero in release-01.

Not checked
-----------

* The scan shift of the top was not run on a broken chain. Its testbench is
  the one of the shard.
* Flat timing does not fail on missing parasitics. The release build has 51
  unannotated drivers (16 APB input ports and 35 unloaded carry outputs),
  and a shard SPEF that did not annotate would give optimistic slack.
* The shard floorplan check reads the working tree's settings, whose pin
  channel is now 15.5 um. On the release shard, which was built with 12 um,
  it gives ``FAIL  pin channels 15.5 um: 11.79 11.79``.

900 MHz grade
-------------

The grade's chain reordering counts the chains and their flops and compares
their ends before and after. In a session on the ECO shard, its ordering
was made to drop the last flop of every segment, and the stage stopped with
``scan: reordering left 8 chains of 2765 flops, from 4 of 2765``.

The power target of the grade (``check_targets.py power``) was run with the
ECO build's own reports as both build and base. With the grade's period
given as 1111 ps it passed (3.30 against 3.49 pJ for the shard's cells);
given as 1200 ps it failed both levels (``FAIL  udr_shard cells' energy for
each core cycle, at most the base build's: 3.56 pJ against 3.49 pJ``) and
exited with 1.

The other grade targets call the same checks as the ECO build's, on the
grade's files.

Scan chain files
----------------

``make chain-files`` writes the chain files of each build from its final
netlists and reads every listed flop back by instance name in the netlist
simulation. It passed at both levels of the frozen, ECO and grade builds in
the build folder, whose netlists the files name with their checksums (shard
6ce163ed, cc0879cc and 18b0b614, top d18ea6d7, 465bac2d and 01e2e5a6).

``make chain-check-bad`` copies the frozen shard's file, swaps the instance
names at positions 100 and 400 of chain 1, and passes only when the check
fails on the copy::

   > 100 u_issue.u_send_queue.entries[2][45]$_DFFE_PP_ SDFHx1_ASAP7_75t_R - -
   > 400 in_ack_psn[11]$_DFF_P_ SDFHx1_ASAP7_75t_R - - hold2945:HB2xp67_ASAP7_75t_R

.. code-block:: text

   good  udr_shard: SCAN SHIFT PASS: 4 chains, 2765 flops read by name
   bad   chain 1 edge 693: position 100 (u_issue.u_send_queue.entries[2][45]$_DFFE_PP_) holds 0, expected 1
         chain 1 edge 693: position 400 (in_ack_psn[11]$_DFF_P_) holds 1, expected 0
         chain 1: 691 flops read on 32 cycles, 32 reads wrong; 65 bits at scan_out, 0 wrong
         1 of 4 chains failed

Every bit at ``scan_out`` was right on the bad copy, so the scan shift run
alone could not have seen the swap. The same swap in the frozen top's file,
chain 5, between a flop of ``g_shard[1].u_shard`` at position 300 and a top
flop at position 800, failed with 28 wrong reads.

The writer stopped on two copies of the frozen shard netlist, one with an SI
tied low and one with an SI moved to a NOR2 output:

.. code-block:: text

   scan chains: udr_shard: the chain to scan_out[2] is tied to 1'b0
   scan chains: udr_shard: the chain to scan_out[2] reaches net _03451_, driven by _10421_ (NOR2xp33_ASAP7_75t_R pin Y)

The check refused the frozen shard's file against the ECO netlist, a copy
whose state mark did not follow from its links, and a copy cut before its
last ``end``. A copy of the grade's shard netlist with two spare flops added
was traced with both listed as ``unchained``, and its check passed.

Spare cells and revision B's masks
----------------------------------

The spare list and the mask comparison were first run on layouts of both
revisions that were made in scratch folders before the build folders held
them: A is revision A's shard after the spare stage, with its final DEF,
and P is revision B's shard after the patch, with the patch stage's DEF
and the record of the spares that it took. The GDS of each was streamed
with flow/shard/stream_gds.py as the grade's rule does. The faults were put
into copies of the DEF with sed and into copies of the GDS with a few lines
of KLayout that insert a box or a label, or erase one shape of a cell, and
write the file back. B is build/h6/bad.

==============================  ============================================  ======  ======
check                           fault put in                                  good    bad
==============================  ============================================  ======  ======
spare list                      every ``spare_c`` renamed in A's DEF          pass    fail
spare list                      A's DEF cut inside its nets                   pass    fail
spare list of revision B        one used spare left out of the patch record   pass    fail
mask comparison                 a gate box in the shard's top cell            pass    fail
mask comparison                 one active shape erased from ``NAND2x1``      pass    fail
mask comparison                 a box on layer 200/0, which the kit           pass    fail
                                doesn't name
==============================  ============================================  ======  ======

.. code-block:: text

   sed 's/spare_c/extra_c/g' A/udr_shard.def > B/udr_shard.no_spares.def
   head -c 15000000 A/udr_shard.def > B/udr_shard.cut2.def
   grep -v spare_c01_buf_1 P/spares_used.txt > B/spares_used.short.txt
   python3 scripts/spare_cells.py --level udr_shard --def B/udr_shard.no_spares.def \
       --lef ... --liberty ... --list B/x.csv --summary B/x.txt
   $PYTHON_EXE scripts/mask_diff.py A/udr_shard.gds B/udr_shard.gate.gds --lyt $KIT/KLayout/asap7.lyt

.. code-block:: text

   good     19 clusters, 380 spare cells, 11952 logic cells measured
            PASS  used spares as recorded in P/spares_used.txt: 23
   renamed  FAIL  no spare cell found
   cut      FAIL  B/udr_shard.cut2.def ends inside its NETS
   record   FAIL  used spares differ from B/spares_used.short.txt: 1 used but not recorded
            ['spare_c01_buf_1'], 0 recorded but not used []

   same     0 of 37 layers differ: none
            PASS  no base layer changed
   A to P   9 of 37 layers differ: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), ...
            PASS  no base layer changed
   gate     7/0   Gate drawing    base     0.0040   1  0  BASE LAYER CHANGED in (40.00 60.00) (40.02 60.20)
            FAIL  base or unnamed layers changed, so the change is not metal-only: Gate drawing (7/0) 0.0040 um2
   active   11/0  Active drawing  base     2.9529 294  0  BASE LAYER CHANGED in (3.77 6.24) (91.48 153.20)
   200/0    200/0 -               unnamed  1.0000   1  0  UNNAMED LAYER CHANGED in (40.00 60.00) (41.00 61.00),
            only in the after file

Every bad run exited with 1 and every good one with 0. The erased shape
lies in the cell, so it shows at all 294 placed ``NAND2x1`` cells of the
shard, spares included. An M3 box and an M1 label put in the same way were
reported as differing metal and passed, as they must.

The first version of the spare list read a DEF cut before its nets (the
first 5 MB of A) as 19 clusters with every spare free, and passed. It now
fails on a DEF without a NETS section or one that ends inside it, and on a
tie cell that drives no net.

Revision B's routing checks
---------------------------

The patch stage reads the router's report after routing the changed nets,
routes again around every violation and stops after three rounds, and the
finish stage fails on any violation in its own check. The finish was run on
a scratch top patch made before the patch read the report, in which the
router had left two pins open (working build, 2026-12-25):

.. code-block:: text

   finish: 0 antenna violations
   Error: finish.tcl, 17 finish: 2 routing violations in build/me/udr_shim-revb/reports/revb_final_drc.rpt

It exited with 1. On the top of the working build the patch itself found
four opens in its first report, and one round of routing again cleared them
(runs/revision-b.rst).

Free disk at the start of sign-off
----------------------------------

``make signoff`` checks the free space of build/'s file system before it
builds anything. It was run in the working build folder, which had 40 GB
free, once with a figure far above any disk and once with the provisional
60 GB. Both stopped at the check with exit code 2:

.. code-block:: text

   make signoff SIGNOFF_DISK_GB=100000
   FAIL  signoff needs 100000 GB free for build/ (/var/cache/udr-build), and 40 GB are free
   make signoff
   FAIL  signoff needs 60 GB free for build/ (/var/cache/udr-build), and 40 GB are free

The passing side was run through a scratch target with the same check and
``SIGNOFF_DISK_GB=1``, ``DISK_SAMPLES`` set and a 7 s recipe. It went on, and
the sampler wrote five samples and ended by itself after the target did
(``disk: build peak 52.9 GB at 17:14:34, least free 40.6 GB``).

Release 1.2's DEFs
------------------

``make defs-check-rel12`` passed on the working build folder (8 DEFs). It
was then pointed at a scratch folder that links the same eight DEFs, with
one of them replaced by a copy in which revision B's shard has
``spare_c00_and2_1`` moved 54 DEF units east, and a second time with the
ECO top's DEF removed as well::

   sed '51654s/( 24516 45360 ) N ;/( 24570 45360 ) N ;/' udr_shard/revb/udr_shard.def > B/udr_shard/revb/udr_shard.def
   make defs-check-rel12 REL12_DEFS_BUILD=B

.. code-block:: text

   moved    udr_shard/revb/udr_shard.def: FAILED
            sha256sum: WARNING: 1 computed checksum did NOT match
   removed  udr_shim/eco/udr_shim.def: FAILED open or read
            sha256sum: WARNING: 1 listed file could not be read

Both exited with 2.

Free spares
-----------

A spare now counts as free only while every signal input is on its
cluster's tie net and its output drives nothing. In a copy of revision B's
shard DEF, pin B of ``spare_c05_and2_1`` was taken off the tie net, and a
second record naming ``spare_c07_nand2_1``, which no patch took, was given
beside revision B's::

   sed '372372s/ ( spare_c05_and2_1 B )//' udr_shard/revb/udr_shard.def > B/udr_shard.open_input.def
   make spares-report-revb CHECKS=B SPARES_REVB_SHARD_DEF=B/udr_shard.open_input.def \
       SPARES_REVB_SHARD_CHECK="--used-record udr_shard/revb-work/spares_used.txt --used-record B/spares_used.extra.txt"

.. code-block:: text

   AND2x2          19      1.66      2.85     0    18     19.71     26.01  _14915_
   spares neither used nor free: 1
     spare_c05_and2_1 AND2x2 open B
   FAIL  used spares differ from .../revb-work/spares_used.txt and B/spares_used.extra.txt: 0 used but not recorded [],
         1 recorded but not used ['spare_c07_nand2_1']

The AND2 with an open input leaves the free count (18 of 19) and moves the
farthest cell from a free AND2 from 19.71 to 26.01 um, and the two records
together fail with exit code 2.

Revision C's sweep run
----------------------

``make bench-revc-bad`` runs revision C's bench on two bad copies in
build/revc-bad and passes only when the sweep run fails on both. Each copy
has revision C's testbench, a design file that reads the copy, and the
configuration of udr_shim-900c with only its design changed, and runs
``signoff run --only design,bench`` into a folder of its own.

=========  ==========================================================  ==========  ====================================
copy       fault put in                                                sweep run   other runs
=========  ==========================================================  ==========  ====================================
revb-rtl   revision B's RTL                                            fail, 23    apb, reset_core and reset_crossing
                                                                       errors      fail on ID 0x5544_5202
increment  revision C's RTL with the kept way sent through the         fail, 19    pass
           retransmit branch (``if (sweep && retransmit[way])``)       errors
=========  ==========================================================  ==========  ====================================

.. code-block:: text

   revb-rtl   ERROR model: retransmit of key bcd2b6 at edge 92337: at most 519 ticks after its deadline
              was armed at edge 88191 or later, TIMEOUT 1600
              ERROR ... RETRY_LIMIT 15: key bcd2b6 retransmit 17 came 4098 cycles after the one before,
              TIMEOUT 1600 at 8 cycles a tick
              ERROR ... RETRY_LIMIT 15, full set: key 52d55f retransmitted 15 times, expected 18
              ERROR ... RETRY_LIMIT 15: key bcd2b6 was not retransmitted for more than 4096 ticks after
              its count reached 15
   increment  ERROR model: retransmit of key bcf793 at edge 152283: 16 retransmits without progress,
              retry limit 3
              ERROR ... RETRY_LIMIT 15 lowered to 3 after 18 expiries: key 52d55f retransmitted 1 times, expected 0
              ERROR ... RETRY_LIMIT 15 lowered to 3 after 17 expiries: key bcf793 retransmitted 2 times, expected 0
              ERROR ... RETRY_LIMIT 15 lowered to 3 after 16 expiries: key 6eda6c retransmitted 3 times, expected 0

On revision B's RTL the kept ways came one round apart after TIMEOUT grew
to 1,600, so both the reference model's deadline check and the testbench's
gap check failed, and the counts were off because each round retransmitted.
On the increment copy every check at RETRY_LIMIT 15 passed, as the review
expected of this fault. Its counts of 2, 1 and 0 showed only once the limit
was lowered to 3, as one, two and three more retransmits. Revision C's own
bench (``make bench-revc``) passed all 16 items, the sweep run in 169,303
of its 240,000 edges.

With the name in the copies' configurations changed as well, sign-off left
the SRAM's model out of the elaboration, and the design check stopped with
``Cannot find file containing module: 'fakeram_256x128'`` before any run.
The target found no status for the sweep run and failed. The copies
therefore keep the name udr_shim-900c.

Held wires of revision C
------------------------

The held route (flow/revc/held_route.tcl with scripts/held_route.py) was
run on scratch copies of revision B's shard and top during its development
with a few spare gates wired in. Its final comparison of every net's DEF
text with revision B's failed, as it must, on a held wire changed by hand,
on a listed net left out of the list, on a new net missing from the list,
on a trimmed net that gained a pin and on a DEF trimmed a second time, and
its open check stopped one top run on stubs that an early trim had left.

The own check of sign-off's rerouted nets (``make held-wires-revc``,
scripts/rerouted_check.py) was run on revision C's route list and change
report with a sign-off report of revision B from the working build in place of
revision C's, which counts 1,773 rerouted nets:

.. code-block:: text

   rerouted: sign-off 1773 nets; the patch changed 17 and 2 held nets moved
   rerouted: sign-off counts 1773 rerouted nets, the held route 19

It exited with 1. With revision C's own report it passed (19 nets).

Revision D's new runs
---------------------

``make bench-revd-bad`` runs revision D's bench on a copy in build/revd-bad
that holds revision C's RTL and revision D's testbench, with a design file
that reads the copy and the configuration of udr_shim-900d with only its
design changed. It runs ``signoff run --only design,bench`` and passes only
when each of the three new runs fails.

===================  =====================================================  ===========
run                  case                                                   on revision
                                                                            C's RTL
===================  =====================================================  ===========
first_psn_stall      a key inserted again 4,096 insertions of its shard     fail, 2
                     after its first life, while a retransmit that waits    errors
                     on ``rtx_*`` holds the timestamp
first_psn_reset      three keys inserted first after a core reset alone,    fail, 8
                     after 503 new entries of their shard and again after   errors
                     4,200 more in every shard
status_reset         ACK_DROPS and STATUS read in turn through core         fail, 11
                     resets of 460, 370, 390 and 221 cycles                 errors
===================  =====================================================  ===========

.. code-block:: text

   first_psn_stall  ERROR model: key 30d30c at edge 19883: timestamp 24d in its first psn is behind 24e seen
                    at edge 19872
                    ERROR ... key 30d30c inserted again 4096 insertions of shard 4 after its first life, with
                    time standing still, got its first psn 24e000 again
   first_psn_reset  ERROR model: key a6b686 at edge 39527: timestamp 000 in its first psn, expected 02e seen
                    at edge 39197 and a step of 2 or more for the core reset
                    ERROR ... key a6b686 got first psn 000000 again, the first insertion of shard 7 after a
                    core reset of 55 cycles
                    ERROR ... key a6b686 got first psn 000000 again, the first insertion of shard 7 after a
                    core reset of 40 cycles
   status_reset     ERROR ... core reset of 460 cycles: STATUS reads 00000003 294.5 ns after rst_n fell, with
                    the core in reset
                    ERROR ... core reset of 460 cycles: STATUS reads 00000003 534.5 ns after rst_n fell, before
                    the core is ready again

On revision C's RTL the timestamp stood at 24e while the retransmit waited,
and the 12-bit insertion count had come round to the same value, so the key
got 24e000 in both lives. The reference model also saw the insertion count
pass 4,096 without the carry into the upper half. After each core reset the
timestamp and the count started again at 0, so the three keys got 000000 to
000002 as they had after the power-up reset. Through every core reset STATUS
kept the last word it had taken, 3, until the first status transfer after the
release. Every error of the three runs comes from these cases or from the
reference model's timestamp checks.

Three more runs failed on revision C's RTL, as expected of a bench that
reads revision D's ID: apb (2 errors) and reset_crossing (461 errors) on ID
0x5544_5203, and reset_core,reset_apb,reset_both (12 errors) on the ID and
on the model's check that the timestamp steps ahead at a core reset
(``timestamp 02b in its first psn, expected 052 seen at edge 897 and a step of
2 or more for the core reset``). The other six runs passed. Revision D's own
bench (``make bench-revd``) passed all 16 items.

A copy of revision D's RTL whose step was fixed at 2 ticks
(``assign step_ticks = TIME_WIDTH'(2);`` in udr_sweeper.sv) was run on the
bench alone, outside sign-off. first_psn_reset failed with 4 errors, all at
its second reset, where 4,200 new entries call for a step of 3
(``key a6b686: first psn 038000 after a core reset of 40 cycles, a step of 3
ticks gives 039000``). first_psn_stall and status_reset passed, as they must.

SRAM derates
------------

``python3 scripts/sram_derate.py --check SDC`` derives the SRAM's derates
from the kit's Liberty and fails when the SDC's are less pessimistic. It was
run on a copy of the released functional constraints, which derate the
SRAM's delays by 1.10 and 0.90 and its checks not at all, and exited with 1,
naming both delay derates as less pessimistic than derived and both check
derates as not set. It also failed on a copy with an early check derate of
0.90, on a copy whose derate is written as a variable, and on a missing file.
On both shard constraints of this release it passed.

The runs that time the shards inside the top (flat timing, the hold report
and the hand-off's model and constraint checks) take the SRAM's derates from
the shard's own constraints through scripts/sram_derate.tcl. On a copy of
the functional constraints without them it stopped with ``SRAM derates: none
in constraints/udr_shard.func.sdc`` and exit code 1.

Hold census
-----------

The census now reads a net-to-net ``assign`` as two names of one net, as
revision D's shard netlist has for ``init_done``. On a copy of that netlist
whose assign was given an expression (``assign init_done =
output_init_done & scan_en;``) it stopped with exit code 1::

   hold census: /tmp/bad_assign.v: unparsed assign: assign init_done = output_init_done & scan_en

Revision E's new runs
---------------------

``make bench-reve-bad`` runs revision E's bench on a copy in build/reve-bad
that holds revision D's RTL and revision E's testbench, as
``bench-revd-bad`` does for revision D, and passes only when the run
``first_psn_both,first_psn_reset`` fails. ``make bench-lives-bad`` builds
first_psn_lives on revision D's RTL with revision E's testbench in
build/reve-lives/revd and passes only when the run fails with K's first PSN
handed out again. Both were run on commit c18bed4.

======================================  ==================================================  ============
run                                     case                                                on revision
                                                                                            D's RTL
======================================  ==================================================  ============
first_psn_both,first_psn_reset          three keys inserted first after a reset of both     fail, 3,676
                                        domains, after 503 new entries of their shard,      errors
                                        then twice after a core reset alone
first_psn_lives (``bench-lives-bad``)   key K of shard 2 inserted again after a core        fail, 504
                                        reset that followed 16,777,256 SENT_NEW results     errors
======================================  ==================================================  ============

.. code-block:: text

   first_psn_both   ERROR ... key a6b686 got first psn 000000 again, the first insertion of shard 7 after a
                    core reset of 53 cycles with an APB reset of 8 pclk cycles from cycle 13
                    key a6b686 of shard 7: first psn 000000, then 000000 after a core reset of 53 cycles ...
   first_psn_lives  key 1a6cae: first psn 10d1f4, count 16884 of shard 2, 16777256 SENT_NEW results
                    ERROR ... key 1a6cae got first psn 10d1f4 again after a core reset of 63 cycles,
                    16777791 SENT_NEW results after power-up

On revision D's RTL the reset of both domains cleared the timestamp and the
insertion counts, so the three keys got 000000 to 000002 again. In the
new-lives run revision D's step was 2 ticks, because its count of results
had wrapped to 40, and shard 2's count restarted at 0, so K's first PSN came
round again 500 insertions and 4 ticks after its earlier life. Every other
error of the two runs is the reference model's check of the first PSN and
the timestamp, which expects the counts to resume. The same bench failed
four more runs on revision D's RTL, as expected: apb, reset_core,
reset_apb,reset_both and reset_crossing on the ID 0x5544_5204 and on the
counts after their resets, and latency,backpressure on the counts after the
reset between its two tests. Revision E's own bench passed all 16 items,
and first_psn_lives passed on revision E (17,688,138 edges; K got 10d1f4,
then 1113e9).
