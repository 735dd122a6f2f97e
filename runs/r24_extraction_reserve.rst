Extraction as at sign-off, and the frozen reserve
=================================================

Cause
-----

Up to run r23 the flow's own timing after routing was 0.09 ns more
optimistic than sign-off's. On r23's frozen layout the final stage reported
the worst setup path (``u_regen.u_shaper.win_taps[28]`` to
``shp_u_i[12]``) at +0.355 ns, where sign-off measured +0.268 ns, and the
kit ECO saw +0.183 ns where sign-off measured +0.085 ns. Two differences
lay behind it:

* The kit's ``setRC.tcl`` sets every via layer to 2 ohm for the estimates
  before routing (``set_layer_rc -via``), a tenth of the 20 ohm of the
  technology LEF, and the database keeps that figure. The stages extracted
  with it, while sign-off sets the LEF's resistances before it extracts.
* The stages read one nominal SPEF at both corners, while sign-off gives the
  slow corner 1.12 times and the fast corner 0.88 times the rules'
  capacitance.

The final stage repaired setup only to 0.05 ns, and on these figures it saw
no path to repair, so the frozen level kept less than the plan's reserve of
about 0.3 ns and the ECO level kept +0.085 ns.

Fix
---

``flow/parasitics.tcl`` (``8387baa``) sets each cut layer's resistance from
the technology LEF, stops where the LEF gives one none (seen failing with
Via2's line taken out of a copy of the LEF), extracts, and reads the SPEF
scaled per corner. The route stage, both ECO stages and the skew script use
it. With it the layout tool reads the frozen layout of r23 at +0.196 ns on
that path, now below sign-off, because its extraction gives about 4% more
capacitance than OpenROAD's on the same DEF (``tools/README.rst``). The
final stage then repairs setup to 0.30 ns (``94cf781``), the reserve of
review row R9, which took seven upsized cells on the regenerator's pulse
stage. Its hold repair at the fast corner, now on 0.88 times the
capacitance, added 176 hold buffers instead of 65.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran at ``a96d723`` in a clean clone
from an empty build folder, from 10:18 to 13:41 UTC (203 minutes). The design files are
those of r23 but ``flow/`` and the Makefile, and the committed views come
from the same layouts. Both final DEFs equal those of a build of the same
commit in the working folder (same SHA-256). CI ran beside the first 17
minutes (12 of 12 steps in 16 min 24 s), and again at ``f6a513a``, with
the records and documents of this run, alone (12 of 12 in 11 min 14 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6144 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   5 of 5 proofs passed                            (make prove)
   PASS  drc          3 of 3 items passed, 4823 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record
   replaced banned instances       614             (make eco-changes)
   changed or added                 27
   share                         0.03%  (limit 10.00%)

``check`` (0 failed), ``equiv``, ``routed-equiv``, ``scan-sim``, ``xcheck``,
``skew`` and ``prove`` passed at the frozen level, and ``eco-banned``,
``eco-changes``, ``eco-equiv``, ``eco-scan-sim`` and ``eco-skew`` at the ECO
level. The run ended with exit 0.

=======================================  ============  ============  ============  ============
figure                                   r23 frozen    r24 frozen    r23 ECO       r24 ECO
=======================================  ============  ============  ============  ============
setup, func, slow corner                 +0.268 ns     +0.432 ns     +0.085 ns     +0.263 ns
setup, func, typical corner              +1.683 ns     +1.640 ns     +1.636 ns     +1.600 ns
hold, worst (fast corner)                +0.062 ns     +0.062 ns     +0.062 ns     +0.062 ns
placed cells                             79,782        79,893        80,388        80,524
cell area                                1.575 mm2     1.576 mm2     1.579 mm2     1.580 mm2
utilization after routing                62.5%         62.5%         62.6%         62.7%
drop, worst rail                         0.611%        0.611%        0.620%        0.620%
power on the workload, typical corner    106.8 mW      106.8 mW      108.2 mW      108.2 mW
changed beyond direct replacement                                    1             27
bench time (``rtl_simulation_s``)        31.9 s        35.5 s        26.2 s        34.0 s
=======================================  ============  ============  ============  ============

Worst setup path, functional mode, slow corner: from
``u_regen.u_shaper.win_weights[10]`` to ``shp_u_i[12]`` at the frozen level
(31 logic levels) and to ``shp_u_i[11]`` at the ECO level. The kit update
costs that stage 0.169 ns (0.183 ns in r23). The kit ECO changed 27 cells
beyond the direct replacements, one upsized cell and 26 hold buffers.

After the run, on the same layouts:

* ``make antenna-gds`` on both levels' GDS of r24 (4 threads each, from
  10:59 to 11:52 UTC): 0 markers in 31 rule categories at each level.
* ``make density`` on the ECO GDS of the working folder's build, whose DEF
  equals r24's (4 threads, 19.5 minutes): the same layers under their
  minimums as in r17, with GatPoly, Metal1, Metal3 and Metal5 0.01 points
  apart (``doc/integration.rst``).

Not run: the frozen layout read on the updated kit alone as a sign-off
level. The kit ECO stage reports it in the layout tool (+0.158 ns, which
reads below sign-off as above).
