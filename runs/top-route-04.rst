Top margins closed and shard clock tree in the channels
=======================================================

In top-route-03 the first global route had no overflow, but the route after
the repair had 5,377 tracks of it, the worst gcell at 329% just above the
south edge of shard 3:

.. code-block:: text

   GRT-9011 Tightest area (420.7, 13.7) (422.9, 16.0) um: 329% of what detailed routing can fill
   repeaters in the south margin under the shards: 4,624 (load_slew), 336 (max_length)

The shards' pins lie 4 to 68 um above their south edge, and the rows of the
south margin under each shard were the nearest free place for a repeater of
a wire over the shard. Every such wire then climbed back over the shard's
edge on M6 and M7 to reach its pin.

We closed the rows above and below each shard to cells in the floorplan
(placement blockages over the shard's width, and the taps under them
removed), so that repeaters stand in the channels, where the wires pass, as
planned. The shard clock tree had its buffers in the south margin under the
shards, and now has them at the south end of the channels:

* the root at the foot of the centre column drives one buffer a side, in the
  middle channel (228.3 um and 704.4 um),
* each of those drives one buffer for a pair of shards, in the channel beside
  one pin of the pair,
* every shard sees three buffers, and the wires differ only in the last leg,
  by one shard's width (about 100 um).

==========================  ============  ============
figure                      top-route-03  top-route-04
==========================  ============  ============
overflow after repair       5,377         0
tightest gcell              329%          115%
cells                       34,578        28,880
worst setup, global route   -268.0 ps     23.6 ps
worst setup, extracted      not routed    111.6 ps
worst hold, extracted       not routed    9.9 ps
router violations           not routed    33
==========================  ============  ============

The 33 violations left by the router were all at the north and south pins,
against VSS: place_pins had put pins over the M5 straps, which run out to
both edges. The floorplan now builds the grid first and leaves those
stretches of the edges free (top-route-05, no violation).
