First whole sign-off of the ECO level
=====================================

The ECO level ``jiujiang_pic_eco`` was built by make from the r07 database
(kit update, ``flow/kit_eco.tcl``, GDS, views) and judged whole at
``ff655ae``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 3272 s
   ERROR faults       1 of 2 items passed, 8 s
         error banned_cell_left: the fault's build failed, which is no catch ...:
         build/jiujiang_pic_eco/final.def: no replacement cell to damage
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for jiujiang_pic_eco: run once with --record, and commit it
   figures: ... cell_area_um2=1.8875e+06 power_mw=122.37 setup_slack_ns=0.67926 hold_slack_ns=0.092241
   SIGNOFF FAIL jiujiang_pic_eco (not signed off): 31 passed; failed: faults, record

Every design check passed. Two project items failed:

* The fault ``banned_cell_left`` looked for a replacement cell as
  ``master name``, which is the netlist's order, and found none in the DEF,
  where the name comes first. Its build now damages each file in its own
  order (``ff5b24e``), and ``--only faults`` then passed both faults: the
  banned check printed ``eco-banned: FAIL`` on the damaged copy, and the
  change check ``share 12.40% is above the limit of 10.00%`` on the moved one.
* ``runs/signoff.csv`` had no row for the new level. The next whole run is
  made with ``--record``.

The ECO targets, from ``make eco-banned eco-changes`` on this build:

=======================================  ========
figure                                   value
=======================================  ========
banned instances in the DEF and netlist  0
banned instances replaced                924 (708 NAND4, 206 NOR4, 10 delay cells)
replacement cells                        1,838
resized, moved, removed                  0
buffers added                            4 (hold)
frozen standard-cell instances           100,497 (fill cells left out)
share beyond direct replacement          0.004% (limit 10%)
=======================================  ========
