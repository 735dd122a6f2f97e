Register port against rst_n, and release 1.4
============================================

Cause
-----

Three defects remained in the ``clk_reg`` handshake of release 1.3 where
``rst_n`` alone meets a register access:

* The handshake learns of ``rst_n`` through ``u_main_sync``, two
  ``clk_reg`` edges after the fall. A request taken in those edges raised
  the request flag after the fall, at times after the ``clk`` domain had
  left its reset, whose stale-request filter then took it as new. A write
  raised up to about 4 ns before the fall was made after the reset, and a
  cut ``USER_COMMIT`` left the reset set pending.
* A request that waited out one cut in the idle state carried no record of
  a second ``rst_n`` that fell after it was raised, and was made after that
  second reset.
* At the end of a cut, an access that had been acknowledged before the
  reset was acknowledged again if a write, and presented again if a read,
  whenever the master still held ``reg_req``. ``reg_ack`` could rise with
  ``reg_req`` already low, and a held read reloaded ``reg_rdata``.

Fix
---

``07cb60d`` gives the request flag the clear of either reset, like
``reg_ack``, so it is low from the moment ``rst_n`` falls. It adds a
two-flop synchronizer of the ``clk`` domain's own reset
(``u_main_reset_sync``): a request waiting in a cut is cut too when that
reset is seen after the request was seen with the domain out of reset. It
counts the edges that ``reg_ack`` has been high, so at the start of a cut
an age of four means that ``reg_ack`` was high at an edge before the fall,
and the access waits in a new state until the master lets go. ``3385dfe``
mends a hang that the bench found in the first version: a master that let
go for exactly one edge at the start of a cut. ``doc/interface.rst`` states
the outcome once, in the ``rst_n`` paragraph of Resets.

Tests, and what they gave on the RTL of release 1.3 (``996fc02``) with the
bench of ``1b61fe4``:

===================================  ========================================================
trials in ``reset_reg``              release 1.3 RTL
===================================  ========================================================
late commit: ``USER_COMMIT`` raised  33 of 128 fail: ``STATUS`` reads 4 after the rewrite
0.1 ns after an edge, ``rst_n`` 0    and the rewrite is ignored (9 also acknowledged at edge 6)
to 3.75 ns later, eight ``clk``
phases
late write: ``NCO_FREQ`` and         35 of 64 fail: the register reads the written value
``USER_CODE`` cut 0.1 to 0.4 ns      after the reset (20 also acknowledged at edge 6)
after the request
two resets: commit raised after      8 of 42 fail: ``STATUS`` 4, acknowledge at edge 6, 8
edge 2, 3 or 4 of one ``rst_n``,     or 9
second ``rst_n`` 0 to 35 ns later
held over ``rst_n``: access          46 of 80 fail: ``reg_ack`` given again (24 writes),
acknowledged and kept up, ``rst_n``  seven times with ``reg_req`` low (also reported by the
21 or 30 ns later, release after     port monitor), the next read of ``ID`` returning 0,
edge 0 to 8 or 40                    a held read made again
===================================  ========================================================

With the mended RTL all of these pass. The USER_COMMIT sweep runs the trial
that the old port monitor made it skip (30 trials). The port watch allows
``reg_rdata`` to change with ``reg_ack`` low only for a read cut by
``rst_n`` in the two cycles before its acknowledge (2 such reads in
``reset_reg``), which the interface states as the one exception, because a
synchronous handshake learns of the reset too late to hold the data back.
Two deliberate faults in a scratch copy of the handshake showed that the
watch fails outside that rule.

Early runs
----------

Two whole runs were started on earlier commits and stopped: one at
``07cb60d`` (the first version of the fix), stopped during its frozen DRC
once the bench had found the hang that ``3385dfe`` mends, and one at
``a3c0891``, stopped after a few minutes because the committed views were
still those of release 1.3, which the ECO level's rebuilt check would have
failed. Before the first was stopped, ``signoff run --only crossings,timing``
on its frozen layout passed (crossings 9 of 9 with the new synchronizer
listed, setup +0.395 ns at the slow corner, hold +0.068 ns). ``11a2824``
commits the views and pictures built from an empty build folder at
``a3c0891``: 243 of the 253 signal pins moved along their edges, none
changed edge or layer, and the feed points are unchanged.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran at ``11a2824`` in a clean
clone from an empty build folder, from 03:24 to 05:30 UTC (126 minutes,
with CI and other runs beside it). Both final DEFs equal those of a build of
the same RTL and flow in the working folder (same SHA-256), and the GDS
files have the same geometry. CI passed 13 of 13 steps at ``c07caf6`` (the
RTL of ``a3c0891`` but for two comments) and at ``7394372``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3168 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   reset_crossings: PASS; clk: 852 registers (16127 bits), 852 not cleared by rst_reg_n checked;
     clk_reg: 24 registers (135 bits), 20 not cleared by rst_n checked
   5 of 5 proofs passed                            (make prove)
   PASS  drc          3 of 3 items passed, 3626 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record
   replaced banned instances       643             (make eco-changes)
   changed or added                 65
   share                         0.08%  (limit 10.00%)

``check`` (0 failed), ``equiv``, ``routed-equiv``, ``scan-sim``, ``xcheck``,
``skew``, ``prove`` and ``reset-crossings`` passed at the frozen level, and
``eco-banned``, ``eco-changes``, ``eco-equiv``, ``eco-scan-sim`` and
``eco-skew`` at the ECO level. No target of the run failed.

=======================================  ============  ============  ============  ============
figure                                   r25 frozen    r26 frozen    r25 ECO       r26 ECO
=======================================  ============  ============  ============  ============
setup, func, slow corner                 +0.537 ns     +0.687 ns     +0.316 ns     +0.526 ns
setup, func, typical corner              +1.664 ns     +1.745 ns     +1.630 ns     +1.719 ns
setup, shift, slow corner                +1.910 ns     +2.063 ns     +1.726 ns     +1.794 ns
hold, worst (fast corner)                +0.047 ns     +0.065 ns     +0.046 ns     +0.066 ns
logic cells, registers                   64,789        64,671        the same      the same
                                         15,240        15,254
placed cells                             81,193        80,022        81,830        80,710
cell area                                1.582 mm2     1.580 mm2     1.586 mm2     1.585 mm2
utilization after routing                62.7%         62.7%         62.9%         62.8%
drop, worst rail                         0.579%        0.602%        0.587%        0.610%
power on the workload, typical corner    106.4 mW      107.0 mW      107.8 mW      108.4 mW
banned cells replaced, by                                            619, 1,233    643, 1,266
changed beyond direct replacement                                    25            65
lines, branches covered                  99.38%        99.39%        the same      the same
                                         98.88%        98.77%
mutants, all and control                 28 of 30      28 of 30      the same      the same
                                         18 of 20      18 of 20
bench time (``rtl_simulation_s``)        12.9 s        21.3 s        12.9 s        21.1 s
=======================================  ============  ============  ============  ============

Worst setup path, functional mode, slow corner: at the frozen level from
the scrambling window's ``A_DOUT[10]`` into ``u_chipbuf.code_rdata[10]``
(+0.687 ns), at the ECO level from ``u_chipbuf.res_dout_q[3][21]`` to
``u_regen.u_rmw.regen_wr_data1[18]`` (+0.526 ns). The regenerator's pulse
stage, the worst path of r25, is no longer the worst at either level. The
kit ECO replaced 643 banned cells by 1,266 and added 65 hold buffers, with
no cell resized or moved. The worst hold path is the input
``reg_wdata[23]`` into its pin register at the fast corner (+0.065 ns
frozen, +0.066 ns ECO). The bench took 21.3 s and 21.1 s, where r25 took
12.9 s: ``reset_reg`` runs 141,216 cycles instead of 40,245, and the
machine was shared with CI and the antenna runs. The budget is 40 s.

After the run, on the same layouts (the working folder's GDS, of the same
geometry):

* ``make antenna-gds`` on both levels (4 threads each, 03:46 to 04:10 UTC):
  0 markers in 31 rule categories at each level.
* ``make density`` on the ECO GDS (4 threads, 11 minutes): the same rules
  violated as in r25, with every layer within 0.3 points of r25
  (``doc/integration.rst``).
* ``signoff run --only lock,design,bench,gatesim,coverage,mutants`` at the
  frozen level and ``--only lock,design,bench,gatesim`` at the ECO level,
  at ``7394372`` on r26's netlists, with the held-over trials extended to
  4.5 and 8.5 cycles of hold: all passed (bench 16 of 16, gatesim 24 of
  24 at each level, coverage 99.39% of lines and 98.90% of branches,
  mutants 28 of 30 and 18 of 20 with the four survivors of r26, bench
  22.2 s). The held-over trials are 160 instead of 80, and ``reset_reg``
  runs 154,683 cycles.

Not run: the frozen layout read on the updated kit alone as a sign-off
level. Not checked by the bench: two pulses of ``rst_n`` so close that the
``clk`` domain is not out of reset at a ``clk_reg`` edge between them,
which the interface counts as one.
