revision-e: first PSNs that resume after every reset, laid out anew
=====================================================================

Working build, commit 4f4c92d (run reve-01), then a clean checkout of
commit cccb007, fast-forwarded to c18bed4 during its layout (run reve-02),
both on 2026-12-26 with ``THREADS=4``.

The change
----------

Revision E's patch applies after revision D's to a copy of its own
(specification, section Revision E). Revision D kept a first PSN from
repeating across a core reset only while fewer than 2^24 SENT_NEW results
had left since the reset before, because its step counted the results of all
shards in 24 bits and every shard's insertion count restarted at 0. A reset
of both domains cleared the timestamp and every count, so the first lives
after it repeated the first lives after power-up.

In revision E no reset clears the timestamp or an insertion count, so each
shard's first-PSN sequence resumes where it stopped and the bound of the
specification's section Send holds across every reset. The step, the count
of results and ``presetn``'s synchronizer on ``clk`` are gone. Only the first
reset after power-up clears the two, which it tells from a later reset by a
check copy beside each that holds its complement.

Runs
----

=========  =================================================  ===============================================
run        what changed                                        result
=========  =================================================  ===============================================
reve-01    revision E with a 16-bit constant mark beside       GDS of both levels, 297 pins as frozen; shard
           each register                                       failed gatesim, top passed all but levels
reve-02    complement check copies instead of the marks,       see section Clean checkout
           ``make signoff`` on a clean checkout
=========  =================================================  ===============================================

In reve-01 the shard's sign-off failed one check:

.. code-block:: text

   FAIL  gatesim      2 of 24 items passed, 825 s
         fail synth/test=workload: fails from seed3: BENCH FAIL, after: ERROR model: ...
         fail final/test=workload: fails from seed1, seed2, seed3: BENCH FAIL, after: ERROR model: tag 0003
         key a1c008 (shard 2 set 105 way 0): expected SENT_NEW with a psn of {now, 000} + 000000, got
         SENT_NEW psn 67c081 at edge 310

Every failing run had shards whose count the first reset had not cleared.
A copy of the gate simulation's flattened netlist with a print at each
``clk`` edge showed the cause. Every mark flop has a constant next state, so
the simulator joins the flops of each value into one, and a random start
gives all of them one of four words (0000, a53c, 5ac3 or ffff). A mark then
read A53C, the pattern itself, after a quarter of the starts. The top's
gatesim passed, by chance, with the same structure in its timestamp. The
marks were replaced by complement check copies, whose flops each have a next
state of their own. Sign-off's gatesim on a copy of the shard's
configuration that reads the new RTL and its synthesized netlist passed all
12 runs of that netlist from every start (its final-netlist half read
reve-01's layout and failed as that layout did).

The top's sign-off in reve-01 passed every check but levels, which needs the
shard's PASS, and record.

New-lives run
-------------

first_psn_lives returns 2^24 and 40 SENT_NEW results, so it runs outside
sign-off's bench (``make bench-lives``, about 18 minutes on one core at
20,000 edges a second). Its first form failed on revision E with six
errors. The reference model had chosen another victim than the design near
the first change of ``now[11:5]``, because it takes an entry's age from the
timestamp that it last saw, which lags the design's by a few cycles, and an
entry whose age it set on the wrong side of the change was evicted in the
model and kept in the design:

.. code-block:: text

   ERROR model: tag c99c key 06ddf0 (shard 7 set 43 way 0): expected SENT_NEW with a psn of {now, 000} +
   04d2b5, got SENT psn 0695bd at edge 2216565

The run now stops traffic over the last tick of every age unit. Its second
form passed on revision E but failed on revision D without handing out K's
first PSN again: the probes read the timestamp through the model's count of
their shard, which revision D's reset cleared, so K came two ticks early.
The probes now insert keys on a shard that the traffic leaves out, whose
first PSNs carry the timestamp itself on either revision.

Clean checkout (reve-02)
------------------------

A clean clone of commit cccb007 in its own folder, with build/ linked to an
empty folder, ran ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_RECORD=--record`` on 2026-12-26. During the layout the clone was
fast-forwarded to c18bed4, which changes only first_psn_lives in the
testbench patch, and the patched copy was made again before the sign-off
started; its RTL is that of cccb007 byte for byte, so no stage of the layout
reran. During the top's sign-off it was fast-forwarded to d1cccbc, which
changes only the verdict test of ``bench-lives``, before that target ran.
The run took 131 minutes: 23 for the layout of both levels,
15 for the shard's sign-off, 42 for the top's and 51 for
revision E's own checks, the new-lives run included. Nothing failed:

.. code-block:: text

   SIGNOFF PASS udr_shard-900e: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS udr_shim-900e: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  flat setup slack, func SS: 0.005 ns (top alone 0.007 ns)
   PASS  flat hold slack, func FF: 0.014 ns (top alone 0.014 ns)
   PASS  shard pins as frozen: 297 pins, 0 changed
   MUTANT PROOFS PASS: 12 of 12 tasks as expected
   key 1a6cae: first psn 10d1f4, count 16884 of shard 2, 16777256 SENT_NEW results
   key 1a6cae: first psn 1113e9 after a core reset of 63 cycles, with the timestamp at 10d
   BENCH PASS
   PASS sdc within 1.0 ps
   PASS model within 5.0 ps
   udr_shim: SCAN SHIFT PASS: 33 chains, 29897 flops read by name

===================================  ===============  ===============
figure (1.111 ns)                    shard            top
===================================  ===============  ===============
setup at SS (sign-off)               +4.7 ps          +7.1 ps
hold at SS and FF (sign-off)         +14.0 ps         +14.1 ps
flat timing, setup SS / hold FF      +5.3 / +14.1 ps
power at TT, bench workload          25.4 mW          210.8 mW (block)
cells                                13,280           27,063
hold cells                           1,253            1,384
spare gates                          380 (20          836 (44
                                     clusters)        clusters)
SLVT share                           2.1%             1.3%
===================================  ===============  ===============

Revision E's own checks, all passing: the placed shard's equivalence with
the RTL, the four-state latency run, scan shift through 4 and 33 chains at
the stock-kit stage and at the grade, no banned cell in the grade's
netlists, outline and 297 shard pins as frozen at both stages, SLVT share
2.0% (2,632 of 133,303 cells), shard utilization 51.0%, channels 11.66 um,
static IR drop 1.38% on VDD and 1.63% on VSS (shard and top together), the
hold report, the mutant proofs on revision E's copy (12 of 12), the
new-lives run (17,688,138 edges, the same K and first PSNs as the run of
section New-lives run on revision E) and the hand-off. In the hand-off the
plain constraints move no slack by more than 0.001 ps, every timing model is
at most 0.48 ps optimistic against its block (limit 5 ps), and both chain
files read back by name. build/ reached 9.4 GB. Sign-off's mutation check leaves the same
three control survivors as the released RTL (97 and 106 in the shard, 90
at the top). The command's figures of both levels are in runs/signoff.csv.
Against revision D (run revd-07) the shard has 94 cells more and 1.1 ps
less setup slack, and the top 1.7 ps more.

Not checked
-----------

* Power-up in silicon: the check copies rest on the flops of a register and
  its copy powering up independently. The gate-level simulation's random
  starts are the only evidence, and reve-01 showed that the simulator can
  tie flops together where silicon would not.
* The reference model's victim choice near a change of ``now[11:5]`` was
  met only by the new-lives run, which avoids it. No other run was examined
  for it beyond passing.
* Sign-off's DRC ran on 36 of the shard's 160 windows and 350 of the top's 1,748; the
  SRAMs have no layout.
