Top wire estimate and repeater spacing
======================================

After the fences were split (top-place-02), the worst paths were the wire
cycles between the centre column and the far shards, badly repeated:

.. code-block:: text

   g_shard[6].u_shard/rtx_out_psn[21] -> u_merge.rtx_in_data[6][21]/D   12 stages
      rebuffer11088/Y (BUFx2)   36.9 fF   308 ps
      rebuffer11089/Y (BUFx2)   40.9 fF   310 ps
      slack -686.4 ps

Two causes showed in the log. The repair stopped early because the scan port
paths (shard scan outputs to the west edge) cannot be met, and it judged the
whole target out of reach. And the signal estimate priced every wire at the
average of M2 to M7 (32 ohm/um), while over the shards only M6 and M7
(12 ohm/um) are open, so every long wire of the top runs there.

==========  ======================================================  ===========  ==========
run         change                                                  worst slack  functional
==========  ======================================================  ===========  ==========
top-02      two fences                                              -686.4 ps    -686.4 ps
top-03      repair closes the reachable ends first                  -641.0 ps    -641.0 ps
top-04      top signal wires priced on M6 and M7                    -302.3 ps    -190.5 ps
top-05      wires to and from the shards repeated every 110 um      -354.4 ps    -127.2 ps
==========  ======================================================  ===========  ==========

The 110 um spacing is the one planned for the channels. In top-place-05 every
end worse than -127 ps is a scan port. These runs still used the early shard
views; top-place-06 repeats the last one with the placed shard's views.
