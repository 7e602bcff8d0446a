grade900-eco: the 900 MHz grade of the ECO build
================================================

The grade takes the ECO build's final databases of both levels (eco-03)
and closes them with ``clk`` at 1111 ps by the stages in flow/grade, shard
first. Each level was timed on wires extracted as sign-off extracts them
after every stage. The figures here are the working build's at commit
07bd416, the commit that release-1.1 rebuilt.

Measured first (grade900-measure): the shard missed by 25.5 ps on its
victim select, a path of logic depth, and the top by 51.4 ps on south
inputs whose setup paths carried up to 0.38 ns of delay cells that hold did
not need.

Stages
------

#. Scan order. Every chain is ordered again inside its own flops, so that
   flops of one clock net follow each other and the chain moves on to a net
   clocked no later where one lies within 30 um. Chain ends, lengths and
   ports stay. The delay cells and buffers that served only a moved link
   come out.
#. Delay cells. Each remaining delay cell, and each plain buffer that hold
   repair placed (named ``hold*``), whose hold slack, less its own delay,
   still meets the level's target is taken out, and the delay cells left
   are tried one size down. A cell next to a port stays, since it is the
   port's buffer. Targets: 5 ps in the shard, and at the top 8 ps with 25 ps of
   outside hold at the north and south inputs and 10 ps at the outputs
   (the specification, section 900 MHz grade).
#. Repair, as in the kit update's ECO: flavour swaps, sizing, repeaters,
   then hold at the targets, with incremental routing and extraction. One
   round met both levels.
#. Fill, checks, outputs and views. The shard's models take each data
   input's hold arc without its internal wire (model-check).

Changes reported by each stage:

.. code-block:: text

   udr_shard
   scan: 4 chains of 2765 flops, 2749 flops moved in their chain, 2221 link cells taken out, 0 links with inverters kept as they were
   hold cells: 1697 before, 1350 taken out, 243 made smaller
   repair round 1: 162 added 55 resized 12 swapped 0 moved 0 removed, 418 nets to route
   udr_shim
   scan: 33 chains of 7418 flops, 7158 flops moved in their chain, 1130 link cells taken out, 2 links with inverters kept as they were
   hold cells: 1186 before, 551 taken out, 354 made smaller
   repair round 1: 573 added 108 resized 20 swapped 0 moved 0 removed, 1275 nets to route

Slack after each stage, ps (the flow's extraction, both modes in one
session):

.. code-block:: text

   udr_shard
   eco build at 1111 ps: slow setup -25.7 ps hold 65.9 ps fast setup 280.5 ps hold 26.4 ps
   hold cells trimmed:   slow setup -34.7 ps hold 17.4 ps fast setup 280.1 ps hold -1.2 ps
   repair round 1:       slow setup 7.0 ps hold 30.3 ps fast setup 280.1 ps hold 13.8 ps
   udr_shim
   eco build at 1111 ps: slow setup -55.9 ps hold 41.3 ps fast setup 204.5 ps hold 10.0 ps
   hold cells trimmed:   slow setup -161.7 ps hold 24.0 ps fast setup 240.8 ps hold 1.2 ps
   repair round 1:       slow setup 6.4 ps hold 32.4 ps fast setup 241.6 ps hold 12.0 ps

The trimmed top read -161.5 ps because a reordered chain can hand a
critical flop's output a long scan wire (``u_merge.giveups[1]``, 19.5 fF,
310 ps of slew at SS). The repair buffered those links, so the grade keeps
the shorter functional paths, and no placement moves beyond legalization
were needed. The trim's estimate of a removed cell's effect ignores the
sharper slew that the next pin then sees, which is why hold fell below the
target and the repair put back small delay cells (162 cells at the shard,
573 at the top, mostly HB1xp67 on links between clock nets).

Results
-------

========================================  ===============  ===============  ===============  ===============
figure                                    shard ECO        shard grade      top ECO          top grade
========================================  ===============  ===============  ===============  ===============
cells                                     15,361           11,952           27,627           26,519
delay cells (HB)                          3,248            474              2,159            1,128
scan links across clock nets              1,456            296              5,026            1,956
delay cells on those links                1,260            42               1,119            343
delay cells on links within one net       737              0                0                0
setup at SS, sign-off's timing (ps)       -25.5 at 1111    +7.5             -51.4 at 1111    +6.4
hold, sign-off's timing (ps)              +25.5            +8.9             +12.2            +10.1
========================================  ===============  ===============  ===============  ===============

The sign-off figures of the grade come from ``signoff run --only`` with
the timing, electrical, frozen, routing, placement and logic checks on the
working build; release-1.1 gives the whole runs. Flat timing at 1111 ps
across the hierarchy met by 6.4 ps of setup at SS and 10.1 ps of hold at FF
in both modes.

The top keeps 1,956 links between clock nets after the reorder, because
its merge unit hangs small groups of flops on many clock gates, and the
30 um reach lets a chain leave a net before it is used up. A reorder that
also weighed the clock gates' latencies could take more of its 343 link
cells out; that was not tried.

Hold cells and port paths, before and after
-------------------------------------------

``make hold-report-grade`` measured the grade as hold-measure measured the
ECO build (the ECO figures below are from hold-measure). Hold cells are the
delay cells and the buffers that hold repair placed:

==========================  ===============  ===============  ===============  ===============
figure                      shard ECO        shard grade      top ECO          top grade
==========================  ===============  ===============  ===============  ===============
hold cells (share)          3,912 (25.5%)    510 (4.3%)       2,316 (8.4%)     1,214 (4.6%)
area (um2)                  249.5            34.9             159.3            82.0
leakage TT (nW)             251              27               128              65
leakage SS (nW)             3,466            367              1,750            896
hold cells on scan links    2,227            49               not split        not split
==========================  ===============  ===============  ===============  ===============

Top port paths, func mode, top alone as sign-off times it, in ps. The ECO
build is at 1176 ps and the grade at 1111 ps, so setup slack has 65 ps less
period behind it in the grade:

===========  ===========  ===========  ===========  ===========  ==================  ==================
interface    FF hold ECO  FF hold      SS setup     SS setup     hold cells on the   same, grade
                          grade        ECO          grade        worst setup, ECO
===========  ===========  ===========  ===========  ===========  ==================  ==================
north in     83.3         45.1         127.9        162.9        379.3               143.3
north out    135.2        87.4         236.7        244.5        299.8               131.0
south in     77.6         42.3         13.6         37.9         381.1               130.3
south out    132.0        77.7         129.7        98.1         255.3               149.6
===========  ===========  ===========  ===========  ===========  ==================  ==================

Flat, the grade's port reference lies 22.4 ps earlier than the top's own at
SS and 4.1 ps later at FF, inside the 25 ps and 10 ps that the top kept.
Inside the shard, flat and alone hold differ by at most 0.2 ps on
register-to-register paths, and no input port reads worse flat.

The outputs still carry 130 to 150 ps of delay cells on their slowest setup
paths, though they would hold with 48 ps to spare at FF without any. The
trim judges each cell by the worst hold slack over every endpoint that it
reaches, so some other endpoint behind those cells may need them, but why
they stayed was not analysed.

The first grade trimmed only the delay cells, and kept nine BUFx2 to BUFx4
(260 ps at SS) that hold repair had strung on ``ack_key[12]`` into
``u_ack_skid.next_data[68]``, and others like them. The second, above,
judges those buffers too; 36 of them stay in the shard and 86 at the top.
