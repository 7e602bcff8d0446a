Top fences by clock domain
==========================

top-place-01 placed the top netlist of the day (17,955 cells, 7,291
registers) with one fence of two boxes, the west column and the centre
column. The shard views came from an early shard netlist with the real ports
and SRAMs, so figures at the shard pins are estimates. Worst setup slack was
-2,992.7 ps, on a 12-bit counter:

.. code-block:: text

   u_sweeper.cfg_now[0]/QN -> u_sweeper.cfg_now[11]/D   16 stages
      _21445_/Y (NOR3xp33)      21.9 fF   374 ps slew
      _21455_/Y (NAND2xp33)     17.8 fF   816 ps slew
      data arrival 4102.6 ps, slack -2992.7 ps

Single gates drove some 100 um of wire each. The placer had spread the
fenced cells over both boxes, 450 um apart, so one module's gates ended up
in both columns.

We now build two fences. Synthesis keeps names only on registers, so the
cells are sorted by their fan-out cone: a gate that feeds a clk register, a
clk clock gate, a shard or an output outside the APB goes to the centre
column, and all others go to the west column with the pclk registers. That
put 696 cells west and 17,251 in the centre.

======================  ============  ============
figure                  one fence     two fences
======================  ============  ============
worst setup slack       -2,992.7 ps   -686.4 ps
total negative slack    -376,323 ps   -40,801 ps
overflow                0             201
======================  ============  ============

The remaining misses were long wires to the far shards, taken up in
top-place-04.
