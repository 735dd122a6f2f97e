ECO level signed off
====================

With the fault build mended (``ff5b24e``), the whole sign-off of
``jiujiang_pic_eco`` ran again on the r08 build, with ``--record`` to give
the level its row in ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed      (ports, pins, pin_order, outline, clock_tree: 0 changes)
   PASS  rebuilt      4 of 4 items passed
   PASS  drc          3 of 3 items passed, 3146 s
   PASS  faults       2 of 2 items passed, 8 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: cells_added=1842 cells_removed=924 cells_resized=0 cells_moved=0 nets_rerouted=5790
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record

The project's scripts on the same build all passed: ``eco-banned`` (0 banned
cells), ``eco-changes`` (0.004%), ``eco-equiv`` (equivalent), ``eco-scan-sim``
(all nine chains) and ``eco-skew`` (both corners).

Before and after
----------------

"Frozen on the updated kit" is the r07 layout judged with the ECO level's
views and rules (``signoff run --only slack -D build=build/jiujiang_pic``),
which shows what the wires alone cost.

=========================  ================  ===================  ================
figure                     frozen, r07       frozen, updated kit  ECO, r09
=========================  ================  ===================  ================
setup func slow / typ      +0.847 / +1.579   +0.679 / +1.568      +0.679 / +1.567
setup func fast            +1.836            +1.830               +1.830
setup shift slow / fast    +1.980 / +5.184   +1.757 / +5.113      +1.940 / +5.190
hold func slow / fast      +0.293 / +0.091   +0.289 / +0.091      +0.302 / +0.092
hold shift slow / fast     +0.293 / +0.091   +0.289 / +0.091      +0.302 / +0.092
slew, capacitance over     0, 0              not run              0, 0
static drop (worst net)    0.09%             not run              0.12%
power, workload, typical   120.7 mW          not run              122.4 mW
standard cells             100,497           100,497              101,415
banned cells               924               924                  0
replaced, new cells        \-                \-                   924, 1,838
resized, moved, removed    \-                \-                   0, 0, 0
buffers added              \-                \-                   4 (hold)
share against 10%          \-                \-                   0.004%
=========================  ================  ===================  ================

The paths that the update moved, functional mode, slow corner (worst of each
path group, slack in ns):

==============  ===============================================  ======  =======  ======
group           path                                             r07     updated  r09
==============  ===============================================  ======  =======  ======
clk             ``u_regen.u_shaper.odd_q[0][2]`` to              +0.847  +0.679   +0.679
                ``shp_u_q[26]``, 26 levels
path delay      ``u_regport.u_host.hold_addr`` to the user       +1.980  +1.757   +1.939
                code registers, 8 to 9 levels
asynchronous    ``u_rst_sync`` to the symbol FIFO resets         +3.096  +3.009   +3.011
clk_reg         ``u_regport.u_host.reg_rdata[18]`` to its pin    +8.151  +8.058   +8.060
==============  ===============================================  ======  =======  ======

The worst path lost 0.168 ns, 2.3% of the period, from wire capacitance
alone: it holds no banned cell, so the ECO did not change it. The plan
expected about 4% of a full path, and the wires of this path are short. The
register-port crossing lost 0.223 ns on the updated kit, and the ECO won most
of it back: its NOR4 ``_099858_`` took 0.659 ns with a 0.67 ns output slew
on the updated kit, and the OR2 and NOR3 that replaced it take 0.299 and
0.428 ns, with the late inputs on the NOR3. No path needed setup repair, and hold repair added four
buffers.
