make signoff from a clean checkout
==================================

``make signoff THREADS=4 SIGNOFF_RECORD=--record`` ran once on a fresh clone
of commit 9dcc422, with an empty build folder, and ended with exit code 0
after 75 minutes 52 seconds. It synthesized both levels, built the shard
(shard-route-07) and the top (top-route-21) to GDS, ran the placed shard's
equivalence check, the four-state latency run, the banned-cell count and the
scan shift of both levels, then the whole sign-off of each level and the
project's own checks. The shard and top DEFs it built were the same, byte
for byte, as those of the working build at the same flow.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS udr_shard: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS udr_shim: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Excerpts, shard:

.. code-block:: text

   setup/func/SS 0.090717 ns (at least 0), u_memory.g_way[3].u_sram.u_macro/rd_out[122] to u_compare.compare_victim[0]$_SDFF_PP0_/D
   hold/func/FF 0.025095 ns (at least 0), now[8]$_DFF_P_/QN to now[1]$_DFF_P_/SI
   drc: the deck ran on 36 of the die's 160 windows

Excerpts, top:

.. code-block:: text

   setup/func/SS 0.018961 ns (at least 0), ack_sack[25] to u_ack_skid.next_data[25]$_SDFFE_PP0P_/D
   hold/func/FF 0.010431 ns (at least 0), u_merge.g_lane[0].u_result_buffer.ring_data[5][17]$_DFFE_PP_/QN to u_merge.g_lane[0].u_result_buffer.ring_data[2][17]$_DFFE_PP_/SI
   slew/func/SS 0 pins over; worst rebuffer121558/A 0.2454 ns (at most 0.32)
   port_buffers 0 ports meet logic with no buffer or pad between
   port_skew/func/SS/clk 0.01524 ns (at most 0.0588), u_send_skid.next_data[38]$_SDFFE_PP0P_/CLK at 0.5619, mean 0.5466; 0 of 346 port registers over
   drop/VDD 0.95329 % (at most 2.5), 6.67 mV at g_shard[6].u_shard (759.24, 53.993)
   drop/VSS 1.0939 % (at most 2.5), 7.66 mV at clk_shard_root (465.318, 5.4)
   drc: the deck ran on 350 of the die's 1748 windows
   mutants control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   lines 99.875 % (at least 90), 802 of 803 covered; not rtl/udr_apb.sv:155

The command recorded its figures in runs/signoff.csv from this run.

What was not checked: sign-off's DRC ran on a sample of 10 um windows at
each level (36 of 160 and 350 of 1,748), and the SRAMs have no layout and are
taken as their LEF pins. The top's mutant that survives is in the
acknowledgment dispatch (``rtl/udr_dispatch.sv``, line 218, stuck at 1).

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 4 chains                       (shard)
   SCAN SHIFT PASS: 33 chains                      (top; chain 31: 918 flops, 65 bits checked, 0 wrong)
   Verdict: EQUIVALENT (exit 0)                    (placed shard against its RTL)
   PASS  SLVT share, all levels (8 shards), at most 35%: 1.9% (2749 of 143533 cells)
   PASS  shard utilization at most 52%: 50.2% of 15251 um2
   PASS  plain channels between shards at most 12 um: 11.66 11.66 11.66 11.66 11.66 11.66 um (centre column 48.82 um)
   PASS  static IR drop on VDD, shard and top together, at most 3%: 1.18% (shard 0.23%, top 0.95%)
   PASS  static IR drop on VSS, shard and top together, at most 3%: 1.32% (shard 0.22%, top 1.09%)
   PASS  shard pins as frozen: 297 pins, 0 changed

Flat timing across the hierarchy, with each shard's parasitics read onto its
instance, against the top alone:

==========  ======  =====  ===========  ===========
mode        corner  check  flat         top alone
==========  ======  =====  ===========  ===========
func        SS      setup  +18 ps       +19 ps
func        SS      hold   +22 ps       +27 ps
func        FF      setup  +274 ps      +276 ps
func        FF      hold   +9 ps        +10 ps
shift       SS      setup  +3,407 ps    +3,429 ps
shift       SS      hold   +22 ps       +27 ps
shift       FF      setup  +3,703 ps    +3,715 ps
shift       FF      hold   +9 ps        +10 ps
==========  ======  =====  ===========  ===========

A first run of the same command on commit fe50cd9 (shard-route-05 and
top-route-19) passed everything but one DRC marker of the shard (see
runs/shard-route-05.rst) and the top's level check that follows from it.
