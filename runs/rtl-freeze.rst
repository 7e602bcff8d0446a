RTL freeze
==========

The RTL is frozen at commit c12beca ("Judge the RTL's assertions only after
a real reset"). Later RTL changes need a reason from a report, a review or a
failing test, and are listed here.

Changes made in the first full pass, before the freeze:

* The first PSN takes its low half from the shard's insertion count
  (protocol models, finding on reused first PSNs).
* The give-up test at the retry limit is ``retry >= retry_limit``
  (specification, section Sweep).
* The RTL's assertions are judged only after five edges in reset, because
  from a random start they fired before the reset had acted (four-state run
  from a random state, bench run reset_both).

From the freeze on, CI runs coverage (90% of lines and branches, passing)
and the mutation check (30 of 30 over all modules, 19 of 20 in control logic
at the top) on every landing.
