Shard port buffers and routed slew
==================================

The second sign-off run (shard-route-02) passed slew, but found one more port
without a buffer:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The last flop of chain 0 also feeds six gates, so its output net reached both
the port and logic. Every output whose net has loads besides the port now
gets a buffer of its own at the pin, before the tree.

That small change moved the repairs enough for the nets between the tops of
the two pin channels to come back. After detailed routing our extraction
read 481 ps on two NAND3 inputs, against a limit of 320 ps. The detail route
stage now extracts the routed wires, repairs slew and capacitance with the
fillers taken out, and routes the changed nets again. Two pins stayed over
the limit by our extraction (350 and 321 ps on _10405_), while sign-off's
own extraction passed every electrical item. The cause remains: the placer
puts address logic of both pairs at the tops of the pin channels, and a net
between them runs down one channel and up the other. A soft blockage over
the upper part of each channel in placement would remove it.

A net name equal to its buffer's instance name stopped the netlist reader of
sign-off (``output_scan_out_0``), so the buffer is now named apart.

==========================  ===============  ===============
figure                      shard-route-02   shard-route-03
==========================  ===============  ===============
setup slack, SS (sign-off)  130.5 ps         71.4 ps
hold slack, FF (sign-off)   0.9 ps           4.2 ps
hold slack, SS (sign-off)   4.2 ps           12.9 ps
global route overflow       1,041            1,513
router violations, DRC      0, 0             0, 0
cell area                   1,850.9 um²      1,862.5 um²
electrical items            12 of 13         13 of 13
==========================  ===============  ===============

The overflow counts tracks over the capacity left after the layer reserves,
all of it on free tracks. The sign-off run of shard-route-03 passed every
layout, timing and deck check, with an IR drop of 0.23% (1.59 mV) against
the shard's share of 0.5%, fed at the 261 crossings of each rail's M6
straps with the top's M7 straps. Power is 24.5 mW, of which 12 mW are the
assumed 3 mW of each SRAM, so the drop is an estimate. The testbench's APB
reset run fails on the RTL and on both netlists alike, which leaves coverage,
mutants and gate simulation failing for reasons outside the layout.

Setup slack fell by 59 ps between the two runs with no change in the logic,
from the repair order on the global routes. It meets with margin, but the
spread shows how much the channel-top nets move from run to run.
