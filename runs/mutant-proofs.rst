Proofs of the surviving control mutants
=======================================

Sign-off's mutation check leaves three control mutants alive in the frozen
RTL (freeze-01: 18 of 20 caught at the shard and 19 of 20 at the top,
against a limit of 70%). The testbench cannot catch them, because none of
them changes what the block's ports see. ``make mutant-proofs`` shows this
with the formal tools (SymbiYosys, abc pdr and smtbmc with Yices). Every
task runs alone with a time-out of 300 s, and every proof comes with a
variant that must fail.

=========  ==============================================  =================================================
survivor   mutant, as the check reports it                 why no port sees it
=========  ==============================================  =================================================
97         ``rtl/udr_shard_retransmit.sv:31``,             The issue stage reads the flag only with a sweep
           ``u_retransmit.empty`` stuck at 1               pending, and under the credit rule the staging
                                                           queue is then always empty.
106        ``rtl/udr_shard_update.sv:183``, ``reset_n``    Only the merge's input register reads
           stuck at 1 in the logic of                      ``swp_done``, and it is still in reset when the
           ``u_update.swp_done``                           shard's unreset flag has cleared.
top        ``rtl/udr_dispatch.sv:218`` stuck at 1          The SACK bus registers then load in every cycle,
                                                           but a shard uses their value only in a cycle in
                                                           which its own ``ack_in_valid`` is high.
=========  ==============================================  =================================================

The run
-------

``make mutant-proofs`` ran on the working tree of commit 7efd35f, whose RTL
is that of the freeze. It took 82 s on one thread per task, each task
between 2 and 15 s.

.. code-block:: text

   PASS  97 credit rule, pdr: engine returned PASS
   PASS  97 credit rule, kind: engine returned pass for basecase and pass for induction
   PASS  97 without the credit rule, without_credit_rule, must fail: engine returned FAIL
   PASS  97 four retransmits staged, reachable, reach_four_staged, must fail: engine returned FAIL
   PASS  97 sweep after a full one, reachable, reach_next_sweep, must fail: engine returned FAIL
   PASS  106 reset low 32 cycles, pdr32: engine returned PASS
   PASS  106 reset low 32 cycles, kind32: engine returned pass for basecase and pass for induction
   PASS  106 reset low 4 cycles, pdr4: engine returned PASS
   PASS  106 reset low 3 cycles, pdr3, must fail: engine returned FAIL
   PASS  106 reset low 3 cycles, bmc3, must fail: engine returned FAIL
   PASS  top SACK bus compared with a valid, pdr: engine returned PASS
   PASS  top SACK bus compared in every cycle, sack_every_cycle, must fail: engine returned FAIL
   MUTANT PROOFS PASS: 12 of 12 tasks as expected

The target copies rtl/ into build/checks/mutant_proofs and makes two edits
there, each of which must match exactly once. The formal flow's
SystemVerilog reader rejects ``$onehot0``, so its one use, in an assertion
of ``udr_shard_compare.sv``, becomes ``((hit & (hit - 1'b1)) == '0)``. The
mutated dispatch is a copy of ``udr_dispatch.sv`` with the module renamed
and the SACK bus condition replaced by ``1'b1``. The RTL's own assertions
are removed in every task, so only the environment's checks count. A task
passes only on the engine's summary line: ``returned PASS`` (and exit code
0) for a proof, both ``pass for basecase`` and ``pass for induction`` for
k-induction, and ``returned FAIL`` for a variant that must fail. A missing
line, a time-out or any other result is a miss. After abc pdr fails on a
shard task, sby exits with 16 instead of 2, because converting the
counterexample to a trace fails. A task that must fail therefore needs only
a non-zero exit code beside its ``returned FAIL`` line.

Revisions B and C
-----------------

Revision B's mutation check, in its sign-off, leaves the same three
survivors, with 106 at line 199 of its patched ``udr_shard_update.sv``.
``make mutant-proofs-revb`` and ``make mutant-proofs-revc`` run the same
twelve tasks on the patched copies in build/revb/src and build/revc/src,
each with the copy's own tb/formal. The proofs read what the patches change:
revision B counts a kept way in ``swp_rtx_count``, which returns the
retransmit credits that proof 97 counts. ``make signoff`` runs both targets,
and CI runs them beside ``mutant-proofs`` with three jobs.

On the working tree of commit 21a786b, ``make mutant-proofs-revb`` passed in
70 s, each task between 1 and 11 s:

.. code-block:: text

   PASS  97 credit rule, pdr: engine returned PASS
   PASS  97 credit rule, kind: engine returned pass for basecase and pass for induction
   PASS  106 reset low 32 cycles, pdr32: engine returned PASS
   PASS  106 reset low 32 cycles, kind32: engine returned pass for basecase and pass for induction
   PASS  106 reset low 4 cycles, pdr4: engine returned PASS
   PASS  top SACK bus compared with a valid, pdr: engine returned PASS
   MUTANT PROOFS PASS: 12 of 12 tasks as expected

The six tasks that must fail failed as on the released RTL.
``make mutant-proofs-revc`` passed as well, 12 of 12 in 76 s, on the copy
made from revision C's patch with checksum 575f4f1b. That patch arms a kept
way's deadline again in the update stage and leaves the issue stage, the
retransmit queue, ``swp_done`` and the dispatch alone. Revision C's own
mutation check has not run yet, so that it leaves the same three survivors
is not known.

The three targets together, as CI runs them with three jobs, took 91 s,
against 82 s for the released RTL's alone.

What each proof assumes
-----------------------

Survivor 97 puts one shard at its pins, with every input free and the SRAMs
replaced by a box whose read data is free in every cycle. A sweep may arrive
only while a credit count kept at the pins holds 4, as the specification
requires in section Flow control and depths. The count is taken when a
sweep reaches the pins and returned with ``swp_done`` (4 minus
``swp_rtx_count``) and with each retransmit that leaves. The proof holds
that the staging queue is empty whenever a sweep is pending, together with
the invariants that make it inductive. abc pdr proves it without a bound,
and smtbmc proves it by k-induction at depth 12. Without the credit rule,
with a sweep only waiting for the previous one, pdr finds a failure. Two
reachability tasks must fail as well, which shows that four retransmits can
be staged and that a later sweep still arrives after that.

Survivor 106 puts one shard behind the top's core reset pipeline (the
reset synchronizer and the two flops to the shard pins) and models the
merge's ``swp_done_in`` register, on the top's logic reset, by hand. The
mutant is modelled by hand too, as a copy of the update stage's sweep flag
without reset, and it feeds a second copy of that register. Every low run
of ``rst_n`` is assumed to last at least N cycles, and the check starts once
one whole reset of the port has reached the top's logic. At N = 32, the
minimum of the specification's section Minimum reset lengths, abc pdr and
k-induction at depth 16 both pass. N = 4 still passes and N = 3 fails, so 4
is the exact bound. The bounded run at N = 3 fails at step 7 on the check.

The top's proof is a miter of ``udr_dispatch`` and its mutant at
``NUM_SHARDS`` = 8, with every input free and one reset in the first cycle.
It holds every output equal except the acknowledgment bus of a side, which
is compared only in cycles in which one of that side's shards has its
``ack_in_valid`` high. abc pdr proves it in 15 s. Compared in every cycle,
it fails.

Not covered
-----------

* The shard proofs check one shard at its pins, not eight shards inside the
  full top. That the top takes its retransmit credits no later and returns
  them no earlier than the count at the pins is read from the RTL, not
  proven.
* The 106 proof copies the merge's input register and the reset pipeline
  from the top by hand, and models the mutant by hand instead of mutating
  ``udr_shard_update.sv``. Before the first whole reset the mutant may
  differ, as every unreset register may.
* The SRAM box returns any data in every cycle. This is sound for the
  proofs but lets the reachability tasks use data that a real table could
  not hold.
* The top's proof covers the dispatch alone. That a shard uses its
  acknowledgment input register only in the cycle after its valid is read
  from ``udr_shard.sv``, not proven, and six and seven shards were not run.

Seen to fail
------------

The target was run on bad inputs, which were then removed:

* With the expectations swapped for five tasks (pdr32 and kind to fail,
  pdr3, bmc3 and sack_every_cycle to pass), every one of them missed and
  the call ended with ``MUTANT PROOFS FAIL: 5 of 5 tasks missed`` and exit
  code 1.
* With a time-out of 3 s, the top's proof gave ``FAIL  top SACK bus
  compared with a valid, pdr: time-out after 3 s``, and its engine was
  stopped with it.
* A task name that the .sby file does not have gave ``no engine summary
  line in the log``.
* The edit check failed on a file with two ``$onehot0(hit)``, on a file
  with none, and on a sed expression that left its text in place (``"if
  (ack_take && (ack_head_side == side[0])) begin" left after the edit``).
* A copy of revision B's source whose update stage counts only
  ``compare_retransmit`` in ``swp_rtx_count``, so that a kept way's
  retransmit returns its credit twice, was given to ``make
  mutant-proofs-revb PROOF_SOURCE=...``. Both credit-rule proofs of 97
  missed (``engine returned FAIL``, and for k-induction ``FAIL for
  induction and pass for basecase``), the call ended with ``MUTANT PROOFS
  FAIL: 2 of 12 tasks missed``, make exited with 2, and the run took
  227 s.
* Without a rule for revision C's copy, ``make mutant-proofs-revc`` stopped
  with ``No rule to make target 'revc-src'`` and exit code 2.
