Supplies fed at the strap ends
==============================

Up to r17 the sign-off fed each supply along every TopMetal1 pin shape,
which holds only if the chip's TopMetal2 straps cross every strap of the
block. It gave 0.087% and 0.089%, and the plan estimated 0.45% for a strap
fed at its two ends only. From ``0b5a3ed`` both levels' configurations
include ``signoff/feed_points.toml``, which feeds each supply at the two
ends of its 29 full-height straps (58 points a net, 1.1 um inside each end),
written by ``signoff/feed_points.py`` from the committed abstract (``make
feed-points``). The six short strap pieces over the SRAMs' supply bands get
no feed point. This is the least that the chip must give, and it leaves
TopMetal2 over the block to the chip's routing.

``signoff run signoff/jiujiang_pic_eco.toml --only power,ir`` on r17's
build with the new configuration gave 0.620% first, so the whole run
followed.

Whole run
---------

``make signoff SIGNOFF_FLAGS=--record`` ran at ``0b5a3ed`` in a clean clone
from an empty build folder, from 18:50 to 22:27 UTC. Both final DEFs came
out identical to r17's (same SHA-256). It is also the first whole run with
``make prove`` in it.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1325 s
           note: static, with ideal supplies: VDD at the 58 points of power.sources; VSS at the 58 points of power.sources
   PASS  drc          3 of 3 items passed, 5882 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   4 of 4 proofs passed                            (make prove)
   PASS  drc          3 of 3 items passed, 6321 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record
   replaced banned instances       614             (make eco-changes)
   changed or added                  1

``check``, ``equiv``, ``routed-equiv``, ``scan-sim``, ``xcheck``, ``skew``
and ``prove`` passed at the frozen level, and ``eco-banned``,
``eco-changes``, ``eco-equiv``, ``eco-scan-sim`` and ``eco-skew`` at the ECO
level. Every figure of both reports equals r17's but the drop and the bench
time (the sign-off's ``rtl_simulation_s``, 37.2 s at the frozen level and
32.8 s at the ECO level).

=====================  ==================  ==================
drop at the workload   fed along straps    fed at strap ends
                       (r17)               (r19)
=====================  ==================  ==================
frozen, ``VDD``        0.087%, 1.05 mV     0.611%, 7.33 mV
frozen, ``VSS``        0.072%, 0.86 mV     0.596%, 7.15 mV
ECO, ``VDD``           0.089%, 1.07 mV     0.620%, 7.44 mV
ECO, ``VSS``           0.072%, 0.87 mV     0.604%, 7.25 mV
=====================  ==================  ==================

The worst point moves from near the west and east edges (r17) to the
middle of the die (``clkbuf_3_1_0_clk`` at 1137, 730 um, on both nets), as
a strap fed at its ends drops most half way along. The figure is
higher than the plan's 0.45%, which spreads the current evenly along the
strap and leaves out the rails and vias below it. The 2% per rail leaves
the chip's grid about 1.38%.

Current in the grid
-------------------

The sign-off does not judge current density. The largest current of any
segment in the ECO level's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
(r19), read against the technology LEF's ``DCCURRENTDENSITY`` for one cut or
one um of width (the Metal1 rails and the TopMetal1 straps at their
drawn width), is:

===============  ===========  =========================  =====
layer or cut     largest      limit                      share
===============  ===========  =========================  =====
Metal1           0.061 mA     0.44 mA (rail of 0.44 um)  14%
Via1 to Via3     0.064 mA     0.4 mA (one cut)           16%
Metal4           0.347 mA     2 mA (1 um)                17%
Via4             0.133 mA     0.4 mA (one cut)           33%
Metal5           0.264 mA     2 mA (1 um)                13%
TopVia1          0.368 mA     1.4 mA (one cut)           26%
TopMetal1        1.921 mA     33 mA (strap of 2.2 um)    6%
===============  ===========  =========================  =====

This is a reading of the two files, not a check: a segment's width and its
number of cuts are not in them, so each figure is set against the narrowest
case.

CI (``bash .ci/run`` with an empty home and build folder) passed all 12
steps at ``e440de8`` in 18 minutes, with ``mutant-proofs`` taking 221 s,
and again at ``ae9cf6b`` in 19 minutes.

Proof attempt and antenna probe
-------------------------------

``formal/desp_user_info_end.sv`` states the last argued survivor (the
``desp_user_info`` DPCCH end flag of the ``--seed 2`` draw) on the whole
RTL. It ran beside the frozen sign-off, with PDR from ABC, and gave no
answer in 2300 s (frame 695). ``make prove`` leaves it out, and the
survivor stays argued (``doc/verification.rst``).

The kit's KLayout antenna deck was run on the ECO level's GDS of r17 (whose
DEF equals r19's) in a stricter copy that counts a diode only once a layer joins
it, and gave no marker. A test layout meant to show a Metal2 antenna gave no
marker either, which was read here as both decks being blind to Metal2.
Run r20 found the fault in that test layout instead (its Metal2 line also
reached a driver's output through a Via1), showed that both decks count
Metal2, and ran the copy on both levels (``runs/r20_kit_antenna_deck.rst``).

Not checked
-----------

* The drop is static, on the workload's average power, and rests on the
  SRAMs' abstract supply pins.
* No feed between the strap ends was measured, nor a strap fed at one end
  only.
