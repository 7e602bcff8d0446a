Shard hold margin and channel tops
==================================

The shard was placed again with soft blockages over the upper half of each
pin channel, then taken through the back end twice: first with hold repaired
35 ps above each corner's own figure (shard-route-04a), then with 25 ps
(shard-route-04). We kept the second run. It passed the whole sign-off run.

Channel tops
------------

Each SRAM's address, enable and clock pins are at the north end of its pin
edge, so the placer put the address logic of both pairs at the tops of the
channels. A net between the two channel tops then ran down one channel and
up the other in detail, and our extraction read 350 and 321 ps on
``_10405_`` against a limit of 320 ps. The global placement stage now finds
the SRAMs, pairs them from west to east and puts a soft blockage over each
channel. Each blockage runs from the middle of the SRAM height to its top
(18.45 to 30.24 um and 67.26 to 79.06 um in x, 113.28 to 155.28 um in y).

With the blockages, global placement left 12 cells in those areas, where 349
were placed without them. Legalization moved some 30 small gates from the
crowded lower half of the west channel up under its blockage. The soft
blockage allows that, and it allows the later hold buffers too. The eight
NAND gates that drive ``we_in`` and ``ce_in`` stay at the channel tops,
because each one is held there by its single SRAM pin. ``_10405_`` now sits
below the west channel mouth at (29.9, 58.6) um.

At global route the overflow fell from 1,513 to 861 tracks. Every overflowing
track is still a free one, and the tightest area is the east channel mouth:

.. code-block:: text

   [INFO GRT-9011] Tightest area (76.4, 70.7) (78.7, 73.0) um: 134% of what detailed routing can fill; 4.0% of the die is above 100%.

On the global routes, the estimate gave 399 ps on the C input of two of the
enable gates (``_10680_``, ``_10810_``). On the routed wires our extraction
found no pin over the limit, even before the last repair. Sign-off reads:

.. code-block:: text

   slew/func/SS: 0 pins over; worst load_slew4827/A 0.2711 ns (at most 0.32)

Hold margin
-----------

Flat timing at the top reads hold inside a block 4 to 6 ps worse than the
block alone, so we aim to leave the shard about 25 ps at the fast corner.
With a 35 ps margin, hold at the fast corner fell from 35.0 ps after global
route to 21.6 ps once routed. The routed clock reaches some port registers
later than the estimate, and the worst path ran from ``scan_in[2]`` to
``u_retransmit.slot_key[59]`` (SI). The detailed route stage now also repairs
hold on the extracted wires, with the same margin, before it routes the
changed nets again. After that change, sign-off reads within 1 ps of the
flow, so we set the margin to 25 ps:

.. code-block:: text

   hold/func/FF: 0.025085 ns (at least 0), u_retransmit.slot_psn[20]$_SDFFE_PP0P_/QN to u_retransmit.slot_psn[22]$_SDFFE_PP0P_/SI
   hold/func/SS: 0.062443 ns (at least 0), u_issue.u_ack_queue.entries[3][24]$_DFFE_PP_/QN to u_issue.u_ack_queue.entries[2][24]$_DFFE_PP_/D
   setup/func/SS: 0.10223 ns (at least 0), u_memory.g_way[1].u_sram.u_macro/rd_out[49] to u_compare.compare_accept$_SDFF_PP0_/D

The margin costs hold buffers, mostly on the scan links from QN to the next
SI. Those links have almost no delay of their own.

Results
-------

==========================  ===============  ===============  ===============
figure                      shard-route-03   shard-route-04a  shard-route-04
==========================  ===============  ===============  ===============
hold margin in repair       15 ps            35 ps            25 ps
setup slack, SS (sign-off)  71.4 ps          132.2 ps         102.2 ps
hold slack, FF (sign-off)   4.2 ps           34.2 ps          25.1 ps
hold slack, SS (sign-off)   12.9 ps          83.4 ps          62.4 ps
worst slew, SS (sign-off)   315.7 ps         244.0 ps         271.1 ps
global route overflow       1,513            836              861
router violations, DRC      0, 0             0, 0             0, 0
hold buffers                1,302            3,205            2,572
cell area                   1,862.5 um²      2,041.4 um²      1,993.3 um²
cells                       12,791           15,168           14,475
==========================  ===============  ===============  ===============

The die, the core and all 297 pins are the same as at freeze, by the frozen
outline check. The LEF's pins are unchanged. Only the nets behind
``scan_out`` were renamed, because the chains were stitched again.

Not checked
-----------

We did not run flat timing at the top on these views, because the top is
being routed again from its clock tree. Paths through the SRAMs, the power
(24.5 mW) and the IR drop (0.23%) rest on the SRAM's typical view and the
assumed 3 mW a macro, so they are estimates. The enable gates at the channel
tops still share input nets across both channels. They meet the slew limit
now, but they are the nets to watch if slew comes back.
