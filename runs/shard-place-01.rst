Shard outline from the first complete netlist
=============================================

Runs shard-place-01 and shard-place-02 placed the first complete shard
netlist: 9,659 cells, 2,753 registers and 6,880 um² with the four SRAMs, as
synthesized from the RTL of the day. The first run used the architecture's
estimate of 98.064 x 178.2 um. It met timing with room to spare but reached
only 42.3% utilization, far from the specification's 52%.

Derivation
----------

The width comes from the SRAM row: four macros of 16.72 um, two pin channels
of 11.79 um, 3.58 um between the pairs and about 2 um at each edge, 98.064 um
in all (227 steps of the 0.432 um macro grid). The height comes from the
area that the shard will hold at sign-off, at 52%:

====================================================  =========
item                                                  um²
====================================================  =========
SRAMs                                                 5,617.9
standard cells as placed, scan flops and repair in    1,709.0
taps and end caps                                     74
SRAM input hold buffers, 552 inputs x 5 x BUFx2       201
clock tree                                            40
flop hold buffers                                     55
timing repair after the tree, 5%                      85
kit update, banned cells replaced (report stage)      162
total                                                 7,943
====================================================  =========

7,943 / 0.52 / 98.064 gives 155.8 um, and we take 155.52 um, a multiple of
the 2.16 um grid on which rows and M4 tracks meet. The placed shard then sits
at 48.5%, and the floorplan check accepts 46 to 52% at placement: the
difference is the room kept for the tree, the hold buffers and the kit update.

The block's width is fixed by the row of shards: 14.69 + 8 x 98.064 +
6 x 11.664 + 47 = 916.2 um, so a 5:1 outline is 183.6 um high, 28 um more than
the shard. The top floorplan splits that height above and below the shards,
where it is open to repeaters. Keeping the shard at 178.2 um would have used
the height inside the shards instead and left their utilization at 42%.

======================  ===================  ===================
figure                  shard-place-01       shard-place-02
======================  ===================  ===================
outline                 98.064 x 178.2 um    98.064 x 155.52 um
utilization             42.3%                48.5%
worst setup slack       201.5 ps             123.6 ps
global route overflow   0                    5
======================  ===================  ===================

The shorter shard crowded its channels (see shard-place-03). The RTL is still
changing; when its area moves the check out of the 46 to 52% window, the
height is derived again from this table. Clock tree, hold and routing were
not run.
