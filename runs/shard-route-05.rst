Shard rebuilt from the committed flow, and vias inside M1 pins
==============================================================

The scan stitch script that both levels share changed for top-route-15, and
the content stamps rebuilt the shard from its floorplan on. That run,
shard-route-05, is what the committed flow gives (a clean checkout built the
same shard DEF, byte for byte). It differs from shard-route-04, whose
database had been built before later changes to the flow:

=========================  ==============  ==============  ==============
figure                     shard-route-04  shard-route-05  shard-route-07
=========================  ==============  ==============  ==============
setup, SS (flow)           +97.3 ps        +91.0 ps        +92.9 ps
hold, FF (flow)            +26.2 ps        +26.2 ps        +26.2 ps
setup, SS (sign-off)       +102.2 ps       +98.1 ps        +90.7 ps
hold, FF (sign-off)        +25.1 ps        +24.7 ps        +25.1 ps
router violations          0               0               0
=========================  ==============  ==============  ==============

The sign-off figures of shard-route-07 are from release-01.

The whole sign-off of shard-route-05 (from ``make signoff`` on a clean
checkout) passed every check but one DRC rule:

.. code-block:: text

   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (42.24, 42.80) in udr_shard; stock blocks have none

At that place net ``_00183_`` had two vias from M2 just above and below a
cell's horizontal M1 pin, joined by an M1 wire across the pin and over the
cell's V0, so that M1 stood out on all four sides of the V0.

* shard-route-06 took M1 from the router (``-bottom_routing_layer M2``). The
  detailed route then ended with 41 violations (shorts on M2, M3 and M5, end
  of line rules on M3, cut spacing on V3 and V4), and was dropped.
* shard-route-07 keeps M1 open and has vias onto M1 pins stay inside the
  pins where they can (``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer
  M1``). The route ends with no violation, the M1 wire at that place is
  gone, and sign-off's DRC passes (a run with ``--only drc``). Like every
  DRC run of sign-off at this size, it checks 36 of the shard's 160 windows
  of 10 um.
