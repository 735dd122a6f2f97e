The last surviving mutant proved equivalent
============================================

The ``--seed 2`` draw leaves two mutants in stage one's despreader that the
bench does not catch. ``make prove`` has proved the ``desp_slot`` one since
run r18. The other one had only an argument from the RTL, and its proof on
the whole RTL gave no answer in 2300 s (run r19) or in 15,000 s (beside run
r21). This run replaces that proof with one on the five units that the
argument needs, which closes.

The draw was repeated on the present RTL (``signoff run
signoff/jiujiang_pic.toml --only mutants --seed 2``, 450 s). It catches 30 of
30 mutants of all modules and 18 of 20 in control logic, and the survivor is
the same register as in r15:

.. code-block:: text

   104,control,survived,,"rtl/desp_user_info.sv:342: u_desp.u_info.frame stuck at 1
       as the condition of 'end else if (frame) begin', in the logic of u_desp.u_info.s1_dpcch_end"
   105,control,survived,,rtl/desp_slot.sv:257: u_desp.u_s1_slot.acc_dpdch_end is never reset

Cause
-----

The whole-RTL harness held every unit of the block, and PDR had to find
the relations between the sequencer's 16-bit counters, the users' switch
chips and the user information unit's passes by itself. Its frames grew
without an invariant in sight (frame 950 after 15,000 s).

Fix
---

The mutant changes one register that nothing else in its unit reads, so
``formal/desp_user_info_end.sv`` keeps one copy of the unit and models the
mutated flag beside it. The harness holds only the sequencer, the four
users' parameter sets, the user information unit and two decision queues,
fed by the RTL's flag and by the mutant's. The reset, the start pulse, the
register writes and the queue's other inputs are free. The steps of the
argument are asserted with the outputs, so that k-induction can take them
as hypotheses: the reference counts' low bytes against the period count,
switch chips on multiples of 256 chips, the settle bookkeeping, stage one's
enable against the set that applies to its chip, the flags and strobes
against the phase, and the count that the mutant's queue leads by between
phase 33 of the period ending in 0xFE and phase 32 of the next.
``doc/verification.rst`` lists them.

The first induction at depth 40 failed on the settle bound. Its
counterexample started one period after a user should have settled, which
no run reaches, so the bound was narrowed to 1032 periods in phase 0 only
and the settle flag's relation to the period count was added. The next
induction closed.

``formal/prove.py`` now runs the proofs side by side, and ``.ci/run``
starts them before its other steps and waits for them at the end.

Results
-------

At ``5648e24``, ``python3 formal/prove.py`` from an empty build folder
(8 min 21 s wall time, the new proof the longest):

.. code-block:: text

   block_facts: PASS (solver (PASS, rc=0))
   regen_history_prep: PASS (solver (PASS, rc=0))
   regen_multiplier_valid: PASS (solver (PASS, rc=0))
   desp_slot_end_reset: PASS (solver (PASS, rc=0))
   desp_user_info_end: PASS (solver (PASS, rc=0))
   5 of 5 proofs passed

With ``--rtl-patch formal/bad/desp_user_info_done_early.patch`` (stage one's
DPCCH done flag one period early, so that a decision falls in the period in
which the two counts differ), the proof fails:

.. code-block:: text

   desp_user_info_end: FAIL (solver (UNKNOWN, rc=4))
       failed assertion desp_user_info_end_shadow._witness_.check_1438 at src/desp_user_info_end.sv:249.5-249.101

Line 249 is the done flag's step. The base case passed to depth 26. The
patch changes nothing before the 64th period, so no counterexample from
reset was produced.

==============================  ==========================  ======================
figure                          before                      after
==============================  ==========================  ======================
survivors proved equivalent     3 of 4                      4 of 4
``desp_user_info`` proof        no answer in 15,000 s       PASS in 8 min
proofs in ``make prove``        4, one after another        5, side by side
``make prove`` wall time        200 s (CI at ``3f0fd81``)   501 s
==============================  ==========================  ======================

The harness writes the glue between the five units itself, so
``block_facts`` gained the facts that the block gives the units the same
inputs: one clock and reset, the sequencer's outputs, the sets, the three
strobes and the symbol flags. It passed with them (``prove.py block_facts``,
126 s, at ``b2e7823``), and with
``formal/bad/combiner_count_phase_33.patch`` it gives a counterexample at
step 115 on the count strobe.

CI (``bash .ci/run`` in a clean clone, with an empty home and build
folder) passed all 12 steps at ``b360f18`` in 864 s, against 1056 s at
``3f0fd81`` with the proofs in line, and at ``b97c092`` in 1011 s, beside
the first 17 minutes of run r23.

Not checked
-----------

The harness's decisions are not shown to be reachable from reset. The
first DPCCH decision of an enabled user comes about 65 periods after
reset, beyond any base case that this proof runs. The bench makes such
decisions in every run.
