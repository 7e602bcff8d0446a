Kolinsky-UDR reliability shim: integration notes
================================================

The NIC carries one ``udr_shim`` per 400G port, two in all, and the two instances share nothing. Each is a hardened 5:1 block of about 920 x 184 um at eight shards, placed between the transport engine to the north and the receive pipeline to the south. It contains eight hardened ``udr_shard`` partitions and the top's own logic. These notes list what the chip has to supply and what it gets. The port behaviour is given in the interface specification, and the sizes and their derivation in the specification.

Clocks and resets
-----------------

============== ============================================================================
input          requirement
============== ============================================================================
``clk``        850 MHz (1.176 ns), from the north edge at the centre column
``pclk``       100 MHz, asynchronous to ``clk``, from the west edge
``rst_n``      active low, asynchronous assertion, synchronized inside
``presetn``    active low, asynchronous assertion, synchronized inside
scan shift     both clocks at 100 MHz with ``scan_en`` high
============== ============================================================================

Both clocks must run while either reset is asserted. The minimum reset lengths, and what the ports show during and after each reset, are given in the interface specification, section Resets. The block needs no reset sequencing between its two domains, since either reset may come alone, and ``rst_n`` and ``presetn`` may come from different reset controllers. After ``rst_n`` rises the block clears its tables and holds ``snd_req_ready`` and ``ack_ready`` low for up to 300 cycles.

The resets are treated as asynchronous at the ports. The ready outputs come from flops in their own domain and carry no path from the reset ports.

Port timing
-----------

The budgets are external delays relative to the block's clock pin. With 35 ps of setup uncertainty a north port leaves 671 ps inside the block and a south port 551 ps.

============================ ======= ============= ============= ===================== ===========
interface                    edge    input delay   output delay  driver assumed        load
============================ ======= ============= ============= ===================== ===========
send request, send result    north   470 ps        470 ps        ``BUFx4``             4 fF
acknowledgment               south   590 ps        590 ps        ``BUFx4``             10 fF
retransmit                   south   590 ps        590 ps        ``BUFx4``             10 fF
APB                          west    4.0 ns        4.0 ns        ``BUFx2``             4 fF
============================ ======= ============= ============= ===================== ===========

The south budgets are larger because that neighbour sits across a channel. Hold is checked at the SS and FF corners with 8 ps of uncertainty, against a minimum external delay of 0. Every data input is captured by a flop and every data output leaves a flop, so the block adds no combinational path between its neighbours. The clock latency to the port flops is known only after the clock tree is built, and it will be given with the Liberty model.

Pins
----

=================================================== ======= ================================= ======
pins                                                edge    position                          layer
=================================================== ======= ================================= ======
``snd_req_*``, ``snd_rsp_*``                        north   over the centre column            M5
``clk``, ``rst_n``                                  north   over the centre column            M5
``ack_*``, ``rtx_*``                                south   over the centre column            M5
``scan_in[4i+k]``, ``scan_out[4i+k]``, k = 0 to 3   south   beside shard i's pin edge         M5
``apb_*``, ``pclk``, ``presetn``                    west    west column                       M4
``scan_en``, ``scan_in[4N]``, ``scan_out[4N]``      west    west column                       M4
=================================================== ======= ================================= ======

Shard i's chain pins stand in the channel on the side of its pins (east of a
west shard, west of an east shard), or at the end of the centre column for
the two shards beside it.

The east edge has no pins. The block routes signals up to M7, and M8 and M9 carry power only, so the chip cannot route signals over the block.

Supply and IR drop
------------------

* One supply pair, VDD and VSS, at 0.63 V at the slow corner.
* The block's grid ends in M8 and M9 straps over the whole block. The chip's grid must contact the M9 straps at feed points no more than 50 um apart for each rail.
* The block's static IR-drop limit is 3% per rail (18.9 mV), measured from those feed points. 2.5% is spent in the top and 0.5% inside each shard. The chip's own drop down to the feed points comes on top of that and is the chip's budget.
* Each of the 32 SRAMs is assumed to draw 3 mW. The densest load is the SRAM row of each shard, about 1.9 W/mm2 along the north half of the block.

Scan
----

* ``4 * NUM_SHARDS + 1`` chains, 33 at eight shards, on ``scan_in`` and ``scan_out``. The pins of chain ``4i + k`` stand on the south edge beside shard i; those of the last chain on the west edge.
* Chains 0 to 31 are on ``clk``. Chain ``4i + k`` runs through chain k of shard i, entered from its own ``scan_in`` pin, and then through a slice of the top's ``clk`` flops to its ``scan_out`` pin: 916 to 918 flops each at eight shards (top-route-21). Chain 32 holds the 217 ``pclk`` flops.
* Clocks are never mixed in a chain, so no lock-up latch is needed inside the block.
* Shift at 100 MHz on both clocks with ``scan_en`` high. One load takes 918 cycles, about 9.2 us.
* Clock gates are integrated clock gates with their test enable on ``scan_en``.

Hand-off views
--------------

Each view is built by ``make`` for the frozen build and for the ECO build, at the top and for the shard:

============ ===================================================================
view         content
============ ===================================================================
GDS          merged layout with the SRAM and standard-cell views
LEF          abstract with pins, obstructions on M1 to M7 and the M8 and M9 grid
Liberty      timing model at the SS and FF corners, both modes
netlist      Verilog gate-level netlist with the scan chains
SPEF         extracted parasitics at each corner
SDC          constraints for the functional and shift modes
============ ===================================================================

The ECO build applies the kit update. It uses no fractional-drive cell that has an x1 or larger form and no 333 AOI/OAI cell, and it is timed with 12% more wire capacitance on M1 to M7. Its outline and shard pins are those of the frozen build, so the chip floorplan does not change between the two.

Open items
----------

* The layout is not yet signed off at either level, for the frozen build or for the ECO build. The README and the sign-off records in runs/ give the current state.
* The outline (920 x 184 um at eight shards) and the pin positions are first estimates from the plan. They will be corrected from the first synthesis and fixed at RTL freeze.
* The IR-drop and power figures rest on the assumed 3 mW per SRAM and on the SRAM abstract, and are estimates.
* The SRAM timing model is available at the typical corner only, so timing through the SRAMs at SS and FF is an estimate.
* ``NUM_SHARDS`` is 8. A build at six shards would give a block of about 794 x 159 um, and at seven shards there is no floorplan.
* The clock latency to the port flops and the final Liberty model follow the clock tree.
