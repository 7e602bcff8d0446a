Shard clock tree and first route
================================

The shard was taken from the placement of shard-place-05 through the clock
tree, repair at the slow and fast corners, global and detailed routing and
the final outputs, then through a whole sign-off run.

SRAM clock pins
---------------

We first took the four SRAM clock pins off the clock before the tree and
hung each on a buffer of its own, fed from the input net of the nearest
register leaf of the ungated tree. Only 13 leaves drive registers without a
clock gate, and the nearest lies 84 to 96 um below the SRAM clock pins at the
top of the pin channels. The long wire then sat behind the SRAM buffer, and
the SRAMs were clocked late:

.. code-block:: text

   sram_clock_buffer_0/Y (BUFx12f_ASAP7_75t_L)      36.71  191.14
   u_memory.g_way[0].u_sram.u_macro/clk   186.55    81.50  272.64

The read path lost the difference (worst setup 41.4 ps against 99.2 ps). The
router's tree builder, given the SRAM pins as ordinary sinks, puts a leaf
buffer beside each pin and balances it with the registers, so we kept that
and made the stage stop if an SRAM lands more than 15 ps off the registers'
mean arrival:

.. code-block:: text

   clock: u_memory.g_way[1].u_sram.u_macro at slow 211.1 ps, registers 206.0 ps
   clock: u_memory.g_way[1].u_sram.u_macro at fast 132.4 ps, registers 126.6 ps

======================  ================  ================
figure after the tree   SRAMs hung after  SRAMs as sinks
======================  ================  ================
SRAM arrival, slow      265 to 273 ps     207 to 211 ps
worst setup, slow       41.4 ps           99.2 ps
worst hold, slow        -55.8 ps          -57.1 ps
======================  ================  ================

The arrivals in the first column are late values, those in the second the
midpoint of early and late, which the port budgets use as well.

First sign-off
--------------

The routed shard had 114 ps of setup slack at the slow corner, 10.3 ps of
hold at the fast one, no router violations and no antenna violations. The
global route kept 3,785 tracks over the capacity left after a 25% reserve on
every layer, all of them on free tracks. Sign-off passed placement, routing,
LVS, DRC, slack, clocks and the grid, and failed two electrical items:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst _10405_/D 0.3768 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: ack_in_valid, snd_in_valid

The slew is on a net from the top of the west pin channel to the top of the
east one (driver at 69, 154 um, load at 28, 155 um). In detail it runs down
one channel, under the SRAM row and up the other, well beyond its global
route. We now repair slew and capacitance with a 20% margin in two rounds
on the global routes. Inputs that feed gates besides their register get a
buffer at the pin before the tree (ack_in_valid, snd_in_valid and
swp_in_valid).

With these changes the first global route stopped on the east pin channel:

.. code-block:: text

   [WARNING GRT-1285] 538 nets must cross the edge of the area from (66.7, 71.8)
   to (79.2, 155.5) um, but at these settings the router counts 423 tracks across it

The channel mouth is crossed only by the vertical M3 and M5. They now keep
10% of their tracks back instead of 25%, and the detailed router still
finished with no violations. Hold slack and the other checks that need the
workload (power, IR drop) were not judged, because the testbench fails on
every run before the shard's layout matters.
