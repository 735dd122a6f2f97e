A commit in the last cycle before its decision
=============================================

Cause
-----

The mutant ``regport_user.sv:125`` (the decision strobe inverted for the
settle period) survived r12 to r14. It stores the settle period in the
cycles of the period before a switch in which the switch is already due, so
in ordinary traffic the value is one period early and nothing shows. When
the commit reaches the register file in phase 35, the last cycle before the
decision, there is no such cycle. The settle period then keeps its old
value, and the user does not settle again until the 16-bit period count
wraps, so its next commit waits far beyond the 1024 chips of the
specification. The plan states that a commit made during period ``P``
counts from period ``P + 1``, but no run made a commit in phase 35.

Fix
---

The bench takes at most twelve runs, so the case is a second segment of
``commit``, after a reset (``model/gen_cases.py``, ``late_commit_segment``).
User 0 has no set before the stream. Its first set is written by a chain of
eleven register accesses from period 255, six reads of ``ID`` among them, so
that the commit lands in phase 35 of period 263, and the set is taken at
generator chip 256. A set for boundary 1024 is committed at period 304 and
must stay pending, because only 768 chips have passed since the switch. The
bench reads ``USER_COMMIT`` in periods 270 and 1040.

The chain was found by simulation with a copy of the bench that prints the
period and phase of each commit, outside the project. A chain of the same
length from period 254 to 256 put the commit into phase 35 of periods 262,
263 and 264. The one into 264 misses the boundary in the RTL, and the run
then fails against the model (``read of register 0x14 in period 270: got
00000001, expected 00000000``, then user 0's symbols missing from period
709 on), which shows that the bench sees a commit one cycle late. The segment does not check its
own timing: a change of the register port's latency would move the commit
and leave the mutant uncaught.

Results
-------

Run r15 is ``signoff run --only lock,design,bench,coverage,mutants`` and
``--only gatesim`` on both levels at ``88247b4``, with the build of r14 (the
RTL, constraints and layout scripts are those of ``e9c4971``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 296 s
           note: survivor 30 (all): rtl/regen_multiplier.sv:28: u_regen.g_lane[0].u_multiplier.mul_valid stuck at 1
           note: survivor 96 (control): rtl/regen_history.sv:110: u_regen.g_user[0].u_history.prep inverted ...
   PASS  gatesim      24 of 24 items passed, 332 s

The mutant is caught in ``test=commit`` at both levels. A copy of the RTL
with the mutation fails the run in the project's simulator with ``read of
register 0x14 in period 1040: got 00000000, expected 00000001``, and the RTL
of release 1.0 (``7391ac8``) passes the new case.

==================================  ======================  ======================
figure                              r14                     r15
==================================  ======================  ======================
``commit`` run                      150,488 cycles          189,872 cycles
bench, sum of the twelve runs       36.3 s, 32.2 s          26.7 s, 35.1 s
lines, branches covered             99.65%, 99.15%          99.65%, 99.15%
mutants, all and control            29 of 30, 18 of 20      29 of 30, 19 of 20
gate-level runs                     24 of 24                24 of 24, 24 of 24
==================================  ======================  ======================

The bench times are the sign-off's ``rtl_simulation_s`` for the frozen and
the ECO level. The ECO level's bench ran beside the frozen level's gate-level
runs, which explains its higher figure.

The two survivors left are equivalent by arguments from the RTL that no
tool has proved (``doc/verification.rst``).

The review draw ``--only mutants --seed 2`` at the frozen level caught 30
of 30 and 18 of 20. Its two survivors, stage one's DPCCH end flag loaded in
every cycle (``desp_user_info.sv:342``) and a DPDCH end flag without a reset
(``desp_slot.sv:257``), are equivalent by the arguments in the same notes.

Not run in r15: the layout checks, which the bench does not feed. Run r16
repeats the whole sign-off from an empty build folder at ``88247b4``.
