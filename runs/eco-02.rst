eco-02: banned cells out and timing repaired at both levels
===========================================================

The ECO takes each level's frozen final database through three stages under
the updated kit (flow/eco.mk, scripts in flow/eco/), the shard first:

* 1_swap: every banned instance gets the smallest allowed whole drive of its
  function and flavour, in place. For XNOR2 and XOR2 that is the x2, which
  is narrower than the x1 (0.594 against 0.648 um). Fill is taken out, every
  unchanged cell is LOCKED while the legalizer places the larger twins, and
  the nets of moved or resized cells are routed again incrementally.
* 2_repair: rounds of repair on extracted wires, with the frozen back end's
  corners, constraints, scan_en handling and hold margin (25 ps in the shard,
  8 ps at the top). Each round tries flavour swaps first, then sizing, then
  repeaters, and hold last, and stops when setup, hold, slew and load are
  met at both corners. The updated kit's banned list is set dont_use
  throughout.
* 3_finish: fill, checks, outputs and the final extraction, then the shard's
  abstract and timing models and the GDS of both levels.

``make eco-shard``, ``make eco-top`` and ``make gds-eco`` build them. A
whole rebuild from the frozen databases took 4 min 16 s on four threads,
and gave the same DEFs, byte for byte, as the run before it.

Run 01
------

The swap costs setup at both levels, because each x1 input loads its driver
about twice as much as the xp33 did. The shard's worst path runs from
``u_issue.read_forward`` through five nets of fanout 11 to 21 that now drive
x1 inputs (slews up to 110 ps). At the top the synchronized core
reset fans out to the acknowledgment skid buffer through repeaters that now
drive 15 OAI22x1 inputs each (slew 166 ps). Hold at FF fell by 15 to 20 ps in
the shard, since the larger cells speed up the short scan paths.

.. code-block:: text

   udr_shard banned cells swapped: slow setup -17.3 ps hold 65.1 ps fast setup 309.1 ps hold 10.9 ps
   udr_shim  banned cells swapped: slow setup -69.6 ps hold 33.2 ps fast setup 279.6 ps hold 9.8 ps

One repair round closed both levels, and sign-off with ``--only
timing,electrical,placement,routing,frozen`` passed all eleven checks. The
flow's own figures were those of the router's extraction, and they read
the shard's setup 15.0 ps below sign-off (14.6 against 29.6 ps), outside
the 10 ps that we hold the flow to. eco-01 shows the cause: that extraction
gives the shard 7.7% more wire capacitance than sign-off's.

Run 02
------

Each round is now timed on a SPEF from the open extractor that sign-off
uses, read from the round's DEF with the updated rules and the kit's cut
resistances (flow/eco/extract.tcl). Its SPEF of the run 01 shard equalled
sign-off's in every net's total, ground and coupling capacitance. The flow
now reads the frozen databases within 0.6 ps of sign-off, and the repair
spends its effort where sign-off sees the misses. The shard needed three
resized cells and two buffers for slew and one flavour swap for setup, the
top one resized cell and one buffer for slew and ten flavour swaps for
setup. Hold repair added 879 and 427 delay cells.

.. code-block:: text

   udr_shard repair round 1: 881 added 21 resized 2 swapped 0 moved 0 removed, 1786 nets to route
   udr_shim  repair round 1: 428 added 19 resized 10 swapped 0 moved 0 removed, 893 nets to route
   udr_shard setup/func/SS 0.039509 ns (at least 0), u_issue.read_forward$_SDFF_PP0_/QN to u_compare.compare_victim[2]$_SDFF_PP0_/D
   udr_shard hold/func/FF 0.025474 ns (at least 0), ack_in_sack[4] to in_ack_sack[4]$_DFF_P_/D
   udr_shim  setup/func/SS 0.007645 ns (at least 0), u_core_reset.reset_n$_DFF_P_/QN to u_ack_skid.next_data[1]$_SDFFE_PP0P_/D
   udr_shim  hold/func/FF 0.014111 ns (at least 0), u_merge.g_lane[5].u_rtx_buffer.ring_data[0][31]$_DFFE_PP_/QN to u_merge.g_lane[5].u_rtx_buffer.ring_data[1][31]$_DFFE_PP_/SI

Run 03 (top)
------------

The frozen top was then rebuilt from a change to the scan stitching (eco-01,
Rebuilt top), and ``make gds-eco`` took the new database through the same
stages. The sizing step now asks for its moves by OpenROAD's name
(``sizeup``). It had found nothing to do in run 02, and the shard's output
stayed the same, byte for byte. On the rebuilt top the swap left setup
met, and the repair mended two slew and one load violation (against its
10% margins) and hold:

.. code-block:: text

   udr_shim frozen, updated kit: slow setup 18.0 ps hold 41.1 ps fast setup 269.7 ps hold 10.7 ps
   udr_shim banned cells swapped: slow setup 9.1 ps hold 25.4 ps fast setup 269.5 ps hold 5.7 ps
   udr_shim repair round 1: 382 added 17 resized 3 swapped 0 moved 0 removed, 798 nets to route
   udr_shim setup/func/SS 0.013605 ns (at least 0), ack_key[14] to u_ack_skid.head_data[70]$_SDFFE_PP0P_/D
   udr_shim hold/func/FF 0.012198 ns (at least 0), apb_pwdata[15] to u_apb.sweep_interval[15]$_SDFFE_PP0P_/D

Here the flow reads setup 4.5 ps below sign-off and hold 1.8 ps above it,
both on port paths. Port budgets count from the mean clock arrival at the
registers, and in the flow's one session of three corners that reference
lands 4.5 ps later at SS (596.2 against 591.7 ps on the path above) than in
sign-off's session of one corner. Paths between registers read within
0.2 ps in run 02.

Figures
-------

Slack in ps. "Flow" is the ECO's last extraction, "sign-off" the run with
``--only timing,electrical,placement,routing,frozen``. Changes are those of
sign-off's frozen check against the frozen final layout, where resized
includes the swaps of banned cells and of flavour.

==========================  =========  =========  =========  =========  =========
figure                      shard 01   shard 02   top 01     top 02     top 03
==========================  =========  =========  =========  =========  =========
setup SS, flow              14.6       39.3       10.7       7.7        9.1
setup SS, sign-off          29.6       39.5       16.4       7.6        13.6
hold FF, flow               27.2       26.4       14.2       14.1       14.0
hold FF, sign-off           26.5       25.5       13.6       14.1       12.2
banned instances            0          0          0          0          0
cells added                 858        881        326        428        382
cells removed               0          0          0          0          0
cells resized               3,993      3,996      3,911      3,908      3,864
cells moved                 2,444      2,444      2,205      2,205      2,212
nets rerouted               9,182      9,234      11,810     12,010     11,834
router violations           0          0          0          0          0
cell area, um2              2,180.7    2,182.2    4,746.2    4,752.1    4,799.9
==========================  =========  =========  =========  =========  =========

Runs 01 and 02 of the top start from the frozen top of eco-01 (26,992
cells), run 03 from the rebuilt one. Run 03 with shard run 02 is the
current ECO build.

The legalizer moved only swapped cells, by 2.3 um at most in the shard and
3.8 um at the top (3.6 um in run 03), where one or two cells went over 12
rows for want of a nearer free site. Both levels have no pin over its slew or load limit at any
corner, and no antenna or router violation. Ports, outline, pin shapes and
pin order are as frozen.

The project's own checks on the current build (``make targets-eco``
targets, pointed at the ``--only`` sign-off folders where they need
sign-off) all pass but the IR drop sum, which needs the whole sign-off:

.. code-block:: text

   banned-cells-eco     0 banned of 15361 (shard) and 27627 (top) instances
   target-slvt-eco      2.3% shard, 1.4% top, 2.1% over the block
   target-utilization   51.6% of 15251 um2 (50 to 52%)
   target-channels      11.66 um
   frozen-outline       die, core and 297 shard pins as frozen
   flat-timing-eco      func SS setup +23 ps, FF hold +12 ps; shift passes
   target-ir-eco        FAIL, build/h-eco/eco-shard-02/report.json has no IR drop result

Open
----

* The whole ECO sign-off of each level has not been run. The IR drop sum
  (``target-ir-eco``) needs it, and the flat timing above read the
  parasitics of the ``--only`` runs.
* The top keeps 13.6 ps of setup at sign-off, against 22.5 ps before the
  swap. The repair aims at 5 ps past zero and spends nothing beyond that.
* The shard's hold repair at a 25 ps margin puts utilization at 51.6%, close
  to the 52% limit.
* No 333 gate is in either frozen netlist. One found later stops the swap
  stage with its names, since its replacement is a new structure to be
  written and proved. On a copy of the frozen shard with one AOI333xp33
  added, the swap stopped with ``1 333 gates have no allowed twin:
  {probe_aoi333 (AOI333xp33_ASAP7_75t_R)}``.
* ``banned-cells-eco`` failed on the frozen netlists (7,852 banned
  instances, at most 0 allowed), and ``eco-changes`` on the reports of
  eco-01, which have no frozen check.
