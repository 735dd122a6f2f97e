Frozen level under the locked outline
=====================================

The limits of ``jiujiang_pic`` gained the frozen outline as a goal on
``die_area_um2`` (at most 3,798,800 um2), and the ECO level got its own
limits with the kit's three corners. ``make signoff`` at ``991195e`` rebuilt
the frozen level from an empty build folder to GDS and ran the whole sign-off
and the project's scripts. The only change to the flow since r06 is the
power grid comment in ``flow/pdn.tcl``, so the layout is the same as r06's.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3118 s
   figures: ... die_area_um2=3.7987e+06 core_area_um2=3.6785e+06 ... power_mw=120.71
            period_ns=7.2338 setup_slack_ns=0.84735 hold_slack_ns=0.090995
   SIGNOFF PASS jiujiang_pic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts on the same build: floorplan and scan check (0 failed),
equivalence of the placed netlist with the RTL (equivalent), scan shift
through all nine chains (SCAN PASS), four-state reset run (XCHECK PASS) and
skew at both corners (PASS).

=============================  ==========================  ==========================
figure                         r06                         r07
=============================  ==========================  ==========================
setup slack, func, slow        +0.847 ns                   +0.847 ns
hold slack                     +0.091 ns                   +0.091 ns
die area (goal 3,798,800 um2)  3,798,735 um2               3,798,735 um2
power (workload, typical)      120.7 mW                    120.7 mW
clock skew, slow / fast        0.171 / 0.072 ns            0.171 / 0.072 ns
=============================  ==========================  ==========================

The run took about 85 minutes, longer than r06 because the ECO level was
built and timed beside it. This database is the start of the ECO level.
