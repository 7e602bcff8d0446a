Shard placement density
=======================

In shard-place-02 the placer, aiming at a density of 0.60, packed the logic
into the north-west of the logic band and filled both pin channels up to
half the SRAM height. The trial global route of the report stage overflowed
at the top of the west channel:

.. code-block:: text

   M4   333359   61983   18.59%   1 / 0 / 5
   Tightest area (31.9, 152.8) (34.2, 155.5) um: 140% of what detailed
   routing can fill; 5.3% of the die is above 100%.

The logic band holds its cells at about 20%, so nothing forces that density.
We lowered the target to 0.45 (shard-place-03). The channels now fill only
below the middle of the SRAMs, the logic spreads over the west half of the
band, and the tightest spot moves to the mouth of the west channel.

======================  ===============  ===============
figure                  density 0.60     density 0.45
======================  ===============  ===============
worst setup slack       123.6 ps         159.9 ps
after the kit update    2.0 ps           52.2 ps
overflow                5                0
tightest area           140% at channel  138% at channel
                        top              mouth
cell area               1,709.0 um²      1,715.9 um²
======================  ===============  ===============

The worst paths now run from the SRAM read data and from the forwarding
select into the compare registers:

.. code-block:: text

   slack  stages  start                                    end
   159.9  17      u_memory.g_way[2].u_sram.u_macro/rd_out[26]  u_compare.compare_bitmap[16]/D
   164.1  19      u_issue.read_forward/QN                  u_compare.compare_next[1]/D
   168.8  23      u_compare.compare_next[0]/QN             u_update.update_ways[175]/D

Soft blockages over the channel mouths were not needed at zero overflow.
They are the first remedy if the global route after the clock tree and the
SRAM hold buffers overflows there. The kit update figure comes from the
report stage's estimate (banned cells swapped for their x1 twins, M1 to M7
capacitance raised 12%), not from the update's ECO.

The top gained from leaving the netlist alone during global placement
(top-place-07), so we tried the same here (shard-place-04). The shard lost
49 ps, and the trial route overflowed on 93 gcell edges at the west channel
mouth (151%), so the shard keeps the placer's own repairs.
