Second whole sign-off
=====================

After the first sign-off (r04) the macro halo went from 2.0 to 2.5 um and the
reserved assignment bits were listed as unread inputs. The layout was built
again from commit ``896bbfa`` (86,833 cells after synthesis, 17,181 registers)
in 2 min 40 s, and judged by a whole ``signoff run --record``, which took
62 min and 9.2 GB in its largest process. The DRC deck's first extra rule set
alone ran 50 min on one core.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3728 s
   PASS  slack        39 of 39 items passed, 290 s
   PASS  crossings    8 of 8 items passed, 371 s
   FAIL  gatesim      6 of 22 items passed, 1128 s
           fail final/test=workload: fails from seed1, ones: BENCH FAIL, after: ERROR
           searcher word 0 (segment 0, chip 0): got sof 1 ant 0 c73413f3, expected sof 1
           ant 0 00000405 (cycle 0)
   SIGNOFF FAIL jiujiang_pic (not signed off): 28 passed; failed: gatesim

==========================  ============  ============
figure                      r04           r05
==========================  ============  ============
cells after synthesis       83,786        86,833
setup slack, func slow      +0.662 ns     +0.847 ns
setup slack, shift slow     +2.255 ns     +1.980 ns
hold slack, worst (fast)    +0.065 ns     +0.091 ns
hold slack, slow            +0.235 ns     +0.293 ns
clock latency (slow)        \-            2.056 ns
clock skew                  \-            0.153 ns
port register skew          \-            0.052 ns
cell area                   1.849 mm2     1.881 mm2
utilization                 62.4%         62.7%
router markers              0             0
DRC markers                 6 (NW.b1)     0
power (workload, typical)   111.4 mW      120.7 mW
static IR drop              \-            0.09%
checks failed               8             1
==========================  ============  ============

The NW.b1 markers are gone, with the nearest row beside an SRAM 2.56 um from
it. Hold into the SRAMs, read from the sign-off parasitics in a session of our
own, is +0.151 ns at the fast corner and +0.449 ns at the slow one over all
371 timed SRAM inputs, and the read-data flops keep +0.922 ns of setup at the
slow corner. The bench, coverage (99.6% of lines, 99.1% of branches), mutants
and the comparison with the RTL pass on this commit.

The project's own scripts pass on the same build: the scan shift through all
nine chains (9 s), the four-state reset run (1 s) and the skew script (clk
1.854 to 2.024 ns at the slow corner, 0.797 to 0.869 ns at the fast one, the
SRAM clock pins inside both ranges).

What still fails
----------------

gatesim fails on the synthesized and the final netlist alike, from some
random starts and from all ones. Every failing run reports searcher word 0
and symbol 0 "at cycle 0" and "cycle 1", with the start state's values, and
each later word is then compared with the one before it. The bench takes
``srch_res_valid`` and ``sym_valid`` in the first two cycles, before
``rst_n`` has acted, where the RTL runs start from zeros and show nothing.
This is a fault of the bench, listed in ``signoff/pending``.

The supplies are fed over all their TopMetal1 pin shapes, as a block in the
chip is. The 0.09% drop says little until the chip's own feed points are known.

Checks of the flow seen failing
-------------------------------

On this build's final database, the flow's own checks were run once on a
bad input each:

- ``require_sram_clocks`` with a limit of 0.01 ns stops on eight of the nine
  SRAMs, which lie 11 to 48 ps ahead of their read-data flops.
- ``require_constrained`` with the output delay of ``sym_valid`` removed
  stops and names ``sym_valid``; the unloaded reserved inputs alone pass.
- ``flow/gds.py`` with the 256x16 SRAM's layout left out stops with ``no
  layout for 1 cells, such as RM_IHPSG13_1P_256x16_c2_bm_bist`` and exit 1,
  and writes no GDS.
