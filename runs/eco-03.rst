eco-03: whole sign-off of the ECO build
=======================================

The ECO build of eco-02 (eco-shard-02 and eco-top-03, on the frozen
databases of commit b0589a9) went through the whole sign-off of each level
once, with the ECO configurations (the same locked limits, every corner
extracted with the updated rules, the ``[frozen]`` table against the frozen
final DEFs), shard first. The runs were made in the working build without
``--record``:

.. code-block:: text

   SIGNOFF FAIL udr_shard-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for udr_shard-eco: run once with --record, and commit it

   SIGNOFF FAIL udr_shim-eco (not signed off): 29 passed; failed: levels, record; not applicable: antenna, rebuilt, faults
   FAIL  levels       0 of 1 items passed, 0 s
           fail udr_shard: build/signoff/udr_shard-eco/report.json says FAIL

Every check of the design passed at both levels, DRC, LVS, IR drop,
equivalence, gate-level simulation and the frozen check among them. What
failed is the record check, which needs a row of figures in runs/signoff.csv
that only a run with ``--record`` writes, and at the top the levels check,
which reads the shard's verdict and so follows from the shard's record. The
run with ``--record`` is part of ``make signoff`` on a clean checkout, which
this work has not reached for the ECO build; the rows stand in
signoff/pending.

==============================  ==============  ==============
figure (sign-off)               udr_shard-eco   udr_shim-eco
==============================  ==============  ==============
setup, SS                       +39.5 ps        +13.6 ps
hold, FF                        +25.5 ps        +12.2 ps
cell area                       2,182.2 um2     4,799.9 um2
wire length                     146,720 um      623,780 um
power (workload, estimate)      24.8 mW         205.6 mW
cells added                     881             382
cells removed                   0               0
cells resized                   3,996           3,864
cells moved                     2,444           2,212
nets rerouted                   9,234           11,834
run time, four threads          17 min          56 min
==============================  ==============  ==============

``make targets-eco`` then passed every own measurement of the ECO build:

.. code-block:: text

   build/udr_shard/eco/udr_shard.v: 0 banned of 15361 instances
   build/udr_shim/eco/udr_shim.v: 0 banned of 27627 instances
   PASS  SLVT share, all levels (8 shards), at most 35%: 2.1% (3171 of 150515 cells)
   PASS  shard utilization 50 to 52%: 51.6% of 15251 um2
   PASS  plain channels between shards at most 12 um: 11.66 11.66 11.66 11.66 11.66 11.66 um (centre column 48.82 um)
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.31% (shard 0.34%, top 0.98%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.43% (shard 0.34%, top 1.10%)
   PASS  flat setup slack, func SS: 0.023 ns (top alone 0.014 ns)
   PASS  flat hold slack, func FF: 0.012 ns (top alone 0.012 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed
   SCAN SHIFT PASS: 33 chains

``make handoff-eco`` gathered the ECO build's hand-off (152 files) from
these runs.
