Kolinsky-UDR reliability shim: integration notes
================================================

The NIC carries one ``udr_shim`` per 400G port, two in all, and the two instances share nothing. Each is a hardened block of 918.0 x 183.6 um, fixed at RTL freeze, placed unrotated between the transport engine to the north and the receive pipeline to the south. It contains eight hardened ``udr_shard`` partitions of 98.064 x 155.52 um in one row and the top's own logic in a centre column and a west column. The port behaviour is given in the interface specification, and the floorplan and its derivation in the specification.

The block comes as revision E, laid out on the kit's late library update and closed with ``clk`` at 1.111 ns (section Revision E). Revision D, the build before it, and release 1.3's five builds (the frozen build on the stock kit, the ECO build after the kit update, the 900 MHz grade and revisions B and C) have the same outline and pins and are described below as they were built. The chip takes every view of one build together and never mixes files of two builds.

Pins
----

=================================================== ======= =================================== ======
pins                                                edge    position                            layer
=================================================== ======= =================================== ======
``snd_req_*``, ``snd_rsp_*``                        north   over the centre column              M5
``clk``, ``rst_n``                                  north   over the centre column              M5
``ack_*``, ``rtx_*``                                south   over the centre column              M5
``scan_in[4i+k]``, ``scan_out[4i+k]``, k = 0 to 3   south   beside shard i's pin edge           M5
``apb_*``, ``pclk``, ``presetn``                    west    west column                         M4
``scan_en``, ``scan_in[32]``, ``scan_out[32]``      west    west column                         M4
=================================================== ======= =================================== ======

On the north edge the pins lie between x = 445 and 475 um, and on the south edge the interface pins lie between x = 459 and 480 um. Shard i's chain pins stand in the channel on the side of its pins (east of a west shard, west of an east shard), or at the end of the centre column for the two shards beside it. The west pins lie between y = 3 and 93 um. The east edge has no pins.

The block routes signals up to M7, and M8 and M9 carry its power grid, so its abstract blocks every layer over the whole outline and the chip routes no signal over it.

Clocks and resets
-----------------

============== ============================================================================
input          requirement
============== ============================================================================
``clk``        850 MHz (1.176 ns), from the north edge at the centre column
``pclk``       100 MHz, asynchronous to ``clk``, from the west edge
``rst_n``      active low, asynchronous assertion, at least 32 ``clk`` cycles
``presetn``    active low, asynchronous assertion, at least 4 ``pclk`` cycles
scan shift     both clocks at 100 MHz with ``scan_en`` high
============== ============================================================================

Both clocks must run while either reset is asserted. Each reset enters only the two-flop synchronizer of its own domain, and the ready outputs fall from flops, so no port carries a path from a reset port. Either reset may come alone, and ``rst_n`` and ``presetn`` may come from different reset controllers. No sequencing between them is needed, at power-up either (revision D needs an overlap at power-up, section Revision D). After ``rst_n`` rises the block clears its tables and holds ``snd_req_ready`` and ``ack_ready`` low for at most 300 cycles. What the ports show during and after each reset is given in the interface specification, section Resets.

A four-state gate-level simulation of the block must start the timestamp, the insertion counts and their check copies from known values in which each register and its copy disagree, for example by starting every flop at 0 (specification, section Timestamp and sweeper). No reset sets them, so from an unknown start they stay unknown, and the readies, the send results and the retransmits become unknown after the first insertions.

The clock tree of each level is built inside the block. The clock latency from ``clk`` and ``pclk`` to the block's registers is given at each corner by the block's timing models (their clock tree path arcs).

Port timing
-----------

The budgets are external delays against the mean clock arrival at the block's port registers, not against the clock pin. The chip's side of each path therefore counts from the clock edge at those registers, which the block's timing model places after the clock pin by its insertion delay. With 35 ps of setup uncertainty a north port leaves 671 ps inside the block and a south port 551 ps.

============================ ======= ============= ============= ===================== ===========
interface                    edge    input delay   output delay  driver assumed        load
============================ ======= ============= ============= ===================== ===========
send request, send result    north   470 ps        470 ps        ``BUFx4``             4 fF
acknowledgment               south   590 ps        590 ps        ``BUFx4``             10 fF
retransmit                   south   590 ps        590 ps        ``BUFx4``             10 fF
APB                          west    4.0 ns        4.0 ns        ``BUFx2``             4 fF
============================ ======= ============= ============= ===================== ===========

The south budgets are larger because that neighbour sits across a channel. Hold is checked at SS and FF with 8 ps of uncertainty against a minimum external delay of 0. Every data input is captured by a flop, and every data output except ``apb_prdata`` and ``apb_pslverr`` leaves a flop. Those two are decoded from the APB inputs within the access phase and timed against the APB budgets, so the APB read path is the block's only combinational path between neighbours.

Constraints at the chip level
-----------------------------

We time the block at the chip with its abstract and its timing model of each corner (SS for setup, SS and FF for hold). The models are written in functional mode, one corner a session, on sign-off's SPEF, from the block's functional constraints without their driving cells. The hand-off times every model at its own corner (SS, TT and FF) against its block under the same plain constraints, and fails where a model is more than 5 ps optimistic (run record model-check).

Two cases fall outside that limit.

* The shard models in ``shard/top_signoff`` are the record of what the top was built and signed off with. They are inputs of the top's sign-off and can't be written again, so the model check times them and reports their optimism without failing on it. Those of the frozen build were timed on the layout's own extraction instead of sign-off's SPEF and are up to 5.3 ps (setup) and 11.6 ps (hold) optimistic at SS. Timing with shard models at the chip must use ``shard/udr_shard_*.lib``.
* Shift mode has no model, because the hand-off writes none. The chip times shift from the netlists, the SPEF and the plain shift constraints.

The delay arcs (clock to output) are nominal, so the chip derates them like any cell (``set_timing_derate -cell_delay``). The check arcs (setup, hold, minimum period and pulse width) already contain the block's own derates of 0.95 early and 1.05 late, so the chip must not derate them again and sets no ``-cell_check`` derate on the model instances. Each data input's pin capacitance includes the block's wire behind the pin, and the hold arcs at data inputs leave out the delay along that wire, so that hold at the block's inputs stays safe for any driver. Those hold arcs are pessimistic by up to that delay, at most 10.4 ps on the release-1.0 databases.

* ``clk`` has a period of 1.176 ns (1.111 ns in the 900 MHz grade) and ``pclk`` 10 ns in functional mode, and both have 10 ns in shift mode. The two clocks are asynchronous, and the block constrains its own crossings between them.
* ``scan_en`` is held by case analysis, at 0 in functional mode and at 1 in shift mode, so no path from it is timed inside the block. The chip must switch it only while the clocks are stopped, or time it itself against the block's netlists and parasitics.
* ``rst_n`` and ``presetn`` are asynchronous. The block bounds the wire from each reset port to its synchronizer by one core period and checks no hold on it. The chip only has to meet the minimum lengths above.
* In functional mode the block takes a false path to every ``scan_out`` port. The timing model cannot carry an exception to a port, so its arcs to ``scan_out`` are timed as functional paths, and the chip repeats the false path.
* The interface paths to the neighbours must fit in the budgets above, with the drivers and loads that the table assumes.

For a flat check the chip reads both netlists, links ``udr_shim``, reads the top's SPEF and each shard's SPEF onto its instance (``read_spef -path``), and applies the block's plain constraints of the mode and corner (``sdc/plain``). The source SDCs of the block take each port budget's reference register from the sign-off command's helper once the tree is built. The plain files have that register's clock arrival of the corner folded into each port delay and contain only SDC commands. The timer credits an output check with the clock reconvergence pessimism between the launching register and the reference register, and a path from an input port to an output port gets no such credit. Each clock with port budgets therefore has two virtual copies of its waveform in the plain files. ``NAME_ports`` launches the inputs and checks the outputs without the credit, ``NAME_outputs`` checks the outputs with it, and two false paths keep register paths on the second and port-to-port paths on the first. Every exception that names a clock names its copies too. Those of ``udr_shim`` are resolved across the hierarchy, as the chip applies them, so the mean arrival includes the shards' registers. They serve flat timing and not the top alone, whose sign-off mean counts only the top's registers. The hand-off times both levels again with the plain files and fails where any slack differs from that of the source SDC by more than 1 ps.

Supply and IR drop
------------------

* One supply pair, VDD and VSS, at 0.63 V at the slow corner.
* The block's grid ends in M9 straps 1.6 um wide across its full height. VSS straps are centred at x = 5 + 50k um (k = 0 to 18) and VDD straps at x = 30 + 50k um (k = 0 to 17). They are the supply pins of the abstract, together with the M8 straps.
* The chip's grid must feed every M9 strap of each rail at points no more than 50 um apart. Sign-off fed each strap at y = 16.8, 66.8, 116.8 and 166.8 um.
* The block's static IR-drop limit is 3% per rail (18.9 mV) from those feed points, shared as 2.5% in the top and 0.5% inside each shard. The chip's own drop down to the feed points is the chip's budget.
* Each of the 32 SRAMs is assumed to draw 3 mW. The densest load is the SRAM row of each shard, about 1.9 W/mm2 along the north half of the block.

In release-1.0 the drop of the frozen build was 1.29% on VDD (shard 0.34%, top 0.96%) and 1.42% on VSS (shard 0.34%, top 1.08%), and that of the ECO build was 1.31% on VDD (shard 0.34%, top 0.98%) and 1.43% on VSS (shard 0.34%, top 1.10%). Sign-off's power figure for the block at TT on the testbench's workload was 203.2 mW in the frozen build and 205.6 mW in the ECO build, with each shard counted by its own run.

Scan
----

* ``4 * NUM_SHARDS + 1`` chains, 33 at eight shards. The pins of chain ``4i + k`` stand on the south edge beside shard i, and those of chain 32 on the west edge.
* Chains 0 to 31 are on ``clk``. Chain ``4i + k`` runs through chain k of shard i, entered from its own ``scan_in`` pin, and then through a slice of the top's ``clk`` flops to its ``scan_out`` pin. Chain 32 holds the ``pclk`` flops.
* No chain mixes clocks, so no lock-up latch is needed inside the block.
* Shift runs at 100 MHz on both clocks with ``scan_en`` high.
* Clock gates are integrated clock gates with their test enable on ``scan_en``.

The ``clk`` chains hold 916 to 918 flops and chain 32 holds 217 (top-route-21), so one load takes 918 shift cycles, about 9.2 us.

The chain contents come with each build's hand-off, in ``scan/udr_shard.chains`` and ``scan/udr_shim.chains``. Both are written from that build's final netlists, and the chip's patterns must use the files of the build that they test. Each file is plain text with one record a line and its fields separated by spaces.

=================================================== ==========================================================================
line                                                content
=================================================== ==========================================================================
``design LEVEL``                                    first line, ``udr_shard`` or ``udr_shim``
``netlist FILE SHA256``                             a netlist that the file was written from, with its checksum
``chain N scan_in[N] scan_out[N] CLOCK LENGTH``     start of chain N, shifted by CLOCK, with LENGTH flops
``segment FIRST LAST INSTANCE MODULE IN OUT``       positions FIRST to LAST lie in shard INSTANCE, between its pins IN and OUT
``POSITION INSTANCE CELL LINK STATE CELLS``         one flop, in shift order
``out LINK CELLS``                                  the path from the last flop to ``scan_out[N]``
``end``                                             end of the chain
``unchained INSTANCE CELL``                         a flop on no chain
=================================================== ==========================================================================

Position 1 is the flop nearest ``scan_in[N]``, so after a load of LENGTH shift cycles the flop at position P holds bit LENGTH - P + 1 of the load, counted from the first bit shifted in. LINK is ``-`` where the path into the flop's SI inverts the stored value of the flop before it (for position 1, the bit at ``scan_in[N]``), and ``+`` where it does not. STATE is ``-`` where the flop stores the complement of the bit that entered at ``scan_in[N]``, which follows from the links up to it. The scan flops (``SDFHx1``, ``SDFHx2``) drive only QN, so every link after a flop inverts unless an odd number of inverters lies on it, and the states alternate along a chain. CELLS names the buffers, inverters and lock-up latches on the path in shift order, each as INSTANCE:CELL. No chain holds a lock-up latch, and the few inverters on the top's chains come in pairs.

The top's file lists every flop of each chain, the shard's flops under their full hierarchical name with ``/`` as the separator (``g_shard[3].u_shard/in_ack_psn[11]$_DFF_P_``). Each position of a chip-level chain is therefore explicit, and a failing shift cycle maps to one flop without adding offsets. Its ``segment`` lines show which positions lie in which shard, and those positions hold the same flops in the same order as the shard's chain in ``udr_shard.chains``. The netlists that it lists are those of the hand-off.

The hand-off checks each file against its netlists in the netlist simulation. A pseudo-random stream is shifted into every chain, and once the chain is full every listed flop is read by its instance name on 32 successive cycles and must hold the bit that its position and STATE give. The stream at each ``scan_out`` is compared as well. The hand-off stops where a chain can't be traced (a cell other than a buffer, inverter or lock-up latch on a path, a tied or undriven net, a loop, or a chain that ends on another pin) and where any read is wrong. ``make chain-files`` writes and checks the files of every build without the rest of the hand-off.

Hand-off
--------

``make signoff`` gathers revision E's hand-off in ``build/reve/handoff/900``, with the files below, and ``make checks-revd`` gathers revision D's in ``build/revd/handoff/900`` among its other checks. For release 1.3's builds, ``make handoff-frozen`` and ``make handoff-eco`` gather the hand-off of each build in ``build/handoff/frozen`` and ``build/handoff/eco``, ``make handoff-900`` that of the 900 MHz grade (revision A) in ``build/handoff/900``, ``make handoff-revb`` that of revision B in ``build/handoff/revb``, and ``make handoff`` does all four. Nothing of it is committed. The targets build no layout and run no sign-off. A missing source fails them, and so does a layout that differs from the one its sign-off run judged, because the reports would then describe another layout. Setting ``HANDOFF_ALLOW_STALE=1`` ships such a layout and lists every difference at the end of the MANIFEST.

============================================ ============================================================================
file                                         content
============================================ ============================================================================
``gds/udr_shard.gds``                        routed shard, with the SRAMs as empty cells named ``fakeram_256x128``
``gds/udr_shim.gds``                         routed block with the eight shards merged in
``netlist/udr_shard.v``, ``udr_shim.v``      gate-level netlists with the scan chains, without fillers and taps
``shard/udr_shard.lef``                      shard abstract that the top was built with
``shard/udr_shard_{ss,tt,ff}.lib``           shard timing models on sign-off's SPEF, one corner a session
``shard/top_signoff/udr_shard_*.lib``        the shard models that the top was built and signed off with, a record only
``block/udr_shim.lef``                       block abstract, from the routed top database
``block/udr_shim_{ss,tt,ff}.lib``            block timing models in functional mode on sign-off's SPEF, each with the shipped shard model of its corner
``spef/udr_shard_{SS,TT,FF}.spef``           sign-off's extraction of the shard
``spef/udr_shim_{SS,TT,FF}.spef``            sign-off's extraction of the top, shards excluded
``sdc/udr_{shard,shim}.{func,shift}.sdc``    constraints of both levels in both modes, as sign-off reads them
``sdc/plain/LEVEL.MODE.CORNER.sdc``          the same with every port budget made plain, at SS, TT and FF
``reports/LEVEL/report.json``                sign-off verdict, figures and the checksums of the files it judged
``reports/LEVEL/timing/MODE/CORNER/``        sign-off's timing reports (setup, hold, slew, capacitance, fanout, skew, period, pulse width)
``reports/LEVEL/ir/``                        sign-off's voltage and current maps and logs for VDD and VSS
``reports/flat_timing/``                     flat timing across the hierarchy at SS and FF in both modes
``reports/sdc_check.txt``                    the plain constraints timed against the source SDCs
``reports/model_check.txt``                  every timing model timed against its block at its own corner
``scan/udr_{shard,shim}.chains``             scan chains of both levels, flop by flop (section Scan)
``reports/chain_check.txt``                  the chain files read back by instance name in the netlist simulation
``spares/udr_{shard,shim}.spares.csv``       spare cells of each level: instance, type, place, whether used and whether free (the grade and every later revision)
``reports/udr_{shard,shim}.spares.txt``      the same by type, with area, TT leakage, utilization and the largest distance to a spare
``MANIFEST``                                 every file with its source
============================================ ============================================================================

The three corners' SPEF files are the same, because the kit has one set of extraction rules. The hand-off checks that each sign-off run extracted with the rules of its build's kit.

Frozen and ECO builds
---------------------

The ECO build applies the kit update, which a script makes at build time from the installed kit. It differs from the frozen build as follows.

* It uses no fractional-drive (xp) cell that also exists at x1 or above, and no cell of the 333 AOI/OAI family. The specification, section Technology change, lists the banned cells.
* Wire capacitance on M1 to M7 is 12% higher, in the flow's layer RC and in the extraction rules. Its SPEF and timing models come from the updated rules.
* The frozen databases of both levels are closed by ECO under the same limits. The netlists, GDS, SPEF, timing models and reports therefore all differ from the frozen build's.
* The outlines, the block's ports and the shard pins are those of the frozen build, so the chip floorplan and the pins of the block's abstract do not change between the two.
* In both builds the top's back end repaired hold on the north and south ports against 60 ps (inputs) and 70 ps (outputs) of outside hold, and each shard to 25 ps, several times what flat timing needs (run record hold-measure). Their north and south inputs therefore hold by 72 to 83 ps at FF and carry up to 0.38 ns of delay cells on their slowest setup paths, and a fifth of each shard is delay cells. The released layouts keep them; the 900 MHz grade takes them out.

900 MHz grade
-------------

The grade is the ECO build's databases of both levels, with the updated kit, closed again with ``clk`` at 1.111 ns in functional mode (specification, section 900 MHz grade). It shares the ECO build's outline, block ports, shard outline, shard pins and pin order, so the chip floorplan and the abstract's pins do not change, and its hand-off lies under ``build/handoff/900``. It differs from the ECO build as follows.

* The period. Every port keeps its external delay, so a north port leaves 606 ps inside the block and a south port 486 ps. The shard's ports keep 60% of the period for the wire to the centre column (667 ps), and the top's scan ports half the period (556 ps). The hand-off's constraints carry the period in place, and the source SDCs take it from ``CLK_PERIOD_PS=1111``.
* Fewer delay cells. The grade's hold margins come from measurement (5 ps inside a shard, 25 and 10 ps of outside hold at the top's north and south inputs and outputs, in place of 25, 60 and 70 ps), so most delay cells are gone: 474 in each shard in place of 3,248, and 1,128 at the top in place of 2,159. The top's input ports keep their hold against the same budgets, with less to spare than in the ECO build.
* Scan order. Every chain keeps its ports, shard pins and length, but its flops are ordered again so that flops on one clock net follow each other. A tester must therefore load the chain files of the grade's own hand-off, not those of the ECO build.
* Power, leakage and models. At TT on the bench's workload the block draws 211.2 mW against 205.6 mW in the ECO build (both with 3 mW assumed for each SRAM). The cells' share rises with the clock, but their energy for each core cycle falls by 1 to 2%, and leakage is unchanged within 0.5%. The grade's timing models are written like the ECO build's and pass the same model check (run record release-1.1).
* Flavours: more SLVT cells on the paths that needed them (2.6% of the block's cells, against 2.1% in the ECO build).
* Spare cells. The grade is revision A, the base of later metal-only revisions. Each shard holds 361 spare gates in 19 clusters and the top 779 in 41, each cluster with its own tie cell, named ``spare_cNN_TYPE_K`` (specification, section Spare cells). They are tied low, drive nothing and are on no scan chain. The spare list of each level is in the hand-off.

Revision B
----------

Revision B changes two functions of the grade (specification and interface specification, section Revision B). RETRY_LIMIT 15 means no limit, so an entry at that limit is retransmitted and never given up, and the ID reads 0x5544_5202. Everything else is revision A's, and its hand-off lies under ``build/handoff/revb``.

The change is made in metal only. Revision B shares revision A's outline, block ports, shard outline, shard pins, pin order and every placed cell with its fill, so the base layers and the abstracts' pins are revision A's and sign-off's frozen check holds them. The layers whose GDS differs from revision A's are M1 to M5 and V1 to V4 in the shard, and M1 to M7 and V1 to V6 in the merged block, with no layer below M1. The router re-routed some neighbours of the changed nets, so each of these layers changes in more places than the patch itself (runs/revision-b.rst). The shard takes 23 spare gates and the top two, all from the clusters placed for the change, and the spare lists of revision B's hand-off mark them used.

A later revision changes the ID in the same way. Every bit that goes from 1 to 0 takes an AND2 of its read data and the inverted ID address decode, and every bit that goes from 0 to 1 an AOI22 wired as an AOI21 of its released sources and that decode under the read enable, each in front of the bit's port buffer. The decode is the NAND4 that revision B's patch finds from bit 0's sources. The top's first spare cluster lies next to it and has one AOI22 left after revision B; its AND2 is used, and the nearest free AND2 lies 70.6 um from the farthest cell of the APB column, which a later patch must allow for in the APB clock's 10 ns.

Revision C
----------

Revision C corrects revision B's unlimited retry (specification and interface specification, section Revision C). A way kept at RETRY_LIMIT 15 has its deadline armed again at each retransmit, so it is retransmitted once at every expiry for as long as it is not acknowledged, where revision B retransmits it at every sweep round for 2,048 ticks and then not at all for 2,048 ticks. Its count stays at 15. A chip that sets RETRY_LIMIT to 15 should take revision C or a later one. Revision B stays released as it is, and its hand-off is unchanged.

The ID tells the revisions apart: 0x5544_5201 is revision A (and every earlier build), 0x5544_5202 revision B and 0x5544_5203 revision C. Bit 1 stays as revision B set it and bit 0 returns to revision A's value. Revision C's hand-off lies under ``build/handoff/revc``.

The change is made in metal only, on revision B's layout. Revision C shares revision B's outline, block ports, shard outline, shard pins, pin order and every placed cell with its fill, so a chip on revision B keeps every base layer and takes new masks for M1 to M4 and V1 to V3, in the shard and in the merged block alike:

=====  ================================================  ================================================
layer  shard against revision B (um2 of difference)      merged block against revision B
=====  ================================================  ================================================
M1     0.0023 (one pin patch)                            0.0187
V1     0.0220                                            0.1776
M2     4.12                                              32.97
V2     0.1085                                            0.8693
M3     6.07                                              48.57
V3     0.0065                                            0.0518
M4     0.334 (old wires of 5 nets taken out)             2.67
=====  ================================================  ================================================

Against revision A, revision C differs on M1 to M5 and V1 to V4 in the shard, and on M1 to M7 and V1 to V6 in the merged block, as revision B does. At the top level itself the change is two nets on M1 to M3. Every other net keeps its wires: sign-off's frozen check holds M5 and above in the shard and M4 and above at the top, and its count of rerouted nets equals the held route's own list (19 in the shard, 2 at the top). Two held nets of the shard moved beside one spare's pins, and runs/revision-c.rst names them.

Spare cells
~~~~~~~~~~~

No spare type has run out at either level. After revision C the shard keeps 334 of its 361 spare gates free and the top 777 of 779. Every logic cell lies within 20.8 um of a free spare of each type in the shard, and within 29.7 um at the top, except for the AND2 at the top, whose nearest free one lies 70.6 um from the farthest cell. Inside the clusters, revision B used up the AO21, NOR2 and NOR4 of the shard's cluster 0, the AO21 and OR2 of cluster 1, and the AOI22, BUF and OA21 of cluster 2, and the AND2 of the top's cluster 0 beside the ID decode. Revision C takes four AO21 in the shard, from clusters 4, 10, 11 and 15, and no spare at the top, so the reach of every type stays as after revision B. A spare counts as free only while every signal input is on its cluster's tie net and its output drives nothing, and the spare lists of the hand-off have a column for it.

Revision D
----------

Revision D is revision C's function with three mends, to the first PSN, to the timestamp at a core reset and to STATUS while the core is in reset (specification and interface specification, section Revision D). Its ID reads 0x5544_5204. At power-up ``rst_n`` and ``presetn`` must be low together for the time that the interface specification gives in section Revision D, and a reset of both domains together restarts every first-PSN sequence at 0.

Revision D is laid out anew at both levels, by the same stages as the ECO build and the 900 MHz grade, on the updated kit at 1.111 ns and with spare cells. It keeps the ECO build's outline, block ports, shard outline and shard pin positions, so the chip floorplan and the abstract's pins do not change. It is not a metal-only change, so a chip on revision C takes a full new mask set. Its rules stay in the tree (``make revd-build``, ``signoff-revd`` and ``checks-revd``), but neither ``make signoff`` nor CI runs them any more. Its hand-off lies under ``build/revd/handoff/900``, with the spare lists of its own clusters.

Revision E
----------

Revision E is revision D's function with one rule changed (specification and interface specification, section Revision E). No reset clears the timestamp or a shard's insertion count, so every shard's first PSNs resume after any reset where they stopped, and the first-PSN bound holds across core resets, APB resets and resets of both domains. A check copy beside each of them, holding its complement, lets only the first reset after power-up clear it, so the chip needs no overlap of the two resets at power-up. Its ID reads 0x5544_5205. A chip that resets the block while it is in service should take revision E.

Revision E is the build that ``make signoff`` builds and signs off. It is laid out anew at both levels from its own patched RTL, by the same stages as revision D (the layout on the stock kit, the kit update's ECO and the 900 MHz grade with its spare cells), on the updated kit at 1.111 ns. It keeps the outline, block ports, shard outline and shard pin positions of the freeze, as revision D does, so the chip floorplan and the abstract's pins do not change. It is not a metal-only change from revision D, so a chip on revision D takes a full new mask set. Its hand-off lies under ``build/reve/handoff/900``, with the spare lists of its own clusters.

Sign-off status
---------------

Revision E passed sign-off at both levels in one ``make signoff`` on a clean checkout (run reve-02, runs/revision-e.rst). Flat timing across the hierarchy, with the parasitics read ahead of the constraints as sign-off reads them, is met at 1.111 ns by 5.3 ps of setup at SS and 14.1 ps of hold at FF. Its hand-off passes its own checks: the plain constraints move no slack by more than 0.001 ps, every timing model is at most 0.48 ps optimistic against its block, and both chain files read back by name.

Revision D passed sign-off at both levels in one ``make signoff`` on a clean checkout (run revd-07, runs/revision-d.rst), when that target still built revision D. Flat timing across the hierarchy, with the parasitics read ahead of the constraints as sign-off reads them, is met at 1.111 ns by 5.4 ps of setup at SS and 13.6 ps of hold at FF. Its hand-off passes its own checks: the plain constraints move no slack by more than 0.001 ps, every timing model is at most 3.1 ps optimistic against its block, and both chain files read back by name. All five builds of release 1.3 passed sign-off at both levels in one uninterrupted ``make signoff`` on a clean checkout of commit b6e4981, with the SRAM derated by 10% on its delays alone. Timed on the same layouts with the derived derates, only the frozen build meets its limits (runs/rel13-derates.rst).

These flat timing figures, and every slack of a path that starts or ends at an SRAM, rest on the SRAM's typical-only timing view, so they are estimates.

The following are not covered by sign-off in any build.

* Sign-off's DRC ran on a sample of 10 um windows, 36 of the shard's 160 and 350 of the top's 1,748 in release-1.0.
* The SRAMs have no layout and are taken as their LEF pins. Their timing model exists at the typical corner only. The constraints derate its delays and its setup and hold values by the kit's scaling from TT to SS and FF, as the specification derives in section SRAM derates. Release-1.3's figures above were timed with a derate of 10% early and late on its delays alone.
* Power and IR drop rest on the assumed 3 mW per SRAM, so they are estimates.
* The kit's technology LEF has no antenna rules, so no antenna check was run.
* The block's abstract and the timing models of both levels are written by the hand-off and are not judged by sign-off, which times the top from the shard models in ``shard/top_signoff`` and its own layout. The hand-off's own model check covers every timing model that it ships at the model's corner, SS, TT and FF, and holds all but the record in ``shard/top_signoff`` to its limit.
* The interface paths to the neighbours are checked only against the budgets above. The chip closes them with its own clock tree.

