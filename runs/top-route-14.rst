Top scan chains after the shards
================================

The whole sign-off of top-route-13 failed the equivalence and RTL checks on
the shards' scan inputs:

.. code-block:: text

   fail macros: 32 of 1504 macro inputs differ from the synthesised netlist: g_shard[7].u_shard/scan_in[0], ...

The top's scan stitch puts each chain's top flops in front of a shard chain,
so every shard's ``scan_in`` pin is fed by a top flop, while the RTL feeds it
from a ``scan_in`` port. ``[[inserted]]`` names only ports, and a pattern for
the shard pins was refused ("matches no port of the final netlist").

We tried the other order in top-route-14: each shard's chain first, then the
top flops, ending on the ``scan_out`` port. The shards' scan inputs then stay
on their ports as in the RTL. But in func mode the scan inputs keep their
budget of 588 ps, and a port on the west edge now drives a shard pin up to
450 um away:

.. code-block:: text

   The worst path runs from scan_in[17] to g_shard\[4\].u_shard/scan_in[1], with slack -407.061.

Repair then spent its effort on those paths, and the routed top ended far
worse:

==========================  ==============  ==============
figure                      top-route-13    top-route-14
==========================  ==============  ==============
setup slack, SS (flow)      +60.7 ps        -344.9 ps
total negative slack        0               -14,663.8 ps
hold slack, FF (flow)       +10.8 ps        +10.6 ps
cells                       28,847          34,184
==========================  ==============  ==============

We went back to the order of top-route-13, and the 32 pins stay open in
signoff/pending. A false path from the scan inputs in func mode would free
these paths, but it also makes them asynchronous inputs to the crossing
check, and it was not tried. The sign-off of top-route-14 was not run.
