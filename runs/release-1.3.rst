Release 1.3
===========

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record
DISK_SAMPLES=FILE`` ran once on a fresh clone of commit b6e4981, with an
empty build folder, the locked limits beside it and 87.6 GB free on the
build folder's file system. It built the frozen build, the ECO build, the
900 MHz grade with its spare cells (revision A), revision B and revision C to
GDS (revisions B and C from their patched copies of the RTL and testbench and
their own synthesis), ran the placed shard's equivalence check, the
four-state latency run, the banned-cell count and the scan shift, and then
the ten whole sign-offs, the own checks of every build, the hold reports of
the grade and revisions B and C, the mutant proofs on revision B's and C's
copies, the hand-off of all five builds, the marked pictures and the
comparison with release 1.2's DEF checksums.

It ran from 21:03 to 00:51 UTC (2026-12-25/26) without a stop and ended with
exit code 0 after 13,661 s (228 minutes) on 15 cores. The builds to GDS took
18 minutes; every step after them passed at its first and only run, and no
file of the clone was changed by hand during or after it. The sign-off
command was version 1.6d. The figures that ``--record`` wrote leave
runs/signoff.csv unchanged.

The same run is also the sampled run of the disk check (below). The plan was
to sample a working run first and make the release run after it, each about
four hours; one run did both, so that the release record comes from the run
whose peak is stated.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS udr_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udr_shard-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS udr_shard-900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-900: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS udr_shard-900b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-900b: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS udr_shard-900c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-900c: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup at SS and hold at FF, in ps, from the sign-off reports, and flat
timing across the hierarchy from each build's own targets:

==============  ==============  ==============  ==============  ==============  ==============
level           frozen          ECO             revision A      revision B      revision C
==============  ==============  ==============  ==============  ==============  ==============
shard           +131.5 / +25.0  +39.5 / +25.5   +7.2 / +8.9     +6.3 / +8.9     +5.1 / +9.3
top             +25.7 / +10.6   +13.6 / +12.2   +6.0 / +10.0    +6.0 / +11.0    +6.0 / +11.0
flat            +56 / +11       +23 / +12       +6 / +10        +6 / +11        +5 / +11
==============  ==============  ==============  ==============  ==============  ==============

The frozen and ECO builds are timed at 1.176 ns, the others at 1.111 ns.
Every figure of the first four builds equals release 1.2's, and revision C's
equals the working build's (runs/revision-c.rst).

The lock check passed inside each of the ten sign-offs, and ``signoff lock``
run alone in the clone after the run printed ``LOCK PASS`` (0 of 14 locked
files missing or changed, tb/ among them; 0 pending rows off the locked
list).

Own checks
----------

Every own check of every build passed: ``targets``,
``frozen-outline-check``, ``targets-eco``, ``targets-grade``,
``targets-revb``, ``targets-revc`` (which include the flat timing, the masks,
the spare reports and, for revision C, the held wires and the slack at the
change), ``hold-report-grade``, ``-revb`` and ``-revc``,
``mutant-proofs-revb`` and ``mutant-proofs-revc`` (12 of 12 tasks each), the
hand-off and the pictures. Excerpts for revision C:

.. code-block:: text

   build/udr_shard/revc/udr_shard.v: 0 banned of 12332 instances
   build/udr_shim/revc/udr_shim.v: 0 banned of 27338 instances
   PASS  SLVT share, all levels (8 shards), at most 35%: 2.6% (3218 of 125994 cells)
   PASS  shard utilization at most 52%: 50.4% of 15251 um2
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.36% (shard 0.36%, top 1.01%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.48% (shard 0.36%, top 1.13%)
   PASS  flat setup slack, func SS: 0.005 ns (top alone 0.006 ns)
   PASS  flat hold slack, func FF: 0.011 ns (top alone 0.011 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed
   PASS  used spares as recorded in build/udr_shard/revb-work/spares_used.txt and build/udr_shard/revc-work/spares_used.txt: 27
   PASS  used spares as recorded in build/udr_shim/revb-work/spares_used.txt and build/udr_shim/revc-work/spares_used.txt: 2
   rerouted: sign-off 19 nets; the patch changed 17 and 2 held nets moved
   rerouted: net2027 moved: held wire beside a violation of the new wires on M2 at 54.1750 63.0900 um
   rerouted: net721 moved: held wire beside a violation of the new wires on M2 at 54.1750 63.0900 um
   rerouted: PASS
   rerouted: sign-off 2 nets; the patch changed 2 and 0 held nets moved
   MUTANT PROOFS PASS: 12 of 12 tasks as expected

The hold reports count 510 hold cells in the shard and 1,212 at the top for
the grade and for revisions B and C. The hand-off gathered 172 files each for
the frozen and ECO builds and 176 each for the grade and revisions B and C;
in each, the scan chains were read back by name (4 chains and 2,765 flops in
the shard, 33 chains and 29,538 flops at the top), and the plain
constraints and the models were checked (``PASS sdc within 1.0 ps``,
``PASS model within 5.0 ps``).

Comparison with release 1.2 and with the working build
------------------------------------------------------

``make defs-check-rel12``, the run's last step:

.. code-block:: text

   udr_shard/final/udr_shard.def: OK
   udr_shim/final/udr_shim.def: OK
   udr_shard/eco/udr_shard.def: OK
   udr_shim/eco/udr_shim.def: OK
   udr_shard/grade900/udr_shard.def: OK
   udr_shim/grade900/udr_shim.def: OK
   udr_shard/revb/udr_shard.def: OK
   udr_shim/revb/udr_shim.def: OK
   PASS  8 DEFs equal release 1.2's

After the run, each of the 81 DEF files under the clone's build/ was compared
with ``cmp`` to the file of the same path in the working build folder
(layouts of revision C from commit 8bfc13c). 76 are equal byte for byte:
all 45 stage and final DEFs of both levels of the five builds (revision C's
patch and route DEFs among them) and 31 of the sign-off command's 36 copies
of the layouts in its folders. The other five are such copies in two top
sign-off folders, ``signoff/udr_shim`` (layout/final.def,
routing/nets.def) and ``signoff/udr_shim-900b`` (frozen/final.def,
layout/final.def, routing/nets.def). In the working build those two folders
were last written on 2026-12-24 and 2026-12-25 by sign-off runs on other
inputs, whose reports read FAIL, and so hold no copy of the released
layouts; the release run's own copies come from the final DEFs that compare
equal.

The final GDS and SPEF of both levels of all five builds were compared too.
Their only differences are dates: with the date fields of the GDS header
and cell records left out, and the SPEF's ``*DATE`` line left out, all ten
GDS and ten SPEF files are equal. That comparison was a one-off command,
not a make target; it reported a difference when revision C's shard GDS was
compared with revision B's.

runs/release-1.3-defs.sha256 holds the checksums of the ten final DEFs
(both levels of the five builds), written by ``sha256sum`` in the run's
build folder after the run, for a later release to compare with as
``make defs-check-rel12`` does with release 1.2's. Its first eight lines
equal runs/release-1.2-defs.sha256, and the working build folder passes
``sha256sum --check --strict`` against all ten.

The marked pictures of revision C that the run drew are byte for byte those
committed as runs/udr_shim-900c.png and runs/udr_shard-900c.png.

Disk
----

``DISK_SAMPLES`` sampled the size of build/ and the free space every
30 seconds, 457 samples from start to end:

==========  ==================================  ===========  ===========
time        point of the run                    build/       free
==========  ==================================  ===========  ===========
21:03       start                               0.0 GB       87.6 GB
21:21       five builds at GDS                  7.0 GB       80.5 GB
21:53       frozen build signed off             10.4 GB      77.2 GB
22:25       ECO build signed off                14.9 GB      72.7 GB
22:56       revision A signed off               18.8 GB      68.7 GB
23:36       revision B signed off               23.2 GB      64.4 GB
00:21       revision C signed off               27.5 GB      60.0 GB
00:51       end, after the hand-off             31.0 GB      56.6 GB
==========  ==================================  ===========  ===========

``disk: build peak 31.0 GB at 00:51:30, least free 56.6 GB`` (GB are GiB).
build/ grows through the whole run; its peak is its size at the end. The
free space fell by the same 31.0 GB, so nothing outside build/ held space
at the end. The start check's 60 GB leaves 29 GB, nearly as much again as
the peak, for stages that keep more temporary files on another machine and
for the system's own use of the disk.

Not run
-------

* No separate working run was sampled before the release run; the one run
  did both (above).
* The CI command did not run in this run; it ran on a clean clone of the
  landed head, as the README records.
