rel13-derates: release 1.3's five builds timed with the derived SRAM derates
===========================================================================

A clone at commit b6e4981 (release 1.3) built the frozen, ECO, grade
(revision A), revision B and revision C layouts of both levels to GDS with
the released constraints (``THREADS=4``, 39 minutes on a shared machine). All
ten final DEFs equal runs/release-1.3-defs.sha256. The two shard constraints
of commit b524021, which derive the SRAM's derates from the kit's scaling
(specification, section SRAM derates), were then copied over the clone's, no
make ran after that, and each of the ten sign-off configurations was run
alone with ``signoff run -j 4 CONFIG --only parasitics,slack,clocks``.

The shard views that the tops read were written before the change. The
view scripts were therefore run again outside make on the final databases
with the new constraints (with the released ones they gave all 15 views back
byte for byte), and every top was timed a second time with them. The new
views differ from the old ones only in the shard's minimum clock period,
which carries the shard's internal setup to the top. A run of the frozen
shard with the released constraints gave +131.5 and +25.0 ps, release 1.3's
figures, so the reduced set of checks reproduces the released timing.

Results
-------

Slack in ps at SS (setup, functional mode) and FF (hold). "Period" is the
top's check on the shards' clock pins with the new views. Shift-mode setup
is above +3,300 ps everywhere.

==============  =======  ===========  =========  =========  ==============
build           period   shard setup  shard      top        release 1.3
                (ns)                  hold FF    period     setup / hold FF
==============  =======  ===========  =========  =========  ==============
frozen          1.176    +11.6        +4.1       +7.4       +131.5 / +25.0
ECO             1.176    -48.3        +2.1       -47.6      +39.5 / +25.5
revision A      1.111    -111.1       -14.8      -110.5     +7.2 / +8.9
revision B      1.111    -111.1       -14.8      -110.5     +6.3 / +8.9
revision C      1.111    -114.1       -14.8      -113.5     +5.1 / +9.3
==============  =======  ===========  =========  =========  ==============

.. code-block:: text

   udr_shard-eco   func SS setup: 35 endpoints, all from SRAM rd_out into u_compare, total -854 ps
   udr_shard-900   func SS setup: 37 endpoints from SRAM rd_out, total -3098 ps
                   FF hold (func and shift): 94 endpoints, all SRAM wd_in, total -421 ps

The top's own paths keep their release-1.3 slack (+25.7, +13.6 and +6.0),
since a shard reaches the top only through its model.

Diagnosis
---------

The SRAM's clock to output at SS is now 359.7 ps against 239.8, and every
failing setup endpoint starts at an SRAM output and ends in the compare
stage. That is what the frozen shard lost (+131.5 to +11.6). The hold
failures of the grade and its revisions end at the SRAM's write data, whose
hold value is now 81.5 ps against 50: the grade trimmed the hold cells to
the margins it measured with the old view.

Only the frozen build still meets its limits. The ECO build and revisions A,
B and C are not laid out again; revision D replaces them (runs/revision-d.rst),
and their misses stand in signoff/pending.

Not run: the other checks of sign-off, flat timing, the hold reports and the
hand-off.
