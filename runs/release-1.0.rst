Release 1.0
===========

``make signoff THREADS=4 SIGNOFF_RECORD=--record`` ran once on a fresh clone
of commit 7efd35f, with an empty build folder, and ended with exit code
0 after 167 minutes. It synthesized both levels and built the shard
and the top to GDS on the stock kit (the frozen build), ran the placed
shard's equivalence check, the four-state latency run, the banned-cell count
and the scan shift of both levels, applied the kit update, took both frozen
databases through the ECO (shard first, then the top with the shard's ECO
views), and then ran the four whole sign-offs, the own checks of both builds
and the hand-off. The command recorded its figures for all four
configurations in runs/signoff.csv.

Every DEF that the run built equals, byte for byte, the one of the working
build at the same flow: the frozen shard and top of freeze-01 and the ECO
shard and top of eco-03.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS udr_shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS udr_shard-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it. In the working checkout ``signoff lock`` passes.
The record check is not applicable in a run that writes the record.
Commit 7efd35f removed the pending rows of the ECO build's record and
levels checks before the run, because sign-off fails a pending row under
which nothing fails. The commits after it add the formal proofs of the
surviving mutants (runs/mutant-proofs.rst) and documents, and change no
input of the build or of sign-off.

Excerpts, ECO shard:

.. code-block:: text

   setup/func/SS 0.039509 ns (at least 0), u_issue.read_forward$_SDFF_PP0_/QN to u_compare.compare_victim[2]$_SDFF_PP0_/D
   hold/func/FF 0.025474 ns (at least 0), ack_in_sack[4] to in_ack_sack[4]$_DFF_P_/D
   drop/VDD 0.336 % (at most 0.5), 2.35 mV at clkbuf_leaf_46_clk (18.306, 152.55)
   frozen: ports, outline, pins, pin_order 0 changes
   drc: the deck ran on 36 of the die's 160 windows

Excerpts, ECO top:

.. code-block:: text

   setup/func/SS 0.013605 ns (at least 0), ack_key[14] to u_ack_skid.head_data[70]$_SDFFE_PP0P_/D
   hold/func/FF 0.012198 ns (at least 0), apb_pwdata[15] to u_apb.sweep_interval[15]$_SDFFE_PP0P_/D
   drop/VDD 0.97543 % (at most 2.5), 6.83 mV at load_slew112278 (599.13, 42.93)
   drop/VSS 1.096 % (at most 2.5), 7.67 mV at g_shard[2].u_shard (283.176, 55.404)
   frozen: ports, outline, pins, pin_order 0 changes
   levels: build/signoff/udr_shard-eco/report.json says PASS
   drc: the deck ran on 350 of the die's 1748 windows

Own checks
----------

Frozen build, scan shift of the shard and the top, ``make targets`` and
``make frozen-outline-check``:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 33 chains
   PASS  SLVT share, all levels (8 shards), at most 35%: 2.2% (3160 of 143085 cells)
   PASS  shard utilization 50 to 52%: 50.1% of 15251 um2
   PASS  plain channels between shards at most 12 um: 11.66 11.66 11.66 11.66 11.66 11.66 um (centre column 48.82 um)
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.29% (shard 0.34%, top 0.96%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.42% (shard 0.34%, top 1.08%)
   PASS  flat setup slack, func SS: 0.043 ns (top alone 0.026 ns)
   PASS  flat hold slack, func FF: 0.011 ns (top alone 0.011 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed

ECO build, ``make targets-eco`` (the two measured results, then the other
measurements):

.. code-block:: text

   SCAN SHIFT PASS: 4 chains
   SCAN SHIFT PASS: 33 chains
   build/udr_shard/eco/udr_shard.v: 0 banned of 15361 instances
   build/udr_shim/eco/udr_shim.v: 0 banned of 27627 instances
   PASS  SLVT share, all levels (8 shards), at most 35%: 2.1% (3171 of 150515 cells)
   PASS  shard utilization 50 to 52%: 51.6% of 15251 um2
   PASS  plain channels between shards at most 12 um: 11.66 11.66 11.66 11.66 11.66 11.66 um (centre column 48.82 um)
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.31% (shard 0.34%, top 0.98%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.43% (shard 0.34%, top 1.10%)
   PASS  flat setup slack, func SS: 0.023 ns (top alone 0.014 ns)
   PASS  flat hold slack, func FF: 0.012 ns (top alone 0.012 ns)
   PASS  udr_shard die as frozen: [0.0, 0.0, 98.064, 155.52] (frozen [0.0, 0.0, 98.064, 155.52])
   PASS  udr_shim die as frozen: [0.0, 0.0, 918.0, 183.6] (frozen [0.0, 0.0, 918.0, 183.6])
   PASS  shard pins as frozen: 297 pins, 0 changed

The hand-off of both builds was gathered last, 153 files a build with
their manifests (build/handoff/frozen and build/handoff/eco). Its first
lines for the ECO build:

.. code-block:: text

   gds/udr_shard.gds         build/udr_shard/eco/udr_shard.gds
   gds/udr_shim.gds          build/udr_shim/eco/udr_shim.gds
   netlist/udr_shard.v       build/udr_shard/eco/udr_shard.v
   netlist/udr_shim.v        build/udr_shim/eco/udr_shim.v
   shard/udr_shard.lef       build/udr_shard/eco/udr_shard.lef
   block/udr_shim.lef        write_abstract_lef on build/udr_shim/eco/udr_shim.odb
   block/udr_shim_ff.lib     write_timing_model at FF on build/udr_shim/eco/udr_shim.odb

Figures
-------

=============================  ============  ============  ==============  ==============
figure (sign-off)              udr_shard     udr_shim      udr_shard-eco   udr_shim-eco
=============================  ============  ============  ==============  ==============
setup, SS                      +131.5 ps     +25.7 ps      +39.5 ps        +13.6 ps
hold, FF                       +25.0 ps      +10.6 ps      +25.5 ps        +12.2 ps
placed cells                   14,480        27,245        15,361          27,627
cell area                      1,961.0 um2   4,603.7 um2   2,182.2 um2     4,799.9 um2
wire length                    145,315 um    621,013 um    146,723 um      623,784 um
power (workload, estimate)     24.5 mW       203.2 mW      24.8 mW         205.6 mW
cells added / removed          -             -             881 / 0         382 / 0
cells resized / moved          -             -             3,996 / 2,444   3,864 / 2,212
=============================  ============  ============  ==============  ==============

Not checked
-----------

Sign-off's DRC ran on a sample of 10 um windows at each level (36 of the
shard's 160 and 350 of the top's 1,748), and the SRAMs have no layout.
Power and IR drop rest on an assumed 3 mW for each SRAM.
