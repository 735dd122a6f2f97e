Both levels signed off again with the new commit segment
========================================================

Run r15 changed only the bench (the second segment of ``commit``) and ran
the function checks on r14's build. To hold main to the same standard as the
release, ``make signoff SIGNOFF_FLAGS=--record`` ran at ``88247b4`` in a
clean clone from an empty build folder, from 04:45 to 08:04 UTC. The design
files are those of release 1.1 (``e9c4971``).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 50 s
   PASS  gatesim      24 of 24 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 758 s
   PASS  rtl          7 of 7 items passed, 2033 s
           note: not a full proof: 269 of 47166 compare points rest on 20000 random cycles ...
   PASS  drc          3 of 3 items passed, 5967 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  drc          3 of 3 items passed, 5248 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record

On the same build ``check`` (0 failed), ``equiv`` (equivalent), ``scan-sim``,
``xcheck`` and ``skew`` passed at the frozen level, and ``eco-banned``,
``eco-changes`` (614 replaced, 1 changed or added, 0.001% against 10%),
``eco-equiv`` (equivalent, register by register), ``eco-scan-sim`` and
``eco-skew`` at the ECO level. The run ended with exit 0. The recorded
figures in ``runs/signoff.csv`` came out unchanged.

==================================  ======================  ======================
figure                              r14                     r16
==================================  ======================  ======================
setup func slow, frozen and ECO     +0.268, +0.085          +0.268, +0.085
hold worst, frozen and ECO          +0.062, +0.062          +0.062, +0.062
power, workload, frozen and ECO     106.8, 108.2 mW         106.8, 108.2 mW
die area                            3,310,244 um2           3,310,244 um2
mutants, all and control            29 of 30, 18 of 20      29 of 30, 19 of 20
lines, branches covered             99.65%, 99.15%          99.65%, 99.15%
bench, twelve runs                  36.3 s, 32.2 s          29.9 s, 33.5 s
==================================  ======================  ======================

Every figure of both reports equals r14's except the control mutants and
the bench time (the sign-off's ``rtl_simulation_s``, frozen and ECO level).
The layouts were rebuilt the same, so the worst paths of
``runs/r13_release_1_1_signoff.rst`` stand.
