Surviving mutants proved equivalent
===================================

The sign-off's default draw leaves two mutants that the bench does not
catch: lane 0's multiplier valid stuck at 1 (``regen_multiplier``), and user
0's history loading the switch compare in every cycle but the preparation
phase (``regen_history``). Both were equivalent by an argument from the RTL
only. ``make prove`` (``formal/prove.py``) now proves each with SymbiYosys.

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
from reset and asserts equal outputs in every solver step, by k-induction.
The two mutants are equivalent only under facts about the block around
them, which the harness assumes and ``block_facts`` proves on the whole RTL
with PDR:

* the preparation phase of user 0's history comes after a cycle of the run
  that is not a preparation phase, and the history chip and switch chip
  hold their values from that cycle;
* the run flag, phase, history chip and switch chip change only at a rising
  clock edge or in reset, the run flag is low in reset, and the reset is
  released at a clock edge;
* a shaped sample without valid carries zero estimates.

The multiplier proof asserts the steps of its induction as well (equal
products, zero products without valid, and the three states that a user's
sum may be in). ``doc/verification.rst`` gives the terms of the proofs:
``clk`` toggling in every step, ``clk_reg`` and the ports free, SRAM outputs
free, scan enable and test mode low, 12 fingers.

Results
-------

``make prove`` at ``25fab1c``:

.. code-block:: text

   block_facts: PASS (solver (PASS, rc=0))
   regen_history_prep: PASS (solver (PASS, rc=0))
   regen_multiplier_valid: PASS (solver (PASS, rc=0))
   3 of 3 proofs passed

==========================  =======================  =========
proof                       engine                   time
==========================  =======================  =========
``block_facts``             PDR (ABC)                94 s
``regen_history_prep``      k-induction, depth 16    2 s
``regen_multiplier_valid``  k-induction, depth 4     65 s
==========================  =======================  =========

``bash .ci/run`` at ``4c6594d``, in a clean clone with an empty ``HOME``,
passed all 12 steps in 18 minutes, ``mutant-proofs`` among them (167 s).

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
  Synthesis refused the mutant ("ent_switch has more than one driver") while
  the proof's reader had merged the two blocks. The patch now moves the
  whole register, every proof model must pass Yosys's ``check -assert``, and
  the proofs were run again at ``25fab1c``.
* The block's own assertions were first taken as proof goals. They are left
  to the bench, and only the harnesses' assertions are proved.

Not covered
-----------

The two survivors of the ``--seed 2`` draw (``desp_user_info`` and
``desp_slot``) stay equivalent by argument only. The proofs hold at 12
fingers, and the multiplier proof covers only the single lane of that size.
``make signoff`` runs ``make prove`` from ``fd69049`` on, so no whole
``make signoff`` has run it yet; r17's figures stand, since no design file
changed.
