Top global placement without netlist repair
===========================================

top-place-06 carried 31,986 cells of the top's own, 13,625 of them buffers,
against an estimate of 16,000 and a sign-off ceiling of 32,000, with the
clock tree and hold repair still to come. Most buffers came from the
timing-driven global placement, which rebuffered before the cells had
settled:

.. code-block:: text

   GPL-0107 Timing-driven: repair_design delta area: 1314.256 um^2
   6472 rebuffer BUFx2, 992 rebuffer BUFx3, 972 rebuffer BUFx12, ...

In top-place-07 the global placement keeps its timing weights but leaves the
netlist alone, and all buffering is done once, after the scan stitch, in the
detailed placement stage.

==========================  ==============  ==============
figure                      top-place-06    top-place-07
==========================  ==============  ==============
cells (own)                 31,986          25,201
buffers                     13,625          6,840
cell area                   5,391.4 um²     4,759.7 um²
worst functional slack      65.5 ps         169.8 ps
after the kit update        -3.9 ps         113.8 ps
worst slack, scan ports     -369.3 ps       -158.8 ps
total negative slack        -1,109.9 ps     -1,337.2 ps
SLVT share                  2.1%            5.8%
overflow                    0               0
==========================  ==============  ==============

The worst functional paths are now the sweeper's 16-bit counters (18 stages)
and the return wire from shard 7:

.. code-block:: text

   slack  stages  start                                  end
   169.8  18      u_sweeper.tick_count[1]/QN             u_sweeper.tick_count[15]/D
   176.5  18      u_sweeper.sweep_count[0]/QN            u_sweeper.sweep_count[15]/D
   180.6   8      g_shard[7].u_shard/snd_out_tag[9]      u_merge.result_in_data[7][9]/D

All 17 failing ends are still the scan ports in functional mode, shard 7's
scan outputs the worst. The shard kept its placer repairs (shard-place-04).
