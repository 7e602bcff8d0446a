Top global route with crosstalk buffering
=========================================

top-route-01 was the first run of the top's back end: the clock tree, then
global routing with a repair on the routed estimates. The first route had no
overflow and a worst slack of -78 ps. The repair that followed added 23,510
buffers, and the route after it ended with 35,560 tracks of overflow:

.. code-block:: text

   RSZ-9972 Found 9825 net(s) into or over blocks that need sharper edges.
   RSZ-0038 Inserted 23510 buffers in 17995 nets.
   RSZ-9976 Among hardened blocks, switching neighbours may throw wires with edges over 113.201.

The router's repair buffers every wire over a hardened block against
crosstalk unless told otherwise. No limit of the specification asks for it,
and over the shards only M6 and M7 are open, so the buffers filled the
channels and the tracks above them. The stages now turn these cures off when
they load the database.

A second cause showed in the worst paths. Once the tree was built, the delay
cells (HB*) were free to every repair, and repair_design took them as
repeaters on the long wires to the shards, at some 290 ps a stage. They are
now freed for hold repair alone.

==========================  ============  ============  ============
figure                      top-route-01  top-route-02  top-route-03
==========================  ============  ============  ============
crosstalk cures             on            off           off
delay cells in repair       all repairs   all repairs   hold only
cells after global route    50,282        34,501        34,578
overflow                    35,560        5,474         5,377
worst setup slack (SS)      -153.5 ps     -335.0 ps     -268.0 ps
==========================  ============  ============  ============

The overflow that remained is taken up in top-route-04.
