Port defects at reset, and release 1.3
======================================

Cause
-----

Three defects in how the ports meet a reset, all in RTL that had been frozen
since release 1.1:

* The searcher port gated ``fa_valid`` with a wake-up count for three edges
  after the reset synchronizer had released the ``clk`` domain, so words in
  cycles 3 and 4 after ``rst_n`` rose were dropped, while the wideband port
  takes its sample in cycle 3.
* ``rst_n`` cleared ``reg_ack`` and the acknowledge synchronizer, so the
  ``clk_reg`` handshake presented a request that the reset had cut again, and
  the ``clk`` domain made it after the reset. A ``USER_COMMIT`` cut that way
  left the freshly reset set pending, and the rewrite that software makes
  after ``rst_n`` was refused with ``stage_busy``.
* The handshake's state flops and the read data enable read those two
  flops, which ``rst_n`` clears at once, through logic.

Fix
---

``e52119d`` drops the wake-up count. ``01ee45c`` resets the acknowledge
synchronizer with ``rst_reg_n`` alone, leaves the clear of either reset on
the ``reg_ack`` output flop only, and lets the handshake see the ``clk``
domain's reset through ``u_main_sync``. An access under way when ``rst_n``
falls is cut: its request stays low until the ``clk`` domain is up and its
old acknowledge has fallen (the fifth ``clk_reg`` edge after ``rst_n``
rises), a cut write that the master still holds is then acknowledged without
being made, and a cut read is presented again. The ``clk`` side ignores a
request raised before or during its reset until it has seen it low.

Tests, and what they gave on the RTL of release 1.2 (``a96d723``) with the
new bench:

===================================  ========================================================
test                                 release 1.2 RTL
===================================  ========================================================
assignment words from cycle 3 after  every case run fails; ``workload`` at searcher word 5120
each reset (``0538437``,             (chip 2560), ``reset_clk`` in segment 1 at chip 2817
``aa67652``)                         after its ``rst_n``, where the dropped fingers join
``USER_COMMIT`` cut by ``rst_n`` in  14 of 28 trials lose the rewrite (cycles 0 to 5 and 7,
every ``clk_reg`` cycle, then the    ``STATUS`` reads 4); 19 write trials of the ``rst_n``
rewrite (``reset_reg``)              sweep read the written value; 89 errors
``make reset-crossings``             8 violations: ``idle``, ``orphan``, ``req_flag`` and
(``ad7d87e``)                        ``reg_rdata`` read ``reg_ack`` and ``u_ack_sync``
===================================  ========================================================

The same ``reset_reg`` and ``reset_clk`` fail on that RTL at 20 fingers
(``make sim FINGERS=20``), and pass on the mended RTL, as does ``workload``.
The mended RTL passes all twelve runs at 12 fingers.

The mended RTL moved the mutant draw. Of its five survivors, one finger's
pending flag without a reset was answered by ``reset_clk`` (every finger is
assigned again after its reset), ``x_chip`` without a reset and the
bypassed ``rst_reg_n`` synchronizer are argued equivalent at the ports in
``doc/verification.rst`` (the latter also run: all twelve runs pass with it
in a copy of the RTL), and the other two are proved by ``make prove`` as
before.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` ran at ``5f2593a`` in a clean clone
from an empty build folder, from 23:13 to 00:53 UTC (100 minutes). Both
final DEFs equal those of a build of the same RTL and flow in the working
folder (same SHA-256). CI ran beside it, 13 of 13 steps at ``5f2593a``,
and again at ``77edee6``, with the records and documents of this run, alone
(13 of 13 in 9 min 14 s).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2599 s
   SIGNOFF PASS jiujiang_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   reset_crossings: PASS; clk: 852 registers (16127 bits), 852 not cleared by rst_reg_n checked; ...
   5 of 5 proofs passed                            (make prove)
   PASS  drc          3 of 3 items passed, 2838 s
   SIGNOFF PASS jiujiang_pic_eco: 32 passed; not applicable: levels, record
   replaced banned instances       619             (make eco-changes)
   changed or added                 25
   share                         0.03%  (limit 10.00%)

``check`` (0 failed), ``equiv``, ``routed-equiv``, ``scan-sim``, ``xcheck``,
``skew``, ``prove`` and ``reset-crossings`` passed at the frozen level, and
``eco-banned``, ``eco-changes``, ``eco-equiv``, ``eco-scan-sim`` and
``eco-skew`` at the ECO level. The run ended with exit 0.

=======================================  ============  ============  ============  ============
figure                                   r24 frozen    r25 frozen    r24 ECO       r25 ECO
=======================================  ============  ============  ============  ============
setup, func, slow corner                 +0.432 ns     +0.537 ns     +0.263 ns     +0.316 ns
setup, func, typical corner              +1.640 ns     +1.664 ns     +1.600 ns     +1.630 ns
hold, worst (fast corner)                +0.062 ns     +0.047 ns     +0.062 ns     +0.046 ns
logic cells, registers                   64,929        64,789        the same      the same
                                         15,243        15,240
placed cells                             79,893        81,193        80,524        81,830
cell area                                1.576 mm2     1.582 mm2     1.580 mm2     1.586 mm2
utilization after routing                62.5%         62.7%         62.7%         62.9%
drop, worst rail                         0.611%        0.579%        0.620%        0.587%
power on the workload, typical corner    106.8 mW      106.4 mW      108.2 mW      107.8 mW
changed beyond direct replacement                                    27            25
lines, branches covered                  99.65%        99.38%        the same      the same
                                         99.15%        98.88%
mutants, all and control                 29 of 30      28 of 30      the same      the same
                                         19 of 20      18 of 20
bench time (``rtl_simulation_s``)        35.5 s        12.9 s        34.0 s        12.9 s
=======================================  ============  ============  ============  ============

Worst setup path, functional mode, slow corner: from
``u_regen.u_shaper.win_taps[34]`` to ``shp_u_i[8]`` at both levels (26
logic levels). The kit update costs that stage 0.221 ns. The kit ECO
replaced 619 banned cells by 1,233 and changed 25 more, two resized cells
and 23 hold buffers. The worst hold path is the input ``srch_fa_data[7]``
into its pin register. The bench took 12.9 s at each level, where r24 took
35.5 s and 34.0 s on a machine shared with other runs.

The frozen level was laid out again, so ``place_pins`` put 239 of the 253
signal pins at new positions along their edges. Edges, layers, supply
straps and feed points are those of release 1.2 (``5be94a6``). The
committed LEF and Liberty equal the run's (``rebuilt``, 4 of 4).

After the run, on the same layouts:

* ``make antenna-gds`` on both levels' GDS of r25 (4 threads each, from
  00:26 to 00:48 UTC): 0 markers in 31 rule categories at each level.
* ``make density`` on the ECO GDS of the working folder's build, whose DEF
  equals r25's (4 threads, 10 minutes): the same rules violated as in r24,
  with every layer within 0.11 points of r24 (``doc/integration.rst``).

The interface's new timing statements were measured with a probe added to
a copy of the bench for the purpose and not committed. Over 1,295 accesses
in ``workload``, ``commit``, ``ready``, ``reset_clk`` and ``reset_reg``,
each at least 200 ns from a reset, an access was made at most 41.7 ns after
the first ``clk_reg`` edge at which ``reg_req`` was high (the bound is one
``clk_reg`` cycle plus five ``clk`` cycles, 56.2 ns) and ``reg_ack`` rose at
most 60.0 ns after it (bound 80 ns). In ``reset_reg`` every access cut by
``rst_n`` was settled at the fifth ``clk_reg`` edge after ``rst_n`` rose
(120 cases), and the port took a request waiting across ``rst_reg_n`` at
the sixth edge after ``rst_reg_n`` rose (32 cases).

Not run: the frozen layout read on the updated kit alone as a sign-off
level. Not checked by the bench: ``rst_n`` falling in the ``clk_reg`` cycle
after the last edge at which ``reg_req`` and ``reg_ack`` are both high,
which the ``USER_COMMIT`` sweep leaves out because the port monitor reports
the reset's own clearing of ``reg_ack`` there.
