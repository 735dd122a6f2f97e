Routed netlist proved, and the block's density measured
=======================================================

The frozen level's routed netlist was checked only by the sign-off's own
``rtl`` comparison, which rests 269 of 47,166 compare points on random
cycles. ``make routed-equiv`` now compares it with the placed netlist
register by register, as ``eco-equiv`` does for the ECO netlist, and ``make
signoff`` runs it after ``equiv``. ``make density`` runs the kit's density
rules on the hand-off GDS, which has no fill.

``make signoff SIGNOFF_FLAGS=--record`` ran at ``54a3730`` in a clean clone
from an empty build folder, from 08:54 to 12:14 UTC. The design files are
those of release 1.1 (``e9c4971``), and both final DEFs came out identical
to r16's (same SHA-256).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5123 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   equiv: equivalent (exit 0)                      (make equiv)
   equiv: equivalent (exit 0)                      (make routed-equiv)
   PASS  drc          3 of 3 items passed, 6138 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record

``check``, ``equiv``, ``routed-equiv`` (15,299 registers paired, 77,793
points compared, 2.8 s), ``scan-sim``, ``xcheck`` and ``skew`` passed at the
frozen level, and ``eco-banned``, ``eco-changes`` (614 replaced, 1 changed or
added), ``eco-equiv``, ``eco-scan-sim`` and ``eco-skew`` at the ECO level. The
run ended with exit 0 and ``runs/signoff.csv`` came out unchanged. On r16's
build, ``routed-equiv`` failed (exit 1) on a copy of the routed netlist with
the ``sg13g2_nand2_1`` instance ``_053508_`` turned into an ``sg13g2_nor2_1``,
naming the two SRAM data inputs behind it.

Every figure of both reports equals r16's except the bench time (the
sign-off's ``rtl_simulation_s``): 42.5 s at the frozen level and 37.5 s at
the ECO level, against 29.9 s and 33.5 s. The frozen level's bench ran while
``make density`` used four of the machine's cores, and the sign-off then noted
"the runs took 42 s in all; over 40 s makes gatesim and mutants slow". That
note is advice, not a bar; the bench passed.

Density
-------

``make density`` (at ``f32116b``, 4 threads, 16 minutes) ran on the ECO GDS of
r16's build, which equals r17's:

.. code-block:: text

   Activ      Density % = 34.27%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 29.57%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 12.92%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  6.43%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.69%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M2.j', 'AFil.g', 'M4Fil.h', 'TM1.c', 'M3Fil.h', 'M2Fil.h', 'M5.j', 'M5Fil.h', 'M1.j', 'M4.j', 'TM2.c', 'M3.j'}

Only minimum densities are missed, none of the maxima, as expected of a block
without fill; the full table is in ``doc/integration.rst``. With the deck's
path pointing to a file that does not exist, the target failed with "the
deck gave no density table". The block stays without fill: TopMetal2 is the
chip's, so its density can only be met at the chip, and the chip's fill
covers the other layers with it.
