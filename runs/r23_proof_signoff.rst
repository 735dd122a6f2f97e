Whole sign-off with the five proofs
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran at ``b97c092`` in a clean clone
from an empty build folder, from 05:52 to 08:46 UTC. Since r21
(``904079d``) the design files are unchanged. ``make prove`` runs the new
``desp_user_info`` proof and the glue facts in ``block_facts`` (run r22),
and CI ran beside the first 17 minutes of this run. Both final DEFs came
out identical to r21's and r19's (same SHA-256), and ``runs/signoff.csv``
was rewritten with the same figures.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4986 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   5 of 5 proofs passed                            (make prove)
   PASS  drc          3 of 3 items passed, 4480 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record
   replaced banned instances       614             (make eco-changes)
   changed or added                  1

``check`` (0 failed), ``equiv``, ``routed-equiv``, ``scan-sim``, ``xcheck``,
``skew`` and ``prove`` passed at the frozen level, and ``eco-banned``,
``eco-changes``, ``eco-equiv``, ``eco-scan-sim`` and ``eco-skew`` at the ECO
level. The run ended with exit 0.

Every figure of both reports equals r21's but the bench time (the
sign-off's ``rtl_simulation_s``): 31.9 s at the frozen level and 26.2 s at
the ECO level, against 30.0 s and 31.3 s in r21.

=======================================  ============  ============
figure                                   frozen        ECO
=======================================  ============  ============
setup, slow corner, func                 +0.268 ns     +0.085 ns
hold, worst (fast corner)                +0.062 ns     +0.062 ns
drop, worst rail                         0.611%        0.620%
power on the workload, typical corner    106.8 mW      108.2 mW
utilization after routing                62.5%         62.6%
mutants, all and control logic           29 of 30,     29 of 30,
                                         19 of 20      19 of 20
=======================================  ============  ============

The kit's antenna rules (``make antenna-gds``) did not run in this run;
r20 ran them on r19's GDS, whose DEF equals this run's.
