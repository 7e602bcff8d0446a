Release 1.1
===========

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` ran once
on a fresh clone of commit 07bd416, with an empty build folder and the
locked limits beside it. It synthesized both levels, built the frozen
build, the ECO build and the 900 MHz grade to GDS, ran the placed shard's
equivalence check, the four-state latency run, the banned-cell count and
the scan shift, and then the six whole sign-offs, the own checks of every
build and the hand-off. The command recorded its figures for all six
configurations in runs/signoff.csv.

The run took 7,723 s (129 minutes) and ended with exit code 2. All six
sign-offs passed, and so did the frozen and ECO builds' own checks and
hand-offs. ``targets-grade`` failed on missing inputs, and the grade's
hand-off, which needs its flat timing, failed after it. The cause was in
the makefiles: flow/grade.mk is included after scripts/checks.mk, whose
immediate assignments had left the grade's DEF and netlist paths and its
period empty (``FAIL  missing input /udr_shard.def``, ``-period: '' is no
number``). Commit da6a3a0 makes those names expand when the recipe runs and
changes nothing else. In the same clone and build folder, pulled to da6a3a0,
``make targets-grade`` and ``make handoff`` then passed (exit 0, 103 s for
the hand-off). No layout or sign-off was run again.

Every DEF that the run built equals, byte for byte, the one of the working
build: the frozen shard and top, the ECO shard and top, and the grade's
shard and top at 07bd416.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS udr_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udr_shard-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS udr_shard-900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-900: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check ran and passed at both top configurations. The record check
is not applicable in a run that writes the record.

Excerpts, grade:

.. code-block:: text

   udr_shard-900  period_ns=1.111 setup_slack_ns=0.007489 hold_slack_ns=0.00886 power_mw=25.4033
   udr_shim-900   period_ns=1.111 setup_slack_ns=0.00642 hold_slack_ns=0.010079 power_mw=211.152
   PASS  drc          3 of 3 items passed, 1630 s   (udr_shim-900; 350 of the die's 1748 windows)
   PASS  levels       1 of 1 items passed, 0 s

Own checks
----------

Frozen and ECO builds: as in release-1.0, with the flat timing now read
with the SPEF ahead of the constraints. Flat setup at SS and hold at FF:
frozen +56.4 and +10.5 ps, ECO +23.3 and +12.2 ps.

Grade, ``make targets-grade``:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 33 chains
   build/udr_shard/grade900/udr_shard.v: 0 banned of 11952 instances
   build/udr_shim/grade900/udr_shim.v: 0 banned of 26519 instances
   PASS  SLVT share, all levels (8 shards), at most 35%: 2.6% (3218 of 122135 cells)
   PASS  shard utilization at most 52%: 50.2% of 15251 um2
   PASS  plain channels between shards at most 12 um: 11.66 11.66 11.66 11.66 11.66 11.66 um (centre column 48.82 um)
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.36% (shard 0.36%, top 1.01%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.48% (shard 0.36%, top 1.13%)
   PASS  flat setup slack, func SS: 0.006 ns (top alone 0.006 ns)
   PASS  flat hold slack, func FF: 0.010 ns (top alone 0.010 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed
   PASS  udr_shard cells' energy for each core cycle, at most the base build's: 3.43 pJ against 3.49 pJ
   PASS  udr_shim cells' energy for each core cycle, at most the base build's: 8.81 pJ against 8.89 pJ

Power at TT on the bench's workload, the grade against the ECO build:
shard 25.40 against 24.75 mW (cells 3.08 against 2.97 mW), top with its
shards 211.15 against 205.58 mW. Leakage is unchanged within 0.5%.

Hand-off
--------

Each build has 169 files under build/handoff. The constraint check passed
within 1.0 ps and the model check within 5.0 ps in every build. The largest
model optimism, setup and hold, in ps:

===================  ==============  ==============  ==============
model                frozen          ECO             grade
===================  ==============  ==============  ==============
udr_shard SS         2.7 / 2.7       2.9 / 2.9       3.1 / 3.1
udr_shard FF         2.4 / 2.5       2.7 / 2.7       2.8 / 2.8
udr_shim SS          0.4 / 0.2       0.3 / 0.1       0.3 / 0.2
udr_shim FF          0.3 / 0.4       0.3 / 0.4       0.3 / 0.4
===================  ==============  ==============  ==============

Not run
-------

* The hold measurements (hold-report-NAME) are not part of ``make signoff``.
  The grade's were taken on the working build at 07bd416, whose DEFs equal
  the release's.
* Sign-off's DRC ran on sampled windows only, as before.
