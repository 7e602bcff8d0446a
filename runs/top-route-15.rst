Top fences, port buffers, scan order, scan enable tree, flat port budgets
=========================================================================

The whole sign-off of top-route-13 left six items open at the top (setup on
one return path, 31 slew pins, 67 bare ports, one router marker, and the
shards' scan inputs in the equivalence and RTL checks). Three runs closed
them, each from the stage that its change touched.

Fences (top-route-15)
---------------------

The failing return path of top-route-13 ran from shard 4's pin at
(491, 77) um out to the foot of the channel east of that shard at (590, 12),
then to the foot of the channel west of shard 3 at (343, 10), back to
(590, 59), and only then to the merge at (483, 130). Every cell on that
detour had been added by a repair. The column fences of global placement
were still in the database, and the legalizer keeps cells that belong to no
fence out of fenced rows, so each new or resized repair cell went to the
nearest free rows outside the centre column: the channel feet, 100 to
150 um away. The slew misses were the long wires of those detours.

The placement stage now removes the fences before its first repair. Global
placement still uses them.

Port buffers (top-route-15)
---------------------------

``buffer_ports`` now runs before global placement (348 buffers), so that the
buffers are placed and fenced with the logic they feed. In top-route-08 and
-09 they were put in after placement and went the way of the repair cells
above. The buffers of the scan ports join no fence.

Scan order (top-route-15)
-------------------------

Each shard chain now comes first in its top chain, entered from its own
``scan_in`` port as the RTL connects it, and the top's 225 or 226 ``clk``
flops follow it to the chain's ``scan_out`` port. The ports of shard i's
chains stand on the south edge beside its pin edge, some 20 um from its scan
pins (4 um above its south edge). In top-route-14 the same order failed
because the ports stood on the west edge, up to 450 um away. Sign-off's
equivalence and RTL checks now pass, and the worst func setup path is one
of these scan inputs, with 78.8 ps to spare:

.. code-block:: text

   setup/func/SS pass 0.078816 ns (at least 0), scan_in[7] to g_shard[1].u_shard/scan_in[3]

Scan enable tree (top-route-16)
-------------------------------

The sign-off of top-route-15 (slack, electrical, clocks, routing, equiv, rtl,
structure and crossings only) found 97 SE pins over the slew limit at SS,
worst 366 ps. Both modes hold ``scan_en`` constant, so the flow's timer gave
its buffer tree no slew and no repair touched it. The electrical repairs of
placement, clock tree and global route, and the flow's electrical reports,
now run with ``scan_en`` free.

Typical corner (top-route-17)
-----------------------------

Sign-off of top-route-16 then found three pins over the limit at TT alone,
worst 327 ps on ``max_length113972/A``, while SS and FF passed. The back end
now loads the typical corner beside the slow and the fast one.

Figures
-------

Flow figures are the final stage's, on the flow's own extraction. Sign-off
figures are from runs with ``--only`` of the checks named above.

==============================  ============  ============  ============  ============
figure                          top-route-13  top-route-15  top-route-16  top-route-17
==============================  ============  ============  ============  ============
setup, SS (flow)                +60.7 ps      +75.4 ps      +52.7 ps      +47.0 ps
hold, FF (flow)                 +10.8 ps      +11.7 ps      +9.9 ps       +9.6 ps
setup, SS (sign-off)            -9.8 ps       +78.8 ps      +57.8 ps      +56.2 ps
hold (sign-off)                 +10.9 ps      +10.9 ps      +10.5 ps      +10.3 ps
slew pins over, SS / TT         31 / 9        97 / 0        0 / 3         0 / 0
ports without a buffer          67            0             0             0
router markers                  1             0             0             0
shard scan inputs that differ   32            0             0             0
cells                           28,847        26,539        27,223        27,250
cell area                       4,773 um2     4,547 um2     4,616 um2     4,576 um2
SLVT share                      6.8%          1.7%          2.5%          1.4%
==============================  ============  ============  ============  ============

All four checks that were run on top-route-17 pass.

Flat port budgets (top-route-18, -19)
-------------------------------------

The project's flat timing (top-route-13 with shard-route-04) missed hold by
21 ps on the clk outputs at FF. Flat, the mean clock arrival that the port
budgets count from takes in the shards' own registers, and the clock reaches
those later than the top's registers at FF (381 against 306 ps on that
path) and earlier at SS (463 against 608 ps). The back end now repairs hold
on the clk outputs against an outside hold of 70 ps (top-route-18). Flat
hold at FF then passed, and hold on the north and south inputs at SS missed
by 15.2 ps, so those inputs got an outside hold of 60 ps as well
(top-route-19). Sign-off's constraints are unchanged; the margins cost setup
on the south inputs, which now hold the top's worst setup path:

.. code-block:: text

   setup/func/SS 0.020788 ns (at least 0), ack_sack[10] to u_ack_skid.head_data[10]$_SDFFE_PP0P_/D

Flat timing of top-route-19 was run with the shard's parasitics of the whole
sign-off of shard-route-04 and the top's of a sign-off run with ``--only``:

==================  ==============  ==============  ==============
flat, func mode     top-route-13    top-route-18    top-route-19
==================  ==============  ==============  ==============
setup, SS           -10 ps          +4.7 ps         +5.1 ps
hold, SS            +18 ps          -15.2 ps        +14.5 ps
hold, FF            -21 ps          +9.2 ps         +9.3 ps
==================  ==============  ==============  ==============

===================  ============  ============
sign-off (partial)   top-route-18  top-route-19
===================  ============  ============
setup, SS            +49.1 ps      +20.8 ps
hold                 +10.7 ps      +10.7 ps
cells                26,732        27,069
===================  ============  ============

Parasitics, slack, electrical, clocks and routing pass on both. The whole
sign-off runs on the layout that ``make signoff`` builds from a clean
checkout.
