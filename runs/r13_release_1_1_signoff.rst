Release 1.1 signed off at both levels
=====================================

``make signoff SIGNOFF_FLAGS=--record`` at ``6f449cb`` rebuilt both levels
of the release 1.1 RTL (r12) from an empty build folder: the frozen level to
GDS, the kit update, the ECO level to GDS and the hand-off views, then ran
the whole sign-off of each level, with the DRC deck's extra rule sets, and
every project script.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2792 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_chip=36 synth_cells=68080 die_area_um2=3.3102e+06 ... power_mw=106.78
            setup_slack_ns=0.2675 hold_slack_ns=0.061676
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed, 383 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 2940 s
   PASS  faults       2 of 2 items passed, 7 s
   figures: ... power_mw=108.16 setup_slack_ns=0.084735 hold_slack_ns=0.06188
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record

On the same build ``check`` (46 lines, 0 failed, in the layout tool),
``equiv`` (equivalent), ``scan-sim`` (all nine chains), ``xcheck`` and
``skew`` (both corners) passed at the frozen level, and ``eco-banned`` (0
banned cells), ``eco-changes`` (0.001%), ``eco-scan-sim`` and ``eco-skew`` at the ECO
level. ``eco-equiv`` ended without an answer: the checker used its whole
budget of 1800 s and left 52 compare points of one register bus undecided
(exit 2). Sign-off's own equivalence and RTL checks of the ECO
level passed in the same run, but the project's check stays open and is
listed in ``signoff/pending``.

Before and after
----------------

Release 1.0 is r07 (frozen) and r09 (ECO); release 1.1 is this run. Slack
in ns after extraction, with 5% OCV and the specification's uncertainty.

===============================  ==============  ==============  ==============  ==============
figure                           1.0 frozen      1.0 ECO         1.1 frozen      1.1 ECO
===============================  ==============  ==============  ==============  ==============
logic cells from synthesis       82,844          82,844          64,929          64,929
registers                        17,181          17,181          15,243          15,243
standard cells after routing     100,497         101,415         79,782          80,388
cell area (mm2)                  1.881           1.887           1.575           1.579
die (um)                         2387.07 x       same            2228.31 x       same
                                 1591.38                         1485.54
die area (um2)                   3,798,735       3,798,735       3,310,244       3,310,244
utilization after routing        62.7%           62.8%           62.5%           62.6%
setup func slow                  +0.847          +0.679          +0.268          +0.085
setup func typ                   +1.579          +1.567          +1.683          +1.636
setup func fast                  +1.836          +1.830          +1.914          +1.899
setup shift slow                 +1.980          +1.940          +2.864          +2.750
setup shift fast                 +5.184          +5.190          +5.419          +5.383
hold slow (both modes)           +0.293          +0.302          +0.232          +0.233
hold fast (both modes)           +0.091          +0.092          +0.062          +0.062
slew, capacitance, fanout over   0, 0, 0         0, 0, 0         0, 0, 0         0, 0, 0
static drop, worst rail          0.09%           0.12%           0.087%          0.089%
power, workload, typical         120.7 mW        122.4 mW        106.8 mW        108.2 mW
clock tree power                 about 26 mW     about 26 mW     22.0 mW         22.7 mW
clock skew, slow (registers)     0.171           0.157           0.192           0.198
port register skew, slow         0.052           0.057           0.051           0.051
banned cells in the netlist      924             0               614             0
replaced by                      \-              1,838 cells     \-              1,219 cells
added beyond replacement         \-              4 buffers       \-              1 buffer
share against 10%                \-              0.004%          \-              0.001%
===============================  ==============  ==============  ==============  ==============

Logic cells and registers by unit, before and after, are in r12. The
shift-mode setup figure is the smallest setup-type slack of the mode, which
in release 1.1 is the recovery of the resets (+2.864 ns).

Worst paths
-----------

Functional mode, slow corner, worst of each kind:

===========  ====================================================  ======  ======
kind         path                                                  frozen  ECO
===========  ====================================================  ======  ======
setup        ``u_regen.u_shaper.win_taps[28]`` to ``shp_u_i[12]``  +0.268  +0.085
output       ``u_srch.srch_res_data[9]`` to its pin                +1.500  +1.463
recovery     ``u_rst_sync`` to the lane accumulator resets         +2.715  +2.600
hold (fast)  ``reg_addr[5]`` to ``u_regport.u_host.addr_pin[5]``   +0.062  +0.062
===========  ====================================================  ======  ======

The worst setup path is the regenerator's pulse stage, in which the single
multiplier lane at 12 fingers merged the tap values, the pair sums and the
pulse sums into one stage (r12). The kit update costs it 0.183 ns, about
2.5% of the period, against 0.168 ns on the worst path of release 1.0. The
ECO level keeps 0.085 ns, less than the 0.3 ns reserve that the plan asks
for where it can be had. Not run this time: the frozen layout read on the
updated kit alone, which r09 ran for release 1.0.

The die area goal of the limits (at most 3,798,800 um2, the release 1.0
outline) passes with 3,310,244 um2, 12.9% less.
