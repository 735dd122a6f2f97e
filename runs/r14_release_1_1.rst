Release 1.1 signed off at both levels
=====================================

``make signoff SIGNOFF_FLAGS=--record`` at ``e9c4971`` rebuilt both levels
from an empty build folder on a new machine (the build folder of r13 was
gone), then ran the whole sign-off of each level, with the DRC deck's extra
rule sets, and every project script. The design files are those of r13
(``6f449cb``). Two things changed since r13:

- The bench has a twelfth run, ``settle``, for the finger table's settle
  test, whose mutant survived r12 (``doc/verification.rst``).
- ``eco-equiv`` proves the ECO netlist by steps. In r13 the direct
  comparison with the RTL left the 52 compare points of one register bus
  undecided after its 1800 s. Now ``equiv`` proves the frozen placed netlist
  equal to the RTL, and ``eco-equiv`` compares the ECO netlist with that
  netlist register by register, once ``equiv`` has passed.

A first start at ``3b98d6b`` was stopped after the build to take in both
changes. Its ECO netlist was used to try the comparison by steps (5 s, and a
failure on a netlist with one cell changed; see ``tools/README.rst``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 808 s
   PASS  drc          3 of 3 items passed, 5587 s
   figures: ... power_mw=106.78 ... setup_slack_ns=0.2675 hold_slack_ns=0.061676
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed, 789 s
   PASS  drc          3 of 3 items passed, 4927 s
   PASS  faults       2 of 2 items passed, 26 s
   figures: ... power_mw=108.16 ... setup_slack_ns=0.084735
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record

The equivalence checker found the ECO netlist equal to the frozen placed
netlist, register by register, with ``scan_en`` held at 0 (exit 0; the log
excerpt is in ``tools/README.rst``).

On the same build ``check`` (46 lines, 0 failed), ``equiv`` (equivalent),
``scan-sim`` (all nine chains), ``xcheck`` and ``skew`` passed at the frozen
level, and ``eco-banned`` (0 banned cells), ``eco-changes`` (614 replaced by
1,219 cells, 1 buffer added, 0.001%), ``eco-equiv`` (equivalent, by steps),
``eco-scan-sim`` and ``eco-skew`` at the ECO level. The run ended with exit
0.

Figures
-------

Every figure of both reports equals r13's: the layouts were rebuilt the
same. The before-and-after table against release 1.0 and the worst paths
are in ``runs/r13_release_1_1_signoff.rst``.

==================================  ======================  ======================
figure                              frozen                  ECO
==================================  ======================  ======================
setup func slow, typ, fast          +0.268, +1.683, +1.914  +0.085, +1.636, +1.899
hold slow, fast (both modes)        +0.232, +0.062          +0.233, +0.062
standard cells after routing        79,782                  80,388
utilization after routing           62.5%                   62.6%
static drop, worst rail             0.087%                  0.089%
power, workload, typical            106.8 mW                108.2 mW
lines, branches covered             99.65%, 99.15%          the same
mutants, all and control            29 of 30, 18 of 20      the same
==================================  ======================  ======================

The mutant of the settle test (``finger_table.sv:290``) is now caught by
``settle``. The three survivors are those of r12 in the multiplier valid,
the history's entry preparation and the register port's settle period.

Notes
-----

- The extra DRC rule sets took 5587 s and 4927 s, against 2792 s and 2940 s
  in r13 on the machine before.
- The bench's twelve runs took 36.3 s and 32.2 s in the sign-off's
  simulator, close to its budget of 40 s.
- The sign-off's own comparison of the routed netlist with the RTL (its
  ``rtl`` check) passed with 269 (frozen) and 270 (ECO) of 47,166 compare points resting on 20,000
  random cycles rather than a proof (the carrier mixer's products). The
  project's ``equiv`` proves the placed netlist equal to the RTL in full,
  but nothing in the project proves the frozen routed netlist against the
  placed one; ``eco-equiv`` covers the ECO netlist, which is the one handed
  over.
