kit-update: the late library update in a copy of the kit
=========================================================

The kit's late library update bans cells and raises the wire capacitance of
M1 to M7 by 12%. We apply it by script at build time to a copy of the
installed platform, so the frozen build keeps reading the stock kit and the
ECO reads the copy. ``make kit-update`` runs scripts/kit_update.py, which
copies ``$FLOW_HOME/platforms/asap7`` to build/kit/asap7, scales the layer
RC and the extraction rules there, writes the ban list, compares the copy
with the installed kit, and writes build/kit/kit_update.txt (also printed).
The target reruns only when the content of the script, of
scripts/banned_cells.py or of any kit file changes. A second
``make kit-update`` with nothing changed did nothing, and neither did one
after touching the script without editing it.

The ECO flow takes build/kit/asap7 as its ``PLATFORM_DIR``. Its setRC.tcl is
already scaled, so the ECO must call ``set_wire_estimates`` without a scale,
or the capacitance rises twice.

Banned cells
------------

The rule is read per function and Vt flavour. An xp drive is banned when
the same function in the same flavour also comes at x1 or above, and all
four 333 functions (AOI333, OAI333, AO333, OA333) are banned at every drive.
Names without a drive (FILLER, TAPCELL, TAPCELL_WITH_FILLER) are never
banned, so FILLERxp5, the decaps and the xp cells whose function has no
whole drive (HB1xp67 to HB4xp67, MAJIxp5, NAND4xp25 and others) stay legal.
The list is derived from the three cell LEFs of the kit with the same code
that scripts/banned_cells.py uses, and comes to 27 cell types in each of
the R, L and SL libraries, 81 in all:

    AO333x1 AO333x2 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI22xp33
    AOI22xp5 AOI333xp33 INVxp33 INVxp67 NAND2xp33 NAND2xp5 NAND2xp67
    NAND3xp33 NOR2xp33 NOR2xp67 NOR3xp33 OA333x1 OA333x2 OAI21xp33 OAI21xp5
    OAI22xp33 OAI22xp5 OAI333xp33 XNOR2xp5 XOR2xp5

The copy holds it as banned_cells.txt (one name a line) and as
banned_cells.tcl (the Tcl list ``kit_banned_cells``, for ``set_dont_use``).
banned_cells.py now bans AO333 and OA333 too, where it banned only the
inverting pair before.

``make banned-cells`` runs it on the synthesized netlists; we ran the same
command on the frozen final netlists. Neither level has an instance of any
333 function, so the wider rule changes no count. The replacement column is
the smallest legal drive, and the area is what those swaps would add.

================  ================  =========  ==================
level             banned / cells    share      area at x1, um2
================  ================  =========  ==================
``udr_shard``     3,821 / 14,512    26.3%      164.5
``udr_shim``      3,866 / 27,437    14.1%      177.9
block (8 + top)   34,434            \          1,493.8
================  ================  =========  ==================

The largest groups are OAI22xp33 (R: 1,646 in the shard, 1,913 in the
top), NOR2xp33 (R: 687 and 368), INVxp33 (R: 513 and 715) and NAND2xp33
(R: 215 and 143). The shard list::

    build/udr_shard/final/udr_shard.v: 3821 banned of 14512 instances
      OAI22xp33_ASAP7_75t_R           1646  OAI22x1_ASAP7_75t_R              95.995
      NOR2xp33_ASAP7_75t_R             687  NOR2x1_ASAP7_75t_R               20.033
      INVxp33_ASAP7_75t_R              513  INVx1_ASAP7_75t_R                 0.000
    build/udr_shim/final/udr_shim.v: 3866 banned of 27437 instances
      OAI22xp33_ASAP7_75t_R           1913  OAI22x1_ASAP7_75t_R             111.566

Layer RC
--------

setRC.tcl feeds ``set_layer_rc`` and ``set_wire_rc``. The capacitance of M1
to M7 and of both wire estimates (averages over M2 to M7) is scaled by 1.12.
Resistances, the via lines and every other line are the kit's. The kit
gives M8 and M9 no value here. M1 keeps the kit's placeholder of 1e-10,
scaled like the rest.

=============  ===================  ==============  =============
layer          resistance           cap before      cap after
=============  ===================  ==============  =============
M1             7.0417E-02           1.00000E-10     1.12000E-10
M2             4.6231E-02           1.84542E-01     2.06687E-01
M3             3.6325E-02           1.53955E-01     1.72430E-01
M4             2.0308E-02           1.89434E-01     2.12166E-01
M5             1.9301E-02           1.71593E-01     1.92184E-01
M6             1.1862E-02           1.76146E-01     1.97284E-01
M7             1.2531E-02           1.47030E-01     1.64674E-01
signal wire    3.2315E-02           1.73323E-01     1.94122E-01
clock wire     5.1397E-02           1.44549E-01     1.61895E-01
V1 to V8       1.72E-02 to 6.3E-03  \-              \-
=============  ===================  ==============  =============

Extraction rules
----------------

rcx_patterns.rules is an OpenRCX rules file with one density model and ten
routing levels (M1 to M9 and Pad). Each block starts with a header
``Metal N KIND ...``, where N is the level of the wire being modelled and
KIND is RESOVER, OVER, UNDER, OVERUNDER or DIAGUNDER with the level or
levels around it (``Metal 2 OVER 1 UNDER 3``). Each ``DIST count C width W``
table then holds C rows of four numbers: spacing, coupling capacitance,
fringe capacitance (to the planes and the ground) and resistance, per unit
length. In RESOVER tables the first three columns are spacings and the
fourth is resistance, so they hold no capacitance. We therefore scale
columns 2 and 3 of every OVER, UNDER, OVERUNDER and DIAGUNDER row whose
header names M1 to M7, and nothing else. A wire on M7 under M8 is scaled, as
its own layer is M7; a wire on M8 over M7 is not. The parser stops on any
line it does not know, and on a table whose row count differs from its
header.

=====  ======  ====  ==============  ============  ======  =================================================
layer  tables  rows  coupling terms  fringe terms  ratio   first OVER 0 row, coupling and fringe
=====  ======  ====  ==============  ============  ======  =================================================
M1     13      160   68              117           1.120   9.49676e-05 1.51331e-05 to 1.06364e-04 1.69491e-05
M2     20      244   118             213           1.120   9.61991e-05 8.84607e-06 to 1.07743e-04 9.90760e-06
M3     25      304   152             264           1.120   9.68634e-05 1.11794e-05 to 1.08487e-04 1.25209e-05
M4     28      340   203             311           1.120   1.12849e-04 9.87151e-06 to 1.26391e-04 1.10561e-05
M5     29      352   223             323           1.120   1.13306e-04 1.14609e-05 to 1.26903e-04 1.28362e-05
M6     27      327   247             315           1.120   1.43096e-04 1.04115e-05 to 1.60268e-04 1.16609e-05
M7     23      278   218             278           1.120   1.43382e-04 9.96683e-06 to 1.60588e-04 1.11628e-05
M8     17      205   148             203           1.000   unchanged
M9     17      204   161             204           1.000   unchanged
Pad    10      20    0               0             1.000   all zero
=====  ======  ====  ==============  ============  ======  =================================================

Tables and rows count the capacitance tables only, and terms count the
non-zero values, 3,050 of them scaled on M1 to M7. Zeros stay zero.

To confirm that these columns are all of the capacitance and none of the
resistance, we extracted the frozen shard's DEF in OpenRCX with both files.
With a coupling threshold of 0, every one of the 15,329 nets had 1.12000
times its total capacitance (from 1.11999 to 1.12001) and exactly its
resistance. With the default threshold, 4 nets of under 0.03 pF moved by up
to 2.3% more, because a scaled coupling then crosses the threshold and is
kept instead of grounded. The shard's ECO configuration, tried on the
frozen DEF with ``--only corners,parasitics``, passed both and printed
``SS takes the project's own build/kit/asap7/rcx_patterns.rules as given``
for each corner.

Verification
------------

The script compares the copy with the installed kit: each M1 to M7
capacitance term must be 1.12 times the kit's (within one part in a
million), every other number 1.00, every other file and link identical, and
the ban list equal to the rule applied to the kit's LEFs. Any difference,
missing file or unparsed line fails the build. The last build printed::

    verified: every M1 to M7 capacitance term is 1.12 times the kit's, every other value and file is the kit's

On a plain copy of the kit (``cp -a``, nothing scaled) it failed with exit
status 1::

    FAIL setRC.tcl M1: capacitance 1e-10 -> 1e-10, ratio 1.0000, expected 1.12
    FAIL setRC.tcl M2: capacitance 0.184542 -> 0.184542, ratio 1.0000, expected 1.12
    FAIL rcx_patterns.rules:77 Metal 1 OVER 0: coupling 9.49676e-05 -> 9.49676e-05, ratio 1.0000, expected 1.12
    FAIL ... and 3040 more
    kit_update.py: 3060 values or files differ from the update

The 3,060 are the 9 layer RC values, the 3,050 rule terms and the missing
ban list. It also failed on an updated copy with one M8 fringe term scaled
(``Metal 8 OVER 0: fringe 7.30467e-06 -> 8.18123e-06, ratio 1.1200,
expected 1.00``), on one with a changed LEF, a removed ban list and a
garbled header line (three failures), and on a missing copy.

ECO sign-off configurations
---------------------------

signoff/udr_shard_eco.toml and signoff/udr_shim_eco.toml include the same
locked limits as the stock configurations and differ from them only where
the ECO does. They are named ``udr_shard-eco`` and ``udr_shim-eco``, read
the ECO's DEF and GDS under build/udr_shard/eco and build/udr_shim/eco,
give the SS, TT and FF corners the updated extraction rules (the Liberty
stays the kit's, since the update does not change it), and freeze ports,
outline, pin shapes and pin order against the frozen final DEF. The top's
shard macro reads the ECO shard's abstract, timing models and GDS.
``signoff validate`` accepted all four configurations ("The keys, types and
limits are valid. No check was run.").

Open
----

* The ECO build does not exist yet, so no ECO sign-off was run. The frozen
  check could not be tried either: with the frozen DEF as both start and
  final, the command stops with "frozen.start is the final layout itself".
* The frozen flow's repairs keep out the cells that settings.tcl bans, which
  are the xp cells and the inverting 333 pair only. Neither frozen level has
  an AO333 or OA333, and the ECO flow must read banned_cells.tcl instead.
* The top's sign-off judges the shard's level from a passing whole run on
  the same GDS. The ECO shard's run must therefore land under build/signoff
  before the top's.
