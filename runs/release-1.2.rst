Release 1.2
===========

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` ran once
on a fresh clone of commit a2e8735, with an empty build folder and the
locked limits beside it. It synthesized both levels, built the frozen
build, the ECO build, the 900 MHz grade with its spare cells (revision A)
and revision B to GDS (revision B from its patched copy of the RTL and
testbench and its own synthesis), ran the placed shard's equivalence
check, the four-state latency run, the banned-cell count and the scan
shift, and then the eight whole sign-offs, the own checks of every build,
the hold reports of the grade and revision B, the marked pictures and the
hand-off.

The layouts took 17 minutes. The run ended after 10,446 s (174 minutes)
with exit code 2, because the disk filled during the last sign-off,
``udr_shim-900b``: the command stopped with ``OSError: [Errno 28] No space
left on device``, and ``targets-revb``, ``hold-report-revb`` and the hand-off
failed after it for want of its report. Old build folders of earlier
releases were deleted, and those four steps were run again, in order, in
the same clone and build folder with nothing changed: ``udr_shim-900b``
(SIGNOFF PASS) and ``targets-revb`` passed; ``hold-report-revb`` stopped on a race of
two of its sessions over one temporary Liberty copy (``error renaming
.../asap7sc7p5t_SEQ_SLVT_FF.lib.shard``), fixed for later runs by commit
b535698, and passed when ``make -j 4 hold-report-revb`` was run
once more in the same folder, with the sessions already done kept. The
hand-off then passed for all four builds: 172 files each for the frozen and
ECO builds and 176 each for the grade and revision B, with the chain checks,
the plain-constraint checks and the model checks. Revision B's hold report
counts 510 hold cells in the shard and 1,212 at the top, as revision A.

Every other step passed: the six sign-offs of the frozen, ECO and grade
builds and ``udr_shard-900b``, ``targets``, ``frozen-outline-check``,
``targets-eco``, ``targets-grade``, ``hold-report-grade`` and the pictures.
The lock check passed in every top configuration, with tb/ locked.

Every DEF that the run built equals, byte for byte, the working build's:
both levels of the frozen build, the ECO build, the grade and revision B.
The frozen and ECO DEFs also equal release 1.1's. The grade's differ from
release 1.1's by the spare cells and the trim of the top's port delay cells.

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
   SIGNOFF PASS udr_shim-900b: 30 passed; not applicable: antenna, rebuilt, faults, record   (run again, below)

Setup at SS and hold at FF, in ps, with flat timing across the hierarchy:

==============  ==============  ==============  ==============  ==============
level           frozen          ECO             grade (A)       revision B
==============  ==============  ==============  ==============  ==============
shard           +131.5 / +25.0  +39.5 / +25.5   +7.2 / +8.9     +6.3 / +8.9
top             +25.7 / +10.6   +13.6 / +12.2   +6.0 / +10.0    +6.0 / +11.0  
flat            +56.4 / +10.5   +23.3 / +12.2   +6.0 / +10.0    +5.8 / +11.0  
==============  ==============  ==============  ==============  ==============

Against release 1.1's grade (+7.5 / +8.9 shard, +6.4 / +10.1 top), revision
A loses 0.3 ps of setup in the shard and 0.4 ps at the top, and revision B
another 0.8 ps in the shard. The shard's worst path in both is the compare
stage's, which the change leaves alone.

Own checks
----------

Grade (revision A), ``make targets-grade``:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 33 chains
   build/udr_shard/grade900/udr_shard.v: 0 banned of 12332 instances
   build/udr_shim/grade900/udr_shim.v: 0 banned of 27338 instances
   PASS  SLVT share, all levels (8 shards), at most 35%: 2.6% (3218 of 125994 cells)
   PASS  shard utilization at most 52%: 50.4% of 15251 um2
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.36% (shard 0.36%, top 1.01%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.48% (shard 0.36%, top 1.13%)
   PASS  flat setup slack, func SS: 0.006 ns (top alone 0.006 ns)
   PASS  flat hold slack, func FF: 0.010 ns (top alone 0.010 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed
   PASS  udr_shard cells' energy for each core cycle, at most the base build's: 3.43 pJ against 3.49 pJ
   PASS  udr_shim cells' energy for each core cycle, at most the base build's: 8.81 pJ against 8.89 pJ

``make hold-report-grade``: 510 hold cells in the shard (4.1% of its cells)
and 1,212 at the top, against 510 and 1,214 in release 1.1.

Revision B, ``make targets-revb``: every check of the grade's list passes on revision B's
netlists, DEFs and sign-off folders, and the spare and mask checks pass:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 33 chains
   build/udr_shard/revb/udr_shard.v: 0 banned of 12332 instances
   build/udr_shim/revb/udr_shim.v: 0 banned of 27338 instances
   PASS  SLVT share, all levels (8 shards), at most 35%: 2.6% (3218 of 125994 cells)
   PASS  shard utilization at most 52%: 50.4% of 15251 um2
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.36% (shard 0.36%, top 1.01%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.48% (shard 0.36%, top 1.13%)
   PASS  flat setup slack, func SS: 0.006 ns (top alone 0.006 ns)
   PASS  flat hold slack, func FF: 0.011 ns (top alone 0.011 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed
   PASS  udr_shard cells' energy for each core cycle, at most the base build's: 3.43 pJ against 3.49 pJ
   PASS  udr_shim cells' energy for each core cycle, at most the base build's: 8.81 pJ against 8.89 pJ
   PASS  used spares as recorded in build/udr_shard/revb-work/spares_used.txt: 23
   PASS  used spares as recorded in build/udr_shim/revb-work/spares_used.txt: 2

Flat setup at SS reads 5.8 ps against 6.0 ps at the top alone. Revision B's
mutant check, in its sign-off, leaves the same three control survivors as
the released RTL (``udr_dispatch.sv`` 218, ``udr_shard_retransmit.sv`` 31,
and the update stage's ``swp_done`` reset), which runs/mutant-proofs.rst
proves equivalent at the ports for the released RTL; for revision B's copy
that proof was not run.

Masks that differ from revision A (``masks-revb``, part of ``targets-revb``):

.. code-block:: text

   udr_shard: 9 of 37 layers differ: M1, M2, V1, V2, M3, V3, M4, V4, M5 drawing
              PASS  no base layer changed
   udr_shim:  13 of 49 layers differ: M1 to M7 and V1 to V6 drawing
              PASS  no base layer changed

Spare cells, ``spares-report-grade`` and ``spares-report-revb``: the shard
has 19 clusters with 361 spare gates, of which revision B uses 23, and the
top 41 clusters with 779, of which revision B uses two. Every spare that the
patch recorded is found used in the final layout, and no other.

Not run
-------

* No layout stage was run again after the disk filled; only the four steps
  named above.
* The CI command ran on a clean clone of 661bf22, not in this run.
