Shard global-route overflow at the channel mouths
=================================================

Runs shard-route-08 to -13 rebuilt the shard from its floorplan to take the
global-route overflow out before detailed routing. Release-01's shard
(shard-route-05 to -07 share its global route) began detailed routing with
840 tracks over the adjusted capacity on 638 gcell edges, and 4 edges short
of free tracks:

.. code-block:: text

   Total          1290238        245244           19.01%             5 /  4 / 776
   [INFO GRT-9010] 638 gcell edges exceed the adjusted capacity by 840 tracks; all have free tracks.
   [WARNING GRT-9014] 4 gcell edges have more wires than free tracks. Detailed routing has to find their way.

Cause
-----

We binned the congestion report of that route into 10 um squares. Of the 776
tracks of the first route, 541 were vertical at the two channel mouths
(y 70 to 80 um, x 10 to 30 and 60 to 80), where about 540 nets of two SRAMs
pass into a channel of 11.8 um. Another 180 were horizontal in the 0.24 um
strip above the SRAM row (y 154.5 to 155.5), where the address, enable and
clock nets that join the two pairs crossed between the channel tops. The
rest was horizontal, in the logic next to the mouths. The shard's logic
takes about a quarter of the band below the SRAMs (1,900 um2 of cells in
about 6,800 um2), and the placement packed it against the pins and the
mouths, as the release picture shows.

Fixes and runs
--------------

* shard-route-08: the two SRAM pairs stand flush with the east and west
  edges and with each other, which widens each pin channel from 11.8 to
  15.25 um, and the row stands one macro step (2.16 um) lower, which leaves
  a 2.4 um strip above it. The mouth and strip overflow went away; 44 tracks
  were left in the logic beside the mouths.
* shard-route-09: placement target density 0.35 instead of 0.45.
* shard-route-10: the soft blockage over the channel tops was taken off,
  since the strip now joins the pairs. No gain, so it stays.
* shard-route-11: a full second route after the repairs, with 100 rounds.
  More overflow (18) and a fast hold miss; dropped.
* shard-route-12: one free site at each side of every cell in global
  placement. The leftover was all horizontal, one track per gcell edge, in
  the columns of the M5 straps next to the mouths, where the M2 to M5 via
  stacks take M4 tracks.
* shard-route-13: the same padding in every later legalization, so that
  repair buffers keep it too. Adopted.

===================  =========  =========  =========  =========  =========  =========
figure               07 (rel.)  08         09         12         13         13 routed
===================  =========  =========  =========  =========  =========  =========
overflow, tracks     840        44         39         5          6          6
edges short          4          0          0          0          0          0
setup SS, flow       18.6 ps    44.4 ps    62.1 ps    73.6 ps    56.3 ps    127.4 ps
hold FF, flow        24.7 ps    25.0 ps    25.0 ps    25.0 ps    25.0 ps    26.2 ps
router violations    0                                                      0
===================  =========  =========  =========  =========  =========  =========

Setup and hold are the flow's, at the end of global route and after routing.
The detailed route of shard-route-13 took 15 s against 150 s for
shard-route-07. The top rebuilt on its views (top-route-22) routed with no
overflow and no violation, with setup +29.6 ps and hold +11.3 ps in the
flow's extraction, against +14.5 and +8.8 ps for top-route-21.

Open
----

Six tracks stay over the adjusted capacity, one on each of six gcell edges,
all with free tracks: the router keeps a quarter of M2 and M4 back and the
via stacks of the M5 straps take more next to the mouths. We did not widen
the M5 strap pitch, which would lower the via count, because the shard's IR
drop is checked against its 0.5% share and the ECO adds cells.
