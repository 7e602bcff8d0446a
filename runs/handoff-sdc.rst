Plain constraints in the hand-off (handoff-sdc)
===============================================

The port budgets of both levels count from the mean clock arrival at the
registers, which the SDCs take from the sign-off helper (``at_mean_arrival``)
once the tree is built. A chip tool without that helper cannot read them, so
the hand-off now also ships plain constraints for every level, mode and
corner (``sdc/plain/LEVEL.MODE.CORNER.sdc``). They are written by
flow/handoff/resolve_sdc.tcl, one corner a session, from the signed-off
netlists and SPEF of the build:

* The session reads the parasitics first and the SDC after them, as sign-off
  does, so that the helper picks the reference register from the arrivals of
  the routed tree. The resolved constraints are then written out and each
  port delay with a reference pin is made plain.
* An input's ``-max`` gets the late clock arrival of the reference pin added,
  its ``-min`` the early one. An output's ``-max`` has the early arrival
  taken off and its ``-min`` the late one, because OpenSTA takes the target
  clock of an output check from the opposite side.
* OpenSTA also credits an output check with the clock reconvergence
  pessimism between the launching register and the reference register
  (10.0 ps at every output of the frozen shard at SS). A plain delay gets no
  such credit, so it is measured per output port and side, as the change of
  the port's slack with the credit turned off, and folded in too. An output
  fed by several registers then keeps its worst slack (two APB outputs of the
  top were 2.5 and 8.0 ps off before this).
* The udr_shard files are resolved on the shard alone. The udr_shim files are
  resolved across the hierarchy, with every shard's netlist and SPEF on its
  instance, because the chip's flat check applies the top's SDC that way and
  the mean arrival then includes the shards' registers.

The script runs in the layout tool, like the flat timing run. OpenROAD's
``openroad`` links the design flat and could not annotate the top's SPEF on
the shard instances' pins (STA-1647 on every such pin), so it was not used.

Check
-----

``make handoff-BUILD`` times each level again with its plain files at SS and
FF in both modes (flow/handoff/check_sdc.tcl) and compares, in
flow/handoff/compare_slacks.py, the worst setup and hold slack, the slack
through every port and the slack at the endpoints of the 100 worst paths of
every group with those of the resolving session. Any difference above 1 ps
fails the hand-off. The report goes to ``reports/sdc_check.txt``.

Run on the release-1.0 build folder (read-only), with the work folder
elsewhere::

    make handoff-frozen handoff-eco BUILD=/var/cache/udr-rel10-build \
        HANDOFF=/var/cache/udr-build/h-views/handoff \
        HANDOFF_WORK=/var/cache/udr-build/h-views/work

=====================  ============  =====================
level, mode, corner    points        largest difference
                       frozen, ECO   frozen, ECO (ps)
=====================  ============  =====================
udr_shard func SS      982, 986      0.001, 0.001
udr_shard func FF      982, 980      0.001, 0.001
udr_shard shift SS     982, 978      0.001, 0.001
udr_shard shift FF     982, 980      0.001, 0.001
udr_shim func SS       1,409, 1,449  0.001, 0.001
udr_shim func FF       1,467, 1,469  0.001, 0.001
udr_shim shift SS      1,371, 1,385  0.001, 0.001
udr_shim shift FF      1,513, 1,501  0.001, 0.001
=====================  ============  =====================

The points are the setup and hold slacks compared. Both builds pass. The check was seen to fail once: with one input
delay of the frozen top's func SS file raised by 5 ps (``snd_req_key[3]``,
1012.9136 to 1017.9136), it gave::

    FAIL udr_shim.func.SS: setup at snd_req_key[3] differs by -5.000 ps

The source ports of the clocks are left out of the comparison, since their
slack also counts the clock paths. In shift mode that of ``pclk`` changed by
up to 8.7 ps at about 6.4 ns, on no path that ``report_checks -through``
shows.

Flat timing
-----------

The flat timing run (scripts/flat_timing.tcl) read the SDC before the
parasitics. The helper then picked the reference register from unannotated
clock arrivals: in the frozen build at SS it took a register whose arrival,
once annotated, lies 15.7 ps ahead of the mean (490.9 against 506.6 ps).
Input setup and output hold were then 15 to 18 ps optimistic, and input hold
and output setup pessimistic by as much. The script now reads the top's SPEF
and each shard's SPEF on its instance before the SDC, as sign-off does, and
nothing else in it changed. Its figures, on the release-1.0 databases with
``make flat-timing flat-timing-eco`` and the checks folder elsewhere:

=============  ============================  ============================
mode, corner   frozen: before / after        ECO: before / after
               setup, hold (ps)              setup, hold (ps)
=============  ============================  ============================
func SS        42.7, 31.4 / 56.4, 31.4       23.3, 41.3 / 23.3, 39.8
func FF        288.0, 10.5 / 279.2, 10.5     275.7, 12.4 / 267.9, 12.2
shift SS       3403.5, 31.4 / 3403.2, 31.4   3349.0, 41.3 / 3350.4, 39.8
shift FF       3700.1, 10.5 / 3700.2, 10.5   3675.3, 12.4 / 3675.3, 12.2
=============  ============================  ============================

Both builds still pass the flat check of scripts/check_targets.py. The new
figures equal those of the flat timing with the plain files to 0.1 ps, which
the hand-off's check now prints beside its own.

Top alone
---------

For information, the top alone as sign-off times it (its netlist, its SPEF
and the shards' Liberty) with the plain udr_shim files:

=============  ============================  ============================
mode, corner   frozen: plain / sign-off      ECO: plain / sign-off
               setup, hold (ps)              setup, hold (ps)
=============  ============================  ============================
func SS        56.4, 34.9 / 25.7, 34.5       23.3, 39.8 / 13.6, 39.8
func FF        279.2, 10.5 / 277.1, 10.6     267.9, 12.2 / 273.8, 12.2
shift SS       3403.2, 34.9 / 3428.3, 34.5   3350.4, 39.8 / 3373.7, 39.8
shift FF       3700.2, 10.5 / 3712.4, 10.6   3675.4, 12.2 / 3687.6, 12.2
=============  ============================  ============================

Sign-off's mean arrival counts only the top's own registers, and the flat
one the shards' as well, so the port budgets move by the difference of the
two means. The plain files are therefore meant for flat timing, and the
top's sign-off stays with its own SDC.

Port-to-port paths (revision D)
-------------------------------

On revision D's working build the check failed at one input of the top,
in both modes::

    FAIL udr_shim.func.SS: hold at apb_paddr[3] differs by +3.970 ps
    FAIL udr_shim.func.FF: hold at apb_paddr[3] differs by +3.686 ps

The input's worst hold path runs through the read decode to
``apb_prdata[26]`` without a register. The timer gives such a path no
reconvergence credit, since both of its ends are port budgets on the same
reference register, but the plain output delay of ``apb_prdata[26]`` had
the credit of its register paths folded in (13.1 ps at SS). The path then
read 165.7 ps in place of 152.6 ps, and the input's worst path moved to
``apb_prdata[1]`` at 156.6 ps. In release 1.3's builds the check passed at
every port. We did not look into which change of revision D made this path
the input's worst.

resolve_sdc.tcl now gives each clock with port budgets two virtual copies
of its waveform and uncertainty. ``NAME_ports`` launches every input and
checks every output without the credit, ``NAME_outputs`` checks every output
with it, and two false paths (from the real clocks to the ``_ports`` copies,
and from the ``_ports`` copies to the ``_outputs`` copies) keep each kind of
path on its own check. Every exception that names a clock names its copies
as well. A port delay without a reference pin now stops the script, since
it would stay on the real clock. With ``make handoff-900`` in revision D's
build folder (working build, commit a4ba08a):

=====================  ======  ==================
level, mode, corner    points  largest difference
                               (ps)
=====================  ======  ==================
udr_shard func SS      988     0.001
udr_shard func FF      972     0.001
udr_shard shift SS     966     0.001
udr_shard shift FF     972     0.001
udr_shim func SS       1,449   0.001
udr_shim func FF       1,457   0.000
udr_shim shift SS      1,449   0.001
udr_shim shift FF      1,459   0.000
=====================  ======  ==================

``apb_paddr[3]`` now reads 152.581 ps of hold with the plain file and
152.580 ps with the source SDC. The hand-off then ran its model check
(every model at most 3.1 ps optimistic, limit 5 ps) and both chain checks,
and assembled 176 files.

Not checked
-----------

* The TT files are written but not timed again, as sign-off checks SS and FF.
* The 900 MHz build was not run. Its files are resolved with
  ``HANDOFF_SDC_ENV_900 = CLK_PERIOD_PS=1111``.
* The plain files were read only by the layout tool's timer, not by another
  STA tool.
