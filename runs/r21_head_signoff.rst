Whole sign-off at the head of the antenna changes
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at ``904079d`` in a clean clone
from an empty build folder, from 00:33 to 03:56 UTC. Since r19
(``0b5a3ed``) the design files are unchanged; the Makefile gained
``antenna-gds`` (run r20) and prints the synthesis summary through the tool
include. Both final DEFs came out identical to r19's (same SHA-256), and
``runs/signoff.csv`` was rewritten with the same figures.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6064 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   4 of 4 proofs passed                            (make prove)
   PASS  drc          3 of 3 items passed, 5309 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record
   replaced banned instances       614             (make eco-changes)
   changed or added                  1

``check`` (0 failed), ``equiv``, ``routed-equiv``, ``scan-sim``, ``xcheck``,
``skew`` and ``prove`` passed at the frozen level, and ``eco-banned``,
``eco-changes``, ``eco-equiv``, ``eco-scan-sim`` and ``eco-skew`` at the ECO
level. The run ended with exit 0.

Every figure of both reports equals r19's but the bench time (the
sign-off's ``rtl_simulation_s``): 30.0 s at the frozen level and 31.3 s at
the ECO level, against 37.2 s and 32.8 s in r19.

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

Beside r20 and this run, ``formal/prove.py desp_user_info_end --timeout
15000`` ran the whole-RTL proof of the ``desp_user_info`` survivor again
from 23:06. PDR's passes over the four assertions reached frame 950 and
gave no answer in the 15,000 s, so the survivor stays argued.

The kit's antenna rules (``make antenna-gds``) did not run in this run;
r20 ran them on r19's GDS, whose DEF equals this run's.
