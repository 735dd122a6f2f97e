Scan, reset and clock checks
============================

Every flop of Jiujiang-PIC is a scan flop with a reset. Synthesis maps the
registers to plain flops, the flow swaps each for its scan twin after the
floorplan, and stitches nine chains by location after the first global
placement. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``clk_reg``, so
that no chain crosses between the clocks. Chain ``i`` runs from ``scan_in[i]``
to ``scan_out[i]``, each through a port buffer. ``scan_en`` drives the scan
enable of every flop and the test enable of every clock gate, and
``test_mode`` takes the resets around their synchronizers straight from the
pins. No chain ends on the first stage of a synchronizer.

The sign-off command traces no chains and does not look for unknown values
after reset, so three scripts of our own cover them, together with the clock
arrivals that the tree gives. Each prints ``PASS`` or ``FAIL`` on its last line
and exits non-zero on a failure.

==============  ============================================  ==============================
make target     what it checks                                input
==============  ============================================  ==============================
``scan-sim``    every chain shifts a known pattern through    final netlist
                exactly its length on its own clock
``xcheck``      no control output is unknown after reset      RTL
``skew``        insertion delay and skew of each clock, one   final layout, slow and fast
                corner a session
==============  ============================================  ==============================

The command lines of the simulator stand in ``tools/scan_sim.sh`` and
``tools/xcheck_sim.sh``. The harnesses, the chain trace and the skew script
(``flow/skew.tcl``) are tool-neutral.

The netlists are proved by steps, with ``scan_en`` held at 0. ``equiv``
proves the placed netlist equal to the RTL, and ``routed-equiv`` proves the
routed netlist equal to that placed netlist register by register.

On the ECO level ``eco-scan-sim``, ``eco-skew`` and ``eco-equiv`` run the same
scripts on the ECO database, and two more judge the ECO targets that the
sign-off command does not measure:

================  ===========================================  ==============================
make target       what it checks                               input
================  ===========================================  ==============================
``eco-banned``    no banned master in the netlist or the DEF   ECO netlist and DEF, the kit
                                                               update's list
``eco-changes``   cells changed or added beyond the direct     frozen and ECO DEF, the ECO
                  replacements are at most 10% of the frozen   stage's replacement map
                  standard cells, with counts by kind
================  ===========================================  ==============================

The change script leaves fill cells out of both counts, because the ECO
removes and places them again, and checks every line of the replacement map:
the old cell had that banned master and is gone, and each new cell is new,
allowed, of the expected count and within 50 um of the old place. Each script
is a ``[[fault]]`` of the ECO level's configuration, on a copy of the ECO
outputs with one replacement cell turned back into a NAND4, and with every
eighth cell moved by one site.

Chain trace
-----------

``tests/scan/scan_chains.py`` reads the netlist and the Liberty views and
follows each chain backwards from ``scan_out[i]``, through buffers, inverters
and delay cells, from each scan flop's output to its scan input, until it
reaches ``scan_in[i]``. The Liberty ``test_cell`` groups name the scan input,
scan enable and scan output of each flop, so no pin names are built in. The
trace also follows each flop's clock back to a port, through the clock tree
and the clock gates, and each scan enable back to ``scan_en``.

It fails when:

* a chain meets an open or undriven net, a cell other than a scan flop or a
  buffer, another scan input port, or a flop that it has passed before;
* a flop is on two chains, or a scan flop is on none;
* a chain mixes clocks or holds a falling-edge flop;
* a scan enable or a clock gate's test enable does not come from ``scan_en``;
* the count of chains on a clock is not eight on ``clk`` and one on ``clk_reg``.

It writes the length, clock and inversion of every chain for the simulation,
and the flops of each chain in shift order (``chains.order``). The lengths
therefore come from the netlist that is simulated, not from the flow's log.

Shift simulation
----------------

``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` at 1, both
resets released and every functional input at 0. Both clocks run at 25 MHz,
``clk_reg`` 13 ns after ``clk``. Every chain shifts at once. Its input is
driven on the falling edge of its own clock and its output is sampled on the
same edge, with this pattern:

* a walking one (bit 8 of the first 16), then a walking zero (bit 24);
* alternating bits for one chain length, so that every flop holds both values;
* a hashed sequence that differs between chains, to the end of the run.

After ``n`` rising edges of its clock, a chain of length ``L`` must show pattern
bit ``n - L`` (inverted where the trace found an odd number of inversions).
Every bit from ``n = L`` on is checked, at least ``L + 288`` of them, so a chain
one flop longer or shorter fails at the walking one. The flops start
unknown, so a longer chain also shows an unknown value at ``n = L``.

Each clock stops once for 25 periods while the other runs on (``clk_reg``
after 150 edges, ``clk`` after the longest chain plus 100). A chain on the
wrong clock loses its count there and fails.

The kit's cell models have no delays without their timing blocks. The script
runs a copy with 0.1 ns on every flop output, so that a flop on a deeper
branch of the clock tree cannot take its neighbour's new value in the same
time step.

Four-state reset simulation
---------------------------

``tests/xcheck/xcheck_tb.sv`` runs the RTL in four states, from unknown
registers, with every input at a known value from time 0. Both clocks run at
their functional periods (7.2338 ns and 20 ns). After five ``clk`` cycles
``rst_n`` and ``rst_reg_n`` fall together and each rises after its minimum
length, three cycles of its own clock. Checks start three cycles of each
clock after the later release and run for 600 ``clk`` cycles (216 of
``clk_reg``), while wideband samples arrive eight in 36 cycles, one finger
assignment is sent, ``sym_ready`` toggles, and six register accesses are made.

=========================================================  =========================================
output                                                     rule, in every cycle of its clock
=========================================================  =========================================
``sym_valid``, ``sym_user``, ``sym_chan``                  0 or 1
``srch_res_valid``, ``srch_res_ant``, ``srch_res_sof``     0 or 1
``reg_ack``                                                0 or 1
``scan_out``                                               0 or 1
``sym_i``, ``sym_q``                                       known while ``sym_valid`` is 1
``srch_res_data``                                          known while ``srch_res_valid`` is 1
``reg_rdata``                                              known once a read has completed
=========================================================  =========================================

Every access must be acknowledged within 64 ``clk_reg`` cycles and at least one
read must complete. Note that ``srch_res_valid`` and ``sym_valid`` do not rise
within 600 cycles (the searcher stream starts in period 452), so the data rows
hold only for ``reg_rdata`` in this run.

Skew and insertion delay
------------------------

``flow/skew.tcl`` loads one corner's Liberty views (``SKEW_CORNER`` slow or
fast), the layout (``SKEW_INPUT``, an ``.odb`` or a DEF) and the flow's
constraints, with extracted parasitics where ``SKEW_SPEF`` names them and
estimates from placement otherwise. Clocks are propagated, or ideal with
``SKEW_CLOCKS=ideal`` for a layout without a tree. It takes the rising-edge
arrival at every register clock pin and every SRAM clock pin of each clock,
without the on-chip derates, so that early and late agree at the corner.
It reports their count, minimum, mean and maximum, and the skew (maximum
less minimum).

The script writes the report, reads it back, and fails if a clock has no
register sinks, a pin has no arrival or a row cannot be read. We compute the
spread ourselves because ``report_clock_skew`` pairs launch and capture pins,
clock gates included, and adds the derates and the uncertainty.

Results
-------

On the release 1.4 frozen layout at 12 fingers (``final.v``, 15,254 scan
flops, run r26):

=====  =======  ======  ============  ======
chain  clock    length  bits checked  result
=====  =======  ======  ============  ======
0      clk      1,889   2,179         pass
1-7    clk      1,890   2,178         pass
8      clk_reg  135     3,933         pass
=====  =======  ======  ============  ======

The trace and the shift simulation take under 10 s together, and the
four-state run passes in under a second.

Insertion delay in ns on the frozen layout of run r26, with its extracted
parasitics (each corner reads the SPEF with that corner's capacitance):

======  =======  =========  ======  =====  =====  =====  =====
corner  clock    sinks      count   min    mean   max    skew
======  =======  =========  ======  =====  =====  =====  =====
slow    clk      registers  15,119  1.582  1.658  1.749  0.167
slow    clk      SRAMs      9       1.596  1.626  1.664  0.069
slow    clk_reg  registers  135     0.482  0.484  0.487  0.005
fast    clk      registers  15,119  0.683  0.720  0.767  0.084
fast    clk      SRAMs      9       0.689  0.706  0.732  0.043
fast    clk_reg  registers  135     0.204  0.210  0.214  0.010
======  =======  =========  ======  =====  =====  =====  =====

Each check was seen to fail on a bad input:

* One scan input cut open in a copy of the netlist (chain 5, flop 1,000). The
  trace reports the open pin and 1,000 flops on no chain, and the simulation
  finds 3,422 wrong bits on chain 5 alone.
* Chain lengths given one too long (chain 3) and one too short (chain 8), and
  chains 2 and 8 given each other's clock. Each named chain fails and no
  other.
* ``sym_valid`` without its reset in a copy of the RTL. The four-state run
  reports it unknown in two cycles after reset and fails.
* A constraint file with an extra clock on ``test_mode``. The skew script
  reports that clock without register sinks and fails.
