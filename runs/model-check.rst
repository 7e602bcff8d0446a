Block timing models against the blocks (model-check)
====================================================

The timing models of both levels went to the chip unjudged. The hand-off now
times each model at SS and FF against its block under one and the same plain
functional constraints (the level's ``sdc/plain`` file of that corner, see
handoff-sdc):

* the block as signed off: the shard's netlist with its SPEF, and for the top
  both netlists with each shard's SPEF on its instance;
* the model in a wrapper with the block's ports and one instance of the
  Liberty cell, with the clock at its ``clk`` pin, propagated, and the same
  driving cells, loads, port delays and derates.

flow/handoff/model_check.tcl writes the setup and hold slack at every port
of both, and flow/handoff/compare_slacks.py fails the hand-off where the
model's slack exceeds the block's by more than 5 ps, or where the model
leaves out a check that the block has (``reports/model_check.txt``). The
top's ``rst_n`` and ``presetn`` are left out: the block bounds them by a
maximum delay that ignores clock latency, which no setup arc can carry.

Derates in the models
---------------------

We wrote the frozen shard's SS model twice from sign-off's SPEF, once under
its constraints and once with every derate set to 1.0, and compared the
arcs:

=============================  ==============================
arc                            with derates less without
=============================  ==============================
setup, at 186 inputs           +10.9 to +21.7 ps
hold, at 186 inputs            +11.4 to +22.1 ps
minimum period                 +45.3 ps (4.5%)
minimum pulse width            +15.9 to +20.0 ps
clock to output, 107 outputs   0
clock tree path                0
=============================  ==============================

So write_timing_model keeps the block's own derates in its check arcs and
writes its delay arcs nominal. The wrapper's ``-cell_delay`` derates then
apply to the delay arcs alone, as the chip's do, and the check arcs must not
be derated again. At ``snd_req_key[20]`` of the ECO top at SS the model's
hold arc is 340.6 ps, against 342.2 ps worked out from the block's derated
clock and data paths. The derates were therefore not the cause of the
optimism first reported here, and the chip keeps its usual convention.

Cause
-----

The optimism sat at inputs with a long wire behind the pin. At
``snd_req_key[20]`` (ECO top, SS, hold) the wire to the first hold buffer
carries 17.2 fF:

=========================================  =========  =========
                                           block      model
=========================================  =========  =========
driver (``BUFx4``) delay                   21.6 ps    30.6 ps
wire to ``hold119754/A``                   17.1 ps    in the arc
hold slack                                 154.4 ps   164.7 ps
setup slack                                240.6 ps   229.8 ps
=========================================  =========  =========

In the block the driver sees the wire's resistance, and so a smaller
effective load. In the wrapper, as in the chip, the model's pin capacitance
lumps the whole wire onto the driver, while the arc still counts the wire's
delay. The input arrives about 10 ps later than in the block, which is
pessimistic for setup and optimistic for hold. The ``scan_in`` ports of the
top are the same case twice, since each enters a shard whose model lumps its
own input wire too.

Fix
---

flow/eco/timing_model.tcl writes each model a second time with the wire
from every data input port to its loads set to zero delay
(``set_assigned_delay -net``), and flow/eco/hold_arcs.py takes the hold
arcs of those inputs from the second model. A driver's delay into the lumped
capacitance never exceeds its delay through the wire to the far load, so the
hold arcs are then safe for any driver, while the setup arcs keep the wire
and stay safe as before. Clock ports keep their wire in both models.

flow/handoff/views.tcl now writes the models of both levels, the shard's
from the shard's sign-off SPEF and the top's with that new shard model. The
shard models that the top was built and signed off with are shipped as well,
in ``shard/top_signoff``. The frozen shard's shipped models had been timed on
a fresh extraction instead of sign-off's SPEF, which alone made them 5.3 ps
(setup) and 11.6 ps (hold) optimistic. No layout or sign-off input changed.

Results
-------

Run on the release-1.0 build folder (read-only), as in handoff-sdc::

    make handoff-frozen handoff-eco BUILD=/var/cache/udr-rel10-build \
        HANDOFF=/var/cache/udr-build/h-views/handoff \
        HANDOFF_WORK=/var/cache/udr-build/h-views/work \
        HANDOFF_FLAT_frozen=/var/cache/udr-build/h-views/checks/flat_timing \
        HANDOFF_FLAT_eco=/var/cache/udr-build/h-views/checks/flat_timing-eco

Largest optimism (model slack less block slack) over all ports, setup /
hold, in ps:

=========  ======  =============  ==========  ============  ==========
level      corner  frozen before  frozen now  ECO before    ECO now
=========  ======  =============  ==========  ============  ==========
udr_shard  SS      5.3 / 11.6     2.7 / 2.7   2.9 / 2.9     2.9 / 2.9
udr_shard  FF      3.5 / 6.3      2.4 / 2.5   2.7 / 2.7     2.7 / 2.7
udr_shim   SS      2.2 / 9.6      0.4 / 0.2   0.3 / 10.2    0.3 / 0.1
udr_shim   FF      1.2 / 6.3      0.3 / 0.4   0.3 / 6.6     0.3 / 0.4
=========  ======  =============  ==========  ============  ==========

Both builds pass. The largest remaining optimism is that of clock-to-output
arcs at shard outputs (``init_done``, ``rtx_out_valid``). The price is hold
pessimism at the inputs, at most 10.4 ps (the shard's ``scan_in[3]`` at FF)
and 9.9 ps at the top (``scan_in[7]`` at FF), against 5.9 and 2.4 ps before.
Setup pessimism is unchanged, at most 10.8 ps at the top's
``snd_req_key[20]``.

The check was seen to fail on a bad input: with the frozen shard's SS model
replaced by the one the top's sign-off used, the hand-off rebuilt the top's
model on it and stopped with::

    udr_shard.SS   586  setup  +5.328 ack_in_sack[9]  hold +11.581 init_done
    udr_shim.SS    630  setup  +2.165 scan_in[4]      hold  +7.452 scan_in[22]
    FAIL 126 differences over 5.0 ps

The assembly was run with ``HANDOFF_ALLOW_STALE=1``, because the release
build's sign-off judged its layouts under other paths and the constraints
have since changed (the clock period from ``CLK_PERIOD_PS``). The MANIFEST
lists the new shard models as made by flow/handoff/views.tcl.

900 MHz grade
-------------

``make handoff-900`` writes the grade's models the same way. The grade's own
shard models, which its top is built with, come from flow/eco/views.tcl.
With ``HOLD_ARCS=1`` in its environment that script writes them through the
same procedure. Without it the script still writes the ECO shard's models
byte for byte as before, which was checked on the ECO shard at SS. With it
the model equals the one the hand-off writes from sign-off's SPEF.

Not checked
-----------

* The TT models and the shift mode, since the models are written at every
  corner in functional mode only and sign-off checks SS and FF.
* Slew and capacitance limits of the models and their pin capacitances.
* The 900 MHz grade, whose layouts and sign-off did not exist yet.
* The models in another STA tool than the layout tool's timer.

Every corner and every shipped model
------------------------------------

The check above timed the hand-off's own models at SS and FF only. The
hand-off ships nine timing models per build: the shard's and the block's at
SS, TT and FF, and the three shard models of the top's sign-off in
``shard/top_signoff``. It ships no shift-mode model and no other per-mode
Liberty. flow/handoff.mk now times all nine, each at its own corner under the
level's plain functional constraints of that corner, against the block timed
at the same corner. The recipe fails when a Liberty file that the hand-off
ships has no check.

The six models written for the chip are held to 5 ps. The three
``top_signoff`` models are compared the same way, but what they have over
the limit is listed as ``RECORD`` lines in ``reports/model_check.txt`` and
does not fail the hand-off. They are inputs of the top's sign-off and can't
be written again without changing what that sign-off judged.
doc/integration.rst says so and points the chip to the hand-off's own shard
models.

Results
~~~~~~~

Run on the existing hand-offs of release-1.1 (the release build folder,
read-only), 2026-12-25, commit 58f7f35 with the extended check in the
working tree. The shipped models and plain constraints of each build were
copied into a scratch work folder laid out as the hand-off's, and only the
model check ran on them::

    make BUILD=/var/cache/udr-rel11-build HANDOFF_WORK=<scratch>/work \
        -o <scratch>/work/NAME/sdc/check.txt -o <each shipped .lib> \
        <scratch>/work/NAME/models/check.txt

All three builds pass, each in about 15 s. The largest optimism, setup /
hold, in ps:

=========================  ============  ============  ============
model                      frozen        ECO           grade
=========================  ============  ============  ============
udr_shard SS               2.7 / 2.7     2.9 / 2.9     3.1 / 3.1
udr_shard TT               2.8 / 2.8     3.1 / 3.1     3.3 / 3.3
udr_shard FF               2.4 / 2.5     2.7 / 2.7     2.8 / 2.8
udr_shim SS                0.4 / 0.2     0.3 / 0.1     0.3 / 0.2
udr_shim TT                0.3 / 0.4     0.3 / 0.4     0.4 / 0.4
udr_shim FF                0.3 / 0.4     0.3 / 0.4     0.3 / 0.4
udr_shard SS, top_signoff  5.3 / 11.6    2.9 / 2.9     3.1 / 3.1
udr_shard TT, top_signoff  4.5 / 8.4     3.1 / 3.1     3.3 / 3.3
udr_shard FF, top_signoff  3.5 / 6.3     2.7 / 2.7     2.8 / 2.8
=========================  ============  ============  ============

The SS and FF rows equal those of release-1.1. The frozen build's
``top_signoff`` models give 190 ``RECORD`` lines (115 at SS, 69 at TT, 6 at
FF), the same optimism that this record found before those models were
replaced for the chip. The grade's ``top_signoff`` models are byte for byte
its hand-off models. The ECO build's are written without the hold-arc fix:
their setup slacks equal those of the hand-off's models at every port, and
their hold slacks at the 186 data inputs are up to 11.2 ps higher, and at
most 2.9 ps above the block's.

``make handoff-900 BUILD=/var/cache/udr-rel11-build HANDOFF_ALLOW_STALE=1``
with the hand-off and its work folder in scratch (94 s) also ran the whole
chain once: the nine models and the abstract it wrote equal the shipped ones
byte for byte, the plain constraints differ only in the folder named in
their first line, and the model check gave the grade's figures above.

Seen to fail
~~~~~~~~~~~~

On copies of the grade's hand-off:

* With the SS shard model shipped as the FF one, which is what a view
  writer with several corners loaded produces, the check stopped with::

      udr_shard.FF               586  setup  +28.199 scan_in[3]   hold +161.366 scan_out[3]
      FAIL 164 differences over 5.0 ps

* With the ``top_signoff`` models taken out of the checked list, it stopped
  before timing with ``model check: no check for`` and their three paths.
* With the top's TT plain constraints missing, the TT session stopped with
  ``STA-0340 ... udr_shim.func.TT.sdc can't be opened``.

View writers
~~~~~~~~~~~~

Every script in flow/ that writes a timing view loads one corner a session:
flow/shard/views.tcl (placed shard), flow/shard/final_views.tcl (frozen
shard), flow/eco/views.tcl (ECO and grade shards) and flow/handoff/views.tcl
(both levels of every hand-off). Each reads the kit's Liberty of the corner
named by ``VIEW`` through ``read_kit``, and the top's views read the shard
model of the same corner. Each make rule runs one session a file. The
release build's logs show the 15 Liberty files of the view's own corner in
every session, and the top's TT session reads ``udr_shard_tt.lib`` alone.
The mean cell delay of the FF views is about half that of the SS views in
every build, as it should be. No writer was changed.

Not checked
~~~~~~~~~~~

* Shift mode, for which no model is written.
* Slew and capacitance limits of the models and their pin capacitances.
* The models in another STA tool than the layout tool's timer.
