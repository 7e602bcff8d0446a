eco-01: the frozen build under the updated kit
==============================================

Before any change we timed the frozen databases of both levels under the
kit update, to know what the ECO has to close. The frozen final files of
``udr_shard`` (14,480 cells) and ``udr_shim`` (26,992 cells) were copied
into build/udr_shard/eco and build/udr_shim/eco as round 0. The shard's
abstract and timing models were written from its frozen database by the
frozen view script with ``PLATFORM_DIR=build/kit/asap7``, so the models
carry the updated extraction rules, and the top was timed with them. Both
ECO sign-off configurations then ran::

   signoff run signoff/udr_shard_eco.toml --only timing,electrical,placement,routing -j 4 --out build/h-eco/measure-shard
   signoff run signoff/udr_shim_eco.toml --only timing,electrical,placement,routing -j 4 --out build/h-eco/measure-top

Both passed all ten checks they ran (1 min 53 s and 6 min 37 s).

Timing and slew
---------------

Worst slack in ps and worst slew in ps against the limit of 320 ps. The 12%
more wire capacitance costs little on its own: the shard keeps 120.6 ps of
setup and the top 26.3 ps.

=======  ======  =========  ==========  ==========  ==========  ==========  ==========
mode     corner  shard      shard       shard       top         top         top
                 setup      hold        slew        setup       hold        slew
=======  ======  =========  ==========  ==========  ==========  ==========  ==========
func     SS      120.6      63.9        247         26.3        38.5        289
func     TT      274.3      40.5        194         194.8       21.8        250
func     FF      314.0      25.4        213         281.9       11.2        239
shift    SS      3,730.4    63.9        247         3,414.7     38.5        289
shift    TT      3,804.3    40.5        194         3,601.9     21.8        250
shift    FF      3,844.0    25.4        213         3,706.8     11.2        239
=======  ======  =========  ==========  ==========  ==========  ==========  ==========

No pin is over its slew or capacitance limit at either level. The worst
paths:

.. code-block:: text

   udr_shard setup/func/SS 0.12061 ns, u_memory.g_way[1].u_sram.u_macro/rd_out[49] to u_compare.compare_accept$_SDFF_PP0_/D
   udr_shard hold/func/FF 0.025444 ns, u_compare.compare_ways[42]$_DFFE_PP_/QN to u_compare.compare_ways[44]$_DFFE_PP_/SI
   udr_shim  setup/func/SS 0.026316 ns, ack_key[8] to u_ack_skid.next_data[64]$_SDFFE_PP0P_/D
   udr_shim  hold/func/FF 0.011173 ns, u_merge.g_lane[0].u_result_buffer.ring_data[2][17]$_DFFE_PP_/QN to u_merge.g_lane[0].u_result_buffer.ring_data[6][21]$_DFFE_PP_/SI

Banned instances
----------------

``scripts/banned_cells.py`` with the kit's three cell LEFs, as the
``banned-cells`` target runs it, on the frozen final netlists:

================  ================  =======  ==================
level             banned / cells    share    area at x1, um2
================  ================  =======  ==================
``udr_shard``     3,973 / 14,480    27.4%    171.7
``udr_shim``      3,879 / 26,992    14.4%    176.4
block (8 + top)   35,663            \        1,550.1
================  ================  =======  ==================

===========================  =========  ========
cell                         shard      top
===========================  =========  ========
OAI22xp33 (R, L)             1,712      1,861
NOR2xp33 (R, L)              781        377
INVxp33 (R)                  496        733
NAND2xp33 (R, L)             220        169
AOI22xp33 (R, L)             187        27
AOI21xp33 (R, L)             160        31
XNOR2xp5 (R, L)              110        67
NOR3xp33 (R, L)              32         39
AOI221xp5 (R)                65         180
AOI211xp5 (R, L)             20         131
NAND3xp33 (R, L)             33         105
OAI21xp33 (R, L)             74         66
other                        83         93
===========================  =========  ========

Neither level has an instance of a 333 gate.

Rebuilt top
-----------

After this measurement the frozen top was rebuilt from a change to the scan
stitching (27,245 cells, 3,844 of them banned). We measured it again in the
same way, with the same round 0 shard views (``--out
build/h-eco/measure-top-2``, 6 min 16 s). Timing still passes, but one pin
is over the slew limit at SS, so the electrical check fails:

.. code-block:: text

   setup/func/SS 0.022458 ns (at least 0), rtx_ready to u_merge.rtx_key[11]$_SDFFE_PP0P_/D
   hold/func/FF 0.010686 ns (at least 0), u_merge.g_lane[2].u_result_buffer.head_data[21]$_DFFE_PP_/QN to u_merge.g_lane[2].u_result_buffer.ring_data[1][15]$_DFFE_PP_/SI
   slew/func/SS 1 pins over; worst rebuffer118187/A 0.3272 ns (at most 0.32)

======  ======  =========  ==========
mode    corner  setup      hold
======  ======  =========  ==========
func    SS      22.5       38.7
func    TT      185.2      21.7
func    FF      274.0      10.7
shift   SS      3,417.0    38.7
shift   TT      3,604.0    21.7
shift   FF      3,707.8    10.7
======  ======  =========  ==========

Its banned instances are 1,854 OAI22xp33, 731 INVxp33, 364 NOR2xp33, 180
AOI221xp5, 158 NAND2xp33, 132 AOI211xp5, 105 NAND3xp33 and 320 of nine
other cells, which would add 175.3 um2 at x1. The block then holds 35,628
banned instances.

Flow extraction against sign-off
--------------------------------

The frozen flow times routed wires with the router's own extraction. On
these two databases and the updated rules it read the worst setup path
within 5 ps of sign-off (115.8 against 120.6 ps in the shard, 25.1 against
26.3 ps at the top), but its nets differ from sign-off's SPEF by more than
that suggests. Its total capacitance is 7.7% above sign-off's in the shard
and 4.0% above at the top, with the ground and coupling parts split
differently. Of the 2,070 top nets over 20 fF, the median reads within 1%
of sign-off's load, but some read up to 23% less, and a path along those
reads optimistic. The
ECO therefore extracts each round with the open extractor that sign-off
uses, from the round's DEF, with the updated rules and the kit's cut
resistances (flow/eco/extract.tcl). On the same frozen databases its SPEF
gave 121.2 and 26.4 ps, within 0.6 ps of sign-off.

Not run
-------

The measurement ran no IR drop, DRC, LVS, antenna or frozen check, and no
flat timing across the hierarchy, since no change had been made yet.
