grade900-measure: the ECO build at 1111 ps
==========================================

Before the 900 MHz grade was built, we timed the ECO build's final
databases (eco-03, as rebuilt by release-1.0) with the core clock at
1111 ps in functional mode. Each level ran through sign-off's timing
checks alone (``signoff run ... --only timing``), from configurations equal
to the grade's but pointing at the ECO build's DEF, GDS and shard views, so
the extraction, corners and constraints are sign-off's. The flat figure
comes from the project's flat timing script with the same period, on the
ECO build's sign-off netlists and SPEF.

Worst slack
-----------

Setup at SS and hold at FF, in ps, over all path groups. The shift mode
keeps its 10 ns clocks and is shown for completeness.

=========== ====== ============ ============ ==========================================================
level       mode   setup SS     hold FF      worst setup path
=========== ====== ============ ============ ==========================================================
udr_shard   func   -25.5        +25.5        ``u_issue.read_forward`` to ``u_compare.compare_victim[2]``
udr_shard   shift  +3,727       +25.5        ``snd_in_set[5]`` to ``in_snd_set[5]``
udr_shim    func   -51.4        +12.2        ``ack_key[14]`` to ``u_ack_skid.head_data[70]``
udr_shim    shift  +6,175       +12.2        ``apb_paddr[11]`` to ``u_apb.timeout[7]``
flat        func   -41.7        +12.4        ``u_core_reset.reset_n`` to ``u_ack_skid.head_data[50]``
=========== ====== ============ ============ ==========================================================

At the shard 5 of 6,236 endpoints miss (67.7 ps in all). At the top 196 of
16,679 endpoints miss (4,995 ps in all), and every shard instance fails its
model's minimum period by 25.8 ps, which is the shard's own worst path as
its timing model carries it.

What limits each
----------------

* Shard, ``read_forward`` to ``compare_victim``: logic depth. The forwarding
  select fans out through five inverter stages (fanouts of 11 to 21), and the
  victim choice then compares ages through a chain of four full adders and
  two majority gates. Wire is short (no stage over 28 fF) and no hold cell
  lies on the path. The SRAM path, ``rd_out`` to ``compare_victim``, is the
  worst at TT and has 250 ps to spare there.
* Top, south inputs into the acknowledgment skid buffer: hold cells. On
  ``ack_key[14]`` the port buffer is itself a delay cell (``HB2xp67``,
  60 ps), and four more (``hold119525`` to ``hold119527``, ``hold120973``)
  add 322 ps of the path's 440 ps after the port. The same path has
  +78 ps of hold slack at FF. All 196 failing endpoints are port paths of
  this kind.
* Top, hold: the APB write data into the sweep interval register (pclk),
  and in the core clock the result buffers of the merge unit, both without
  hold cells.
* Flat: the synchronous reset of the core into the skid buffer, the merge
  unit's give-up counters and ``rtx_valid`` come first (-42 to -29 ps), then
  the shards' victim select at -25.7 ps in every shard, as the shard alone
  reads it. The skid port paths read about 10 ps better than the top alone,
  because the flat port reference includes the shards' registers. This run
  read the SDC before the SPEF, as the flat script then did.

So the grade needs the top's port hold cells taken out or made smaller, and
about 30 ps at the shard's victim select, which flavour swaps and sizing
reach without moving cells.
