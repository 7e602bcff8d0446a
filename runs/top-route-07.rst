Top repairs on extracted wires
==============================

top-route-05 routed without violation, with 95.9 ps of setup slack at SS and
11.6 ps of hold at FF in the flow. A sign-off run of the timing and layout
checks alone on it showed four faults:

.. code-block:: text

   fail taps: 121.28 um (at most 30), from FILLER_0_15180 at (819.72, 0) to a tap; 3750 cells are too far
   fail SS: 7 of 30099 loaded nets have no or partial parasitics (unrouted or open?): clk_shard_east, ...
   fail slew/func/SS: 215 pins over; worst rebuffer80524/A 0.6304 ns (at most 0.32)
   fail hold/func/FF: -0.051506 ns (at least 0), g_shard[4].u_shard/init_done to u_merge.init_done_in[4]

* The filler placement ignored the placement blockages and filled the closed
  margins, whose taps were removed. Fillers now go in after routing, and
  those in the closed margins are taken out.
* The shard clock tree's rule of double width was written as taper wires,
  which sign-off's extraction took for open nets. The tree's nets lost their
  wire delay there, so the shards' clocks came early and the paths from the
  shards to the merge missed hold. The rule is now double spacing only, like
  the main tree's.
* The estimates of global routing came out short of the extracted load on the
  long wires, and the shards' outputs allow only 23 fF. Detailed routing is
  now followed by repair_routed_timing, which mends slew, load and hold on
  extracted wires and routes again.

That alone (top-route-06) left 105 pins over their slew limit and took setup
down to 3.1 ps, because the repair undid most of its rounds. With a margin of
20% on slew and load in the repairs after the tree and at global route, the
extracted repair had 17 pins to mend and left one:

==========================  ============  ============  ============
figure                      top-route-05  top-route-06  top-route-07
==========================  ============  ============  ============
worst setup, SS             95.9 ps       3.1 ps        131.3 ps
worst hold, FF              11.6 ps       0.1 ps        11.1 ps
pins over a slew limit      215           105           1
router violations           0             0             0
cells                       28,999        28,953        28,824
==========================  ============  ============  ============

The last pin over its limit is load_slew74711/A, 394 ps against 320 ps.
