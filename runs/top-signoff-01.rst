Top sign-off on the routed layout
=================================

The whole sign-off ran twice on the routed top of top-route-13 (28,847 cells
of the top's own, eight routed shards, 0.755 m of signal wire). The first
run failed most of its netlist checks at the first step:

.. code-block:: text

   ERROR: Cannot add cell `\clk_shard_east' because a signal with the same name was already created
   fail SS: 7 of 29947 loaded nets have no or partial parasitics (unrouted or open?): clk_shard_east, ...
   fail hold/func/SS: -0.12366 ns (at least 0), g_shard[3].u_shard/evt_giveup_count[0] to u_merge.giveup_count_in[9]

The shard clock tree's nets carried the names of the buffers that drive
them. Yosys refuses that in the written netlist, and the SPEF's name map
became ambiguous, so the timer read those nets without parasitics. The
shards' clocks then came early and the return paths into the merge missed
hold by up to 124 ps. The nets now end in ``_net``. The layout is otherwise
the same (the flow is deterministic), and the second run gave:

======================  ===================  ===================
check                   first run            second run
======================  ===================  ===================
parasitics              7 nets missing       pass
hold, worst (SS)        -123.7 ps            pass
setup, worst (SS)       14.4 ps              -9.8 ps, one end
slew (SS)               31 pins over         31 pins over
port buffers            67 ports             67 ports
routing                 1 marker             1 marker
netlist checks          stopped by Yosys     run (see below)
IR drop, VDD / VSS      not run              0.98% / 1.23%
drc, levels, goals      drc pass             pass
lvs, grid, placement    pass                 pass
======================  ===================  ===================

The failures that are the layout's:

* setup at SS misses by 9.8 ps on one return wire from shard 4 to the merge
  (g_shard[4].u_shard/snd_out_psn[3]), where the flow's own extraction read
  60.7 ps of slack.
* 31 pins exceed the 320 ps slew limit at SS. They lie on the few nets that
  run from the east channels to the west ones: their repeaters sit at the
  channel ends in the south margin, and the router took these 250 um wires
  on low metal along the die's edge, where the estimate priced M6 and M7.
  No buffer can stand between them, since the rows under the shards are
  closed.
* 67 ports reach logic without a buffer (top-route-11 says why none was
  added).
* One corner-spacing marker on M1 in the centre column.

The structure (16 unread bits of apb_pwdata), crossings (the shift-mode
reset entry), and the equivalence and RTL checks of the shards' scan_in pins
fail on the configuration and the RTL, not on the layout.
