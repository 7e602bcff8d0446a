revision-c: a kept way's deadline armed again, in metal only, with every other wire held
=========================================================================================

Working build, commits e4bd5e4 (source) to 8bfc13c (held route with its
hooks), run 2026-12-25 with ``THREADS=4``. Sign-off of both levels was run
with ``--record`` on the same layouts (``udr_shard-900c``, ``udr_shim-900c``).
Release-1.3's run (runs/release-1.3.rst) built revision C again on a clean
checkout of b6e4981, with DEFs equal to these byte for byte, and signed it
off with the same figures.

The change
----------

Revision C's RTL arms the deadline of a way kept at RETRY_LIMIT 15 in a
branch of its own, so the count stays at 15 (specification, section
Revision C). Synthesized, the shard's deadline field of each way is loaded
from ``compare_deadline`` where one select net of the way is high; that
net drives one inverter, whose output and its inverse select the twelve
bits. Revision B already has both halves of the new term: its swept give-up
of each way (``revb_swept_giveup_N``) and its buffered limit-15 net
(``revb_no_limit``). One AO21 a way ORs their AND into the select net and
drives what the net drove. No other function changes, and the count's
select is a separate net, so it is not touched.

At the top, revision B's AND2 in front of the port buffer of
``apb_prdata[0]`` had the read data on A and the inverted ID decode on B.
Its B pin moves to the read data, so bit 0 reads as in revision A and the
ID reads 0x5544_5203. The nets that revision B's router had left open are
not touched.

Gates needed against gates left
-------------------------------

Revision B's three shard clusters (c00 to c02) had two AO21 left for four
ways (``make spares-report-revb``). The patch takes the nearest free AO21
of any cluster instead, where a spare is free only while every signal
input is on its cluster's tie net:

.. code-block:: text

   patch: spare_c04_ao21_2 at 16.3 um
   patch: revc_arm_0 = AO21x1 spare_c04_ao21_2 (A1 revb_swept_giveup_0 A2 revb_no_limit B _08105_)
   patch: spare_c11_ao21_1 at 9.0 um
   patch: spare_c10_ao21_2 at 13.5 um
   patch: spare_c15_ao21_1 at 10.0 um
   revision C patch: 0 added 0 resized 0 swapped 0 moved 0 removed, 17 nets to route
   patch: spare_c00_and2_1/B from _08632_ to net190

Held route
----------

The route's list holds each net that is new or gained a pin (routed again
whole) and each net that only lost a pin (trimmed). In the shard: 13 to
route (4 new outputs, the 4 select nets, the 4 swept give-ups and the
limit-15 net) and 4 tie nets to trim; at the top ``net190`` to route and
``_08632_`` to trim. Every other net is made special in a scratch design
and keeps its DEF text byte for byte.

Two attempts came first. With the routed nets' old wires kept and only the
new branch added, the router still laid parts of their upper wires again,
so M4, V4 and M5 changed as well. With those nets routed again whole, the
new wires lie on M2 and M3 and only the old M4 segments of five nets go.

In the shard the first tries left five violations at the pins of two
AO21s (``spare_c10_ao21_2`` and ``spare_c11_ao21_1``), between the new
wires themselves, at every top layer from M3 to M5. The held wires beside
them were let move, and the route closed on M2 and M3 in 2 s:

.. code-block:: text

   held route: new wire up to M3, 5 violations, 24 s
   held route: new wire up to M4, 5 violations, 18 s
   held route: new wire up to M5, 5 violations, 16 s
   held route: round 1 lets 7 held nets move: _01600_ _02355_ net2027 net721 net97 spare_c10_low spare_c11_low
   held route: new wire up to M3, 0 violations, 2 s
   held route: 0 routing violations, 0 antenna violations

Of the seven, five kept their wires exactly. The two held nets whose wires
moved are named here with their reason:

=========  ============  ============================================================
net        change        reason
=========  ============  ============================================================
net2027    1 DEF line    held wire beside a violation of the new wires at
                         (54.175, 63.090) um on M2, the pins of ``spare_c10_ao21_2``
net721     1 line gone,  held wire beside the same violation
           9 new, on M2
           and M3
=========  ============  ============================================================

The tie nets ``spare_c10_low`` and ``spare_c11_low`` were trimmed and also
let move. The shard's change report (``reports/held_route_changes.txt``):
19 nets changed, none outside the list, 234 um of new wire on M2 and 344 um
on M3. The top: 2 nets changed, 0.4 um on M2 and 1.3 um on M3.

Two more ways of choosing the spares were tried so that no held net would
have to move. Both were taken back, and the patch takes the nearest free
spare, as above:

* Each held net with wire on M1 or M2 over a spare counted as 10 um of
  distance. Way 3 then took ``spare_c05_ao21_2`` at 18.0 um, and its
  deadline select missed setup by 6.1 ps (``revision C final: slow setup
  -6.1 ps``); a tie net still had to move.
* Spares under wires of two or more held nets were passed over. Ways 1 to
  3 took ``spare_c11_ao21_2``, ``spare_c15_ao21_2`` and
  ``spare_c15_ao21_1``, the route closed with no net moved (16 nets
  changed) and setup was +5.35 ps at sign-off, but way 2's swept give-up,
  driven by revision B's ``NOR2x1`` at y = 47 um, then ran about 80 um to
  cluster 15 and broke the slew limit at SS: ``spare_c15_ao21_2/A1 0.3303
  ns (at most 0.32)`` (sign-off's electrical check, FAIL). A buffer on that
  net would take another spare and another routed net.

Sign-off counts the same nets as rerouted (``make held-wires-revc``):

.. code-block:: text

   rerouted: sign-off 19 nets; the patch changed 17 and 2 held nets moved
   rerouted: net2027 moved: held wire beside a violation of the new wires on M2 at 54.1750 63.0900 um
   rerouted: net721 moved: held wire beside a violation of the new wires on M2 at 54.1750 63.0900 um
   rerouted: PASS
   rerouted: sign-off 2 nets; the patch changed 2 and 0 held nets moved
   rerouted: PASS

Revision B's router had laid many neighbours of its changed nets again:
M2 to M5 differ across most of its shard, and at the top one repair window
took out the wires of 411 nets (runs/revision-b.rst).

Slack at the change
-------------------

``make revc-slack`` reads revision B and revision C with their final wires,
extracted as sign-off extracts them, at every endpoint in the fan-out of
the changed nets (76 in the shard, 12 ports at the top), and the shard's
worst paths. Setup at SS and hold at FF, in ps, lowest of each group:

=======================================  ==============  ==============
endpoints (shard)                        setup B -> C    hold B -> C
=======================================  ==============  ==============
way 0 deadline, 12 bits                  111.8 -> 12.3   31.6 -> 31.7
way 1 deadline                           142.6 -> 63.2   26.4 -> 26.4
way 2 deadline                           175.7 -> 68.1   29.8 -> 29.8
way 3 deadline                           120.1 -> 36.9   31.9 -> 31.9
valid bits                               194.9 -> 193.5  59.1 -> 59.4
``evt_giveup_count``                     353.2 -> 272.9  100.1 -> 100.2
``update_retransmit``                    332.7 -> 333.8  62.9 -> 62.9
=======================================  ==============  ==============

The deadline bits lose up to 100 ps, since the swept give-up now crosses
from revision B's clusters at y = 47 um to each way's select (up to 50 um
of M3 for way 0), and keep 12 ps or more. The shard's worst path moved from
``compare_bitmap[5]`` at 5.8 ps to ``compare_bitmap[12]`` at 5.2 ps, which
no changed net reaches; the new wires beside its nets add coupling. At the
top the twelve ports of the ID decode's fan-out moved by less than 2 ps of
hold and gained up to 13 ps of setup.

Sign-off
--------

Both levels give SIGNOFF PASS, with the frozen check's layers holding M5,
M6, V4 and V5 in the shard and M4 to M9 and V3 to V8 at the top against
revision B's DEF, and equiv and rtl proving the layout equal to revision
C's synthesized netlist and RTL.

==============================  ==================  ==================
figure                          revision B          revision C
==============================  ==================  ==================
shard setup, hold (ps)          +6.3, +8.9          +5.1, +9.3
top setup, hold (ps)            +6.0, +11.0         +6.0, +11.0
flat setup at SS, hold at FF    +5.8, +11           +5, +11
power at TT                     211.17 mW           211.18 mW
nets rerouted, shard and top    see above           19 and 2
cells added, moved, resized     0                   0
==============================  ==================  ==================

Revision B's figures are release-1.2's. ``make targets-revc`` passed: scan
shift through every chain, SLVT share, utilization, channels, IR drop, flat
timing in both modes at SS and FF, outlines and shard pins as frozen, the
energy for each cycle, the held wires, the spare report and the masks.
The mutation check of ``udr_shim-900c`` leaves the same three control
survivors as the released RTL, and ``make mutant-proofs-revc`` proves
each equivalent at the ports on revision C's copy (12 of 12).

``make hold-report-revc`` read hold at FF of 9.25 ps in the shard alone,
11.00 ps at the top and flat, at every mode, and ``make handoff-revc``
gathered 176 files under build/handoff/revc, with its scan chains read back
by name (4 chains and 2,765 flops in the shard, 33 chains and 29,538 flops
in the block) and the spare lists. ``make spares-pictures-revc`` drew
runs/udr_shard-900c.png and runs/udr_shim-900c.png, with the clusters
whose gates revisions B and C use in red.

Masks
-----

``make masks-revc`` compares the GDS of each level with revision B's and
revision A's. No base layer differs. Area of the difference in um2:

=====  ==============  ==============  ================  ================
layer  shard against   shard against   merged block      merged block
       revision B      revision A      against B         against A
=====  ==============  ==============  ================  ================
M1     0.0023          0.0287          0.0187            0.2499
V1     0.0220          0.1701          0.1776            1.5720
M2     4.1197          12.5873         32.9711           107.1584
V2     0.1085          0.4371          0.8693            4.1650
M3     6.0707          14.8857         48.5664           139.0590
V3     0.0065          0.2156          0.0518            2.1544
M4     0.3342          13.9666         2.6734            123.0824
V4     same            0.1377          same              1.2551
M5     same            8.4203          same              78.6413
V5     same            same            same              0.0453
M6     same            same            same              8.0661
V6     same            same            same              0.0369
M7     same            same            same              2.2264
=====  ==============  ==============  ================  ================

A chip on revision B therefore takes seven new masks, M1 to M4 and V1 to
V3. The merged block's difference against revision B is the shard's eight
times and the top's own two nets. M4 differs only where the old wires of
five rerouted shard nets were taken out.

Spares
------

``make spares-report-revc``: the shard keeps 334 of its 361 spare gates
free (revision B used 23, revision C four AO21) and the top 777 of 779. No
type has run out at either level. The largest distance from any logic cell
to a free spare of each type is 19.7 to 20.8 um in the shard and 28.6 to
29.7 um at the top, except the top's AND2 at 70.6 um (revision B took the
AND2 of the APB column's cluster). Revision C's four AO21 leave every
type's reach in the shard as after revision B.

Not done
--------

* No release run has built revision C with the other four builds in one
  uninterrupted ``make signoff``, and the peak size of build/ through such
  a run has not been sampled.
* The shard's held route needed two held nets to move. The spares whose
  pins were clear of held wires lay too far from the swept give-up's
  driver for its slew limit, or from the deadline select for its setup
  (above); no buffered choice was tried.
* Sign-off's DRC is sampled, and the SRAMs have no layout, as in every
  build.
