Surviving mutants proved equivalent
===================================

The sign-off's default draw leaves two mutants that the bench does not
catch: lane 0's multiplier valid stuck at 1 (``regen_multiplier``), and user
0's history loading the switch compare in every cycle but the preparation
phase (``regen_history``). Both were equivalent by an argument from the RTL
only, as were the two survivors of the ``--seed 2`` draw. ``make prove``
(``formal/prove.py``) now proves the first two and stage one's slot
sequence with its DPDCH end flag left without reset (``desp_slot``) with
SymbiYosys.

The team's equivalence checker was tried first, on a netlist synthesized
with the history mutant against the RTL. It gave no answer within 1200 s,
both as ``make equiv`` runs it and with the resets named, since it found no
relation between the two designs' registers (``tools/README.rst``). The
proofs therefore run in SymbiYosys, with the facts that the argument needs
stated and proved.

Method
------

A survivor is a patch that turns a copy of its RTL module into a mutant
module. A harness drives the RTL module and the mutant with the same inputs
from reset and asserts equal outputs in every solver step, by k-induction
or PDR. The mutants are equivalent only under facts about the block around
them, which the harness assumes and ``block_facts`` proves on the whole RTL
with PDR:

* the preparation phase of user 0's history comes after a cycle of the run
  that is not a preparation phase, and the history chip and switch chip
  hold their values from that cycle;
* the run flag, phase, history chip and switch chip change only at a rising
  clock edge or in reset, the run flag is low in reset, and the reset is
  released at a clock edge;
* a shaped sample without valid carries zero estimates;
* every reset of stage one's slot sequence lasts over a rising clock edge,
  and the two lanes that read its end flag share that reset.

The multiplier proof asserts the steps of its induction as well (equal
products, zero products without valid, and the three states that a user's
sum may be in). ``doc/verification.rst`` gives the terms of the proofs:
``clk`` toggling in every step, ``clk_reg`` and the ports free, SRAM outputs
free, scan enable and test mode low, 12 fingers.

Results
-------

``make prove`` at ``25fab1c`` passed the first three proofs (94 s, 2 s and
65 s). At ``b9b47f6``, with the slot sequence's proof and its facts added:

.. code-block:: text

   block_facts: PASS (solver (PASS, rc=0))
   regen_history_prep: PASS (solver (PASS, rc=0))
   regen_multiplier_valid: PASS (solver (PASS, rc=0))
   desp_slot_end_reset: PASS (solver (PASS, rc=0))
   4 of 4 proofs passed

==========================  =======================  =========
proof                       engine                   time
==========================  =======================  =========
``block_facts``             PDR (ABC)                124 s
``regen_history_prep``      k-induction, depth 16    5 s
``regen_multiplier_valid``  k-induction, depth 4     70 s
``desp_slot_end_reset``     PDR (ABC)                4 s
==========================  =======================  =========

``bash .ci/run`` in a clean clone with an empty ``HOME`` passed all 12
steps at ``4c6594d`` (three proofs, ``mutant-proofs`` 167 s) and again at
``7d2fc5f`` (four proofs, 175 s), in 18 and 16 minutes.

Each proof failed on a bad input from ``formal/bad/``:

* ``code_phase_31.patch`` (the history chip loaded in phase 31):
  ``block_facts`` gave a counterexample at step 115, the history chip
  changing into the preparation phase.
* ``shaper_estimate_reset.patch`` (an estimate of all ones out of reset):
  ``block_facts`` gave a counterexample on the estimate assertion.
* ``regen_history_switch_inverted.patch``: the history proof gave a
  counterexample at step 9, the histories differing.
* ``regen_multiplier_valid_zero.patch`` (valid stuck at 0): the multiplier
  proof ended undecided at its depth of 4 (a failure of the script), and
  with ``--depth 10`` gave a counterexample at step 5 on the sums' state.
* ``reset_sync_bypass.patch`` (the reset synchronizer bypassed):
  ``block_facts`` gave a counterexample at step 1, a reset of the slot
  sequence without a clock edge.
* ``desp_slot_end_inverted.patch`` (the flag without reset, inverted): the
  slot sequence's proof gave a counterexample at step 1.
* A proof that names no known proof, or a block proof without ``PDK_ROOT``,
  fails before the solver runs.

What went wrong on the way
--------------------------

* The first harness had the whole block feed a shadow mutant, with scan
  enable free. PDR ran for 45 minutes and ended with a counterexample at
  step 5, which was not read further. The module harness then showed the
  mutant differing in scan shift, where the clock gate opens the history in
  every cycle. The proofs now hold scan enable low and are split into module
  proofs and the block's facts, which take seconds to minutes.
* The first history proof allowed its inputs to change between clock edges
  and gave counterexamples that the block cannot make. The inputs that the
  mutant depends on are now registers in the harness, and ``block_facts``
  proves that the block's nets behave so.
* The first history patch removed the switch compare's load but not its
  reset from the original block, so two blocks drove the register.
  Synthesis refused the mutant for the register's two drivers, while the
  proof's reader had merged the two blocks. The patch now moves the
  whole register, every proof model must pass Yosys's ``check -assert``, and
  the proofs were run again at ``25fab1c``.
* The block's own assertions were first taken as proof goals. They are left
  to the bench, and only the harnesses' assertions are proved.

Not covered
-----------

The ``desp_user_info`` survivor of the ``--seed 2`` draw stays equivalent
by argument only. The slot sequence's flag may differ in a reset before its
first clock edge; that the lanes' accumulators which read it are reset
asynchronously is read from the RTL. The proofs hold at 12 fingers, and the
multiplier proof covers only the single lane of that size.
``make signoff`` runs ``make prove`` from ``fd69049`` on, so no whole
``make signoff`` has run it yet; r17's figures stand, since no design file
changed.
