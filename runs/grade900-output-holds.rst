grade900-output-holds: delay cells on the top's output paths
============================================================

In the 900 MHz grade the top's north and south outputs kept 130 to 150 ps
of delay cells on their slowest setup paths, although they hold without
them (grade900-eco). We traced every such cell to the hold checks that it
serves, changed the grade's trim, and ran the top's trim and repair stages
again in a scratch folder. That run is named grade900-output-holds below.

Cause
-----

We loaded the top's repair stage of release 1.1 (the grade's work folder,
``2_repair.odb`` with its last extraction) as the grade's stages load it,
with the grade's constraints: 10 ps of outside hold at the outputs, 25 ps
at the inputs and a repair target of 8 ps. For each of the 94 north and
south outputs we took the worst setup path at SS and every delay cell on
it (HB masters, and plain buffers named ``hold*``). For each cell we listed
the hold paths through its output at FF and at SS, one for each endpoint.
The stage's own slack line matched the released grade's final database
(6.4 ps of setup at SS, 12.0 ps of hold at FF).

* 93 outputs carry exactly one such cell: 54 delay cells (41 north,
  13 south) and 39 ``BUFx2`` named ``hold*`` (2 north, 37 south). The
  remaining output, ``snd_req_ready``, has only its port buffer.
* Every one of them drives its port, and every one reaches that port alone.
  No hold path through it ends at a flop or at another output.
* At FF the port's hold slack through the cell is 51.6 to 107.3 ps against
  the 10 ps of outside hold, and the cell's own early delay is 21.8 to
  53.6 ps. Without that delay the port
  would still hold by 22.2 to 54.0 ps, at least 14 ps above the target. No
  hold check needs any of them as a delay cell.
* All 93 were in the ECO build, each exactly one size larger. There were 29
  HB3 that became HB2, 25 HB2 that became HB1, and 39 HB1 that became
  ``BUFx2``. None of them was added by the repair.

The port-buffer rule is the cause. The trim never takes out a cell next to
a port, because that cell is also the port's buffer, which sign-off asks
for. It then tried only one size down, so a plain buffer could replace
only an HB1. The ranking and the removal estimate played no part.

Fix
---

At the top, a delay cell next to a port is now tried as a plain ``BUFx2``
of the same flavour first, then at every smaller delay-cell size. The first
choice whose hold slack stays at the target is kept. The cell stays in
place as the port's buffer, and every other cell is still tried one size
down. The change is in ``trim_hold_cells`` (flow/grade/grade.tcl).

We tried two wider versions of the change in scratch runs and did not keep
them:

* Every smaller size for every cell, not only at ports. The top ended with
  1,078 delay cells instead of 1,070. At ``rtx_ready`` the repair then
  added an HB1 at the port, because the cell behind it had gone down two
  sizes, and the input's slowest setup fell from 33.3 to 18.7 ps.
* The same port rule at the shard. It converted 146 port cells but left
  477 delay cells and 75 buffers named ``hold*`` after the repair, against
  474 and 36. The top is built against the shard's port timing, so the
  shard keeps its old rule. Its trim and repair with the final script give
  a DEF identical to the released one.

Run grade900-output-holds
-------------------------

The top's ``1_trim`` and ``2_repair`` stage scripts were run as the
Makefile runs them, with the top grade's environment and the released
grade shard views, but with the results and ECO folders in a scratch
folder. Each stage took under a minute at 4 threads. The stage logs print:

.. code-block:: text

   release 1.1
   hold cells: 1186 before, 551 taken out, 354 made smaller
   hold cells trimmed: slow setup -161.7 ps hold 24.0 ps fast setup 240.8 ps hold 1.2 ps
   repair round 1: 573 added 108 resized 20 swapped 0 moved 0 removed, 1275 nets to route
   repair round 1: slow setup 6.4 ps hold 32.4 ps fast setup 241.6 ps hold 12.0 ps tns 0.0 ps banned 0
   grade900-output-holds
   hold cells: 1186 before, 543 taken out, 178 made smaller, 179 made port buffers
   hold cells trimmed: slow setup -162.1 ps hold 24.0 ps fast setup 241.2 ps hold 1.3 ps
   repair round 1: 564 added 123 resized 17 swapped 0 moved 0 removed, 1285 nets to route
   repair round 1: slow setup 6.0 ps hold 32.4 ps fast setup 241.9 ps hold 12.0 ps tns 0.0 ps banned 0

One repair round met setup (target 5 ps) and hold at both corners, as in
the release. The stage's electrical and routing DRC reports list no
violation, and the last detailed route ended with none. Of the 179 port
cells that the trim made plain buffers, 94 drive outputs and 85 sit at
inputs. The repair made 78 of the input ones delay cells again, because the
inputs need that delay for 25 ps of outside hold. In the release the repair
had likewise changed 60 of the trim's 105 plain buffers back.

The slowest setup path of ``rtx_key[3]``, SS, before and after:

.. code-block:: text

   pin                                           delay    time
   u_merge.rtx_key[3]$_SDFFE_PP0P_/QN (SDFHx2)   155.3   742.2
   _19525_/Y (INVx1)                              84.2   826.4
   hold119068/Y (HB1xp67)                        153.2   979.6    slack 79.0

   u_merge.rtx_key[3]$_SDFFE_PP0P_/QN (SDFHx2)   156.6   743.5
   _19525_/Y (INVx1)                              91.9   835.4
   hold119068/Y (BUFx2)                           91.8   927.2    slack 131.4

Results
-------

Each output interface's slowest setup path, top alone with the grade's
constraints, both after the repair stage, in ps. The last two columns count
over the worst setup paths of all the interface's ports, and hold is the
worst of those ports at FF against the 10 ps of outside hold:

=========  =====================  ===============  ========  ==============  ============  =========================  =======
interface  run                    slowest path     SS setup  delay cells     port buffer   all ports                  FF hold
=========  =====================  ===============  ========  ==============  ============  =========================  =======
north out  release 1.1            snd_rsp_psn[16]  221.2     1, 130.9 (HB2)  none          41 HB, 2 BUFx2 ``hold*``   55.7
north out  grade900-output-holds  snd_rsp_psn[16]  260.1     0               79.6 (BUFx2)  0 HB, 43 BUFx2             47.4
south out  release 1.1            rtx_key[3]       79.0      1, 149.6 (HB1)  none          13 HB, 37 BUFx2 ``hold*``  51.6
south out  grade900-output-holds  rtx_key[3]       131.4     0               87.2 (BUFx2)  0 HB, 50 BUFx2             52.7
=========  =====================  ===============  ========  ==============  ============  =========================  =======

Before the change the largest delay on one output path was 133.6 ps north
and 150.6 ps south. After it, each output keeps one ``BUFx2`` as its port
buffer (still named ``hold*`` where it was a delay cell). Such a buffer
takes 42 to 97 ps at SS, mostly because a weak inverter drives the long
wire to it. In release 1.1 the port buffer of ``snd_req_ready``, which was
never a delay cell, took 68.0 ps.

The whole top, after the repair stage:

=========================================  ============  =====================
figure                                     release 1.1   grade900-output-holds
=========================================  ============  =====================
delay cells (HB)                           1,128         1,070
plain buffers named ``hold*``              86            142
setup at SS (ps)                           +6.4          +6.0
hold at FF and SS (ps)                     +12.0, +32.4  +12.0, +32.4
north inputs: slowest setup, FF hold (ps)  158.2, 22.8   163.5, 23.7
south inputs: slowest setup, FF hold (ps)  33.3, 19.9    34.1, 19.5
=========================================  ============  =====================

Not checked
-----------

* The finish stage, sign-off, the hold report and flat timing were not run
  on the changed top. Every figure here is the flow's own extraction after
  the repair stage, in functional mode. On the released grade it reads the
  south outputs' worst setup as 79.0 ps, where sign-off's timing read
  98.1 ps (grade900-eco).
* Shift mode was not timed. Its outputs have no outside hold, against the
  10 ps used here.
* The inputs still carry up to 245 ps (north) and 282 ps (south) of delay
  cells on their slowest setup paths. Their worst hold at FF is 23.7 ps
  (north) and 19.5 ps (south) with 25 ps of outside hold, against the 8 ps
  target. We did not look at which endpoints keep those cells.
