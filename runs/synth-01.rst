First synthesis and the shard count
===================================

The first synthesis of the full RTL at the slow corner (LVT and RVT, clock
gates for enables of 16 bits or more, register names kept) gave:

=====================  ========  =========  ===========  ============
level                  cells     registers  clock gates  area (um²)
=====================  ========  =========  ===========  ============
shard                  9,774     2,765      154          6,892 (5,504 SRAM)
top, 8 shards          18,337    7,418      355          3,122
top, 7 shards          16,821
top, 6 shards          14,869
=====================  ========  =========  ===========  ============

The plan estimated 22,000 cells for a shard and 16,000 for the top. The shard
comes out at less than half of its estimate, with 2,765 registers against
about 3,500. The top is close to its estimate, and most of its registers are
the merge buffers.

Placed cells grew by a factor of 1.14 at the shard (11,128 against 9,774).
With a factor of 1.20 for the clock tree and hold repair:

======  =====================================  ===============
shards  synthesized cells                      placed, x 1.20
======  =====================================  ===============
6       14,869 + 6 x 9,774 = 73,513            88,216
7       16,821 + 7 x 9,774 = 85,239            102,287
8       18,337 + 8 x 9,774 = 96,529            115,835
======  =====================================  ===============

We keep ``NUM_SHARDS`` at 8, which comes nearest the planned 192,000 placed
cells. It is still about 40% short, and we add no logic to reach a size.
After routing the block holds 8 x 14,475 + 28,847 = 144,647 cells
(shard-route-04 and top-route-13), 75% of the plan.
