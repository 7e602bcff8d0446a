Top taps in the channels and port buffers
=========================================

A sign-off run of the timing and layout checks on top-route-07 failed on
taps, parasitics, slew, hold and port buffers:

.. code-block:: text

   fail taps: 120.1 um (at most 30), from rebuffer71488 at (818.478, 172.53) to a tap; 544 cells are too far
   fail SS: 7 of 29924 loaded nets have no or partial parasitics (unrouted or open?): clk_shard_east, ...
   fail hold/func/SS: -0.11639 ns (at least 0), g_shard[3].u_shard/evt_giveup_count[0] to u_merge.giveup_count_in[9]
   fail port_buffers: 67 ports meet logic with no buffer or pad between: apb_paddr[0], ...

* Taps. The taps of the margin rows were removed with the rows over the
  shards, so the stretches of those rows in the channels had none. Each such
  stretch now gets a tap at its middle (426 taps).
* Parasitics and hold. The shard clock tree's nets still came out of the
  router as taper wires alone, and sign-off's extraction wrote no parasitics
  for them. The shards' clocks then arrived early, and the paths from the
  shards to the merge missed hold. The tree's nets now have no non-default
  rule at all.
* Port buffers. Buffers at every port (top-route-08) or at every port whose
  net reaches logic without one (top-route-09, 259 ports) went into the
  crowded rows at the foot and head of the centre column, and legalizing moved
  them up to 130 um: the setup slack after the tree fell to -226 ps and 1,311
  pins ended over their slew limit. We left the port buffers out.

Cutting the margin rows with a tap halo of 16 um instead of placement
blockages (top-route-08) also gave a worse placement (200 um of largest
displacement), so the blockages stay.

==========================  ============  ============  ============  ============
figure                      top-route-07  top-route-08  top-route-10  top-route-11
==========================  ============  ============  ============  ============
margins                     blockages     rows cut      blockages     blockages
channel taps                no            by tapcell    426           426
port buffers                none          316           265           none
worst setup, SS             131.3 ps      63.1 ps       2.6 ps        60.7 ps
worst hold, FF              11.1 ps       10.9 ps       10.0 ps       10.8 ps
pins over a slew limit      1             1,311         69            35
router violations           0             0             2             1
cells                       28,824        34,087        30,049        28,847
==========================  ============  ============  ============  ============

A larger margin on slew in the repairs (30%, top-route-12) gave 2.3 ps and
44 pins, and more rounds of the extracted repair (top-route-13) changed
nothing. The whole sign-off run is on top-route-13. The 35 pins over their
slew limit, the router's one violation and the bare ports stay open.
