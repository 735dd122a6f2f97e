Signed-off run
==============

``make signoff`` rebuilt the level from an empty build folder to GDS on the
frozen RTL (``1a3e92b``) with the flow as of ``431a473``, and ran the
project's own scripts: the floorplan and scan check, equivalence of the
placed netlist with the RTL, the scan shift through all nine chains on the
final netlist, the four-state reset run and the skew script at both corners,
all PASS. Its first sign-off run was stopped, because the pending list still
held a gate-level row that the bench fix ``301516a`` had cleared. With the row
removed (``e051e57``) the whole sign-off ran again on the same build:

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 1628 s
   PASS  rtl          7 of 7 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 3364 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 57 min with ``-j 8``, most of it in one of the DRC deck's extra
rule sets on one core. Every figure equals r05's, since the RTL and the flow
are the same and the flow is deterministic at a fixed thread count, so
``runs/signoff.csv`` did not change.

=============================  ==========================
figure                         value
=============================  ==========================
setup slack, func, slow        +0.847 ns
setup slack, shift, slow       +1.980 ns
hold slack, fast / slow        +0.091 / +0.293 ns
clock latency, skew            2.056 ns, 0.153 ns
port register skew             0.052 ns
cells (synthesis / logic)      86,833 / 82,844
registers                      17,181
die                            2387.07 x 1591.38 um, 3.799 mm2
core                           2356.32 x 1561.14 um, 3.679 mm2
cell area, utilization         1.881 mm2, 62.7%
wire length                    4.91 m
power (workload, typical)      120.7 mW
static IR drop                 0.09%
DRC, router markers            0, 0
=============================  ==========================

Skew and insertion from ``make skew`` on the extracted final layout:

=======  ======  =========  =====  =====  =====  =====
corner   clock   sinks      min    mean   max    skew
=======  ======  =========  =====  =====  =====  =====
slow     clk     17,056     1.854  1.941  2.024  0.171
slow     clk     9 SRAMs    1.880  1.907  1.936  0.056
fast     clk     17,056     0.797  0.833  0.869  0.072
fast     clk     9 SRAMs    0.798  0.818  0.830  0.032
=======  ======  =========  =====  =====  =====  =====

Not checked: metal density (no fill is drawn), IR drop with the chip's real
feed points, and the kit-update ECO level.
