Freeze of the stock-kit databases (freeze-01)
=============================================

``make signoff-frozen THREADS=4 SIGNOFF_RECORD=--record`` ran once on a fresh
clone of commit b0589a9, with an empty build folder, and ended with exit
code 0 after 75 minutes. It built the shard (shard-route-13) and the top
(top-route-23) to GDS, ran the placed shard's equivalence, the four-state
latency run, the banned-cell count and the scan shift, then the whole
sign-off of each level and the project's own checks. Its DEFs equal those of
the working build, byte for byte, and the command recorded its figures in
runs/signoff.csv.

.. code-block:: text

   SIGNOFF PASS udr_shard: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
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

===========================  ============  ============
figure (sign-off)            udr_shard     udr_shim
===========================  ============  ============
setup, SS                    +131.5 ps     +25.7 ps
hold, FF                     +25.0 ps      +10.6 ps
placed cells                 14,480        27,245
cell area                    1,961.0 um2   4,603.7 um2
global-route overflow        6 tracks      0
lines, branches covered      100%, 100%    100%, 100%
control mutants caught       90%           95%
===========================  ============  ============

The lock check was not applicable in the clone, which has no copy of the
locked limits beside it; in the working checkout ``signoff lock`` passes.

Frozen
------

Commit b0589a9 is the freeze: its ``make gds-shard gds-top`` rebuilds the
frozen databases of both levels, and runs/frozen_outline.json holds their
outlines and shard pins. From here the RTL and the layout scripts under
flow/common, flow/shard and flow/top stay as they are.

The ECO (flow/eco.mk) may swap banned cells for allowed ones in place, swap
Vt flavours, resize cells, add repeaters and hold buffers, legalize the
changed cells locally, reroute the nets that they touch and refill. It may
not move the outlines, the top's ports, the shard pins or their order, the
SRAMs or the shards, nor change the power grid, the scan chain order or the
logic. Sign-off's ``[frozen]`` check and ``make frozen-outline-check-eco``
hold it to that.

Not checked: sign-off's DRC ran on a sample of 10 um windows at each level,
and the SRAMs have no layout.
