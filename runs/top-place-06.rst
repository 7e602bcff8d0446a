Top placement with the placed shard's views
===========================================

top-place-06 read the abstract and the slow timing model of the shard placed
in shard-place-03, each written in a session of its own from the shard SDC
without its driving cells. The outline follows from the row of shards:
918.0 x 183.6 um, with a centre column of 48.5 um, a west column of 14.7 um
and channels of 11.66 um.

Every functional path meets. The worst are the wire cycles to the shards:

.. code-block:: text

   slack  stages  start                                 end
    65.5  10      u_dispatch.ack_bus_psn[0]/QN           g_shard[1].u_shard/ack_in_psn[0]
    87.2  12      g_shard[7].u_shard/init_done           u_merge.init_done_in[7]/D
   102.2  16      u_config_rx.data_out[33]/QN            g_shard[7].u_shard/cfg_age_limit[5]
   106.2  11      u_dispatch.snd_bus_key[40]/QN          g_shard[7].u_shard/snd_in_key[16]

The eleven ends that miss are shard scan outputs reaching the scan_out ports
on the west edge in functional mode, worst -369.3 ps from shard 7 (33 stages
over some 900 um). The functional SDC gives these ports half a period, which
no route from the east shards to the west edge can meet. This is open: the
ports' functional budget needs a decision in the constraints, since the
chains only shift at 100 MHz.

======================  ==================  ==================
figure                  top-place-05        top-place-06
======================  ==================  ==================
worst setup slack       -354.4 ps           -369.3 ps
worst functional slack  -127.2 ps           65.5 ps
total negative slack    -3,457.9 ps         -1,109.9 ps
kit update, functional  not run             -3.9 ps
overflow                0                   0
cells (own)             31,835              31,986
SLVT share              3.5%                2.1%
======================  ==================  ==================

Scan: 33 chains, the first 32 with 225 or 226 of the top's clk flops in
front of the shard chains, the last with 217 pclk flops. The floorplan check
passes. Hold figures are before the clock tree and mean little.
