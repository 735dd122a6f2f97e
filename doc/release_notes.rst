Release notes
=============

Release 1.4
-----------

Release 1.4 mends the register port's handshake where ``rst_n`` alone meets
an access, and lays both levels out again. A write whose request was raised
just before ``rst_n`` fell could still be made after the reset, because the
handshake learns of the reset two ``clk_reg`` edges late and could raise its
request to the ``clk`` domain in between. A request that waited out one reset
was made after a second one that fell after it was raised. And an access
whose acknowledge the master had already seen was acknowledged again after
the reset, with ``reg_req`` sometimes already low, and a held read was made
again. The request to the ``clk`` domain now takes the clear of either reset
at once, the handshake samples the ``clk`` domain's own reset to see each
further fall, and it counts how long ``reg_ack`` has been high to know
whether the master saw it. ``doc/interface.rst`` states the outcome once,
in the ``rst_n`` paragraph of Resets, including which acknowledge counts as
seen.

Release 1.4 is commit ``11a2824``, which run r26 rebuilt from an empty
build folder to SIGNOFF PASS at both levels, with every project script
passing (``runs/r26_register_port_resets.rst``). Setup slack at the slow
corner is +0.687 ns at the frozen level and +0.526 ns at the ECO level,
hold is +0.065 ns and +0.066 ns, and the kit ECO changes 65 cells beyond
the direct replacements. The ``clk_reg`` side has 135 flops instead of 128
and synthesis gives 64,671 logic cells. The frozen level was laid out
again, so 243 of the 253 signal pins moved along their edges: the chip must
take the new LEF. Edges, layers, supply straps and feed points are
unchanged.

The bench gains 314 trials of ``rst_n`` against the handshake and a watch
of every ``clk_reg`` edge, and runs the ``USER_COMMIT`` reset sweep in full
with the new port monitor. After the release, ``7394372`` adds 80 trials
that hold an acknowledged access for 4.5 and 8.5 ``clk_reg`` cycles before
``rst_n`` falls. The sign-off's function checks passed with it on the
netlists of r26. The known limits of release 1.1 below still hold, apart
from the ECO level's setup slack.

Release 1.3
-----------

Release 1.3 mends three defects in how the ports meet a reset and lays both
levels out again. The searcher port now takes assignment words from cycle 3
after ``rst_n`` rises, as the wideband port takes samples, where it dropped
those of cycles 3 and 4. A register write under way when ``rst_n`` alone
falls is no longer made again after the reset, so a ``USER_COMMIT`` cut by
the reset never leaves the reset set pending and the registers written
again afterwards take effect. A cut write that the master still holds is
acknowledged without being made, a cut read is made after the reset, and
the port settles both from the fifth ``clk_reg`` edge after ``rst_n``
rises. The ``clk_reg`` handshake sees the ``clk`` domain's reset only
through a synchronizer, and ``make reset-crossings`` checks the RTL for
reset-domain crossings. ``doc/interface.rst`` states the outcomes, counts
reset cycles from the pin's rise and bounds the access time.

Release 1.3 is commit ``5f2593a``, which run r25 rebuilt from an empty build
folder to SIGNOFF PASS at both levels, with every project script passing
(``runs/r25_reset_ports.rst``). Setup slack at the slow corner is +0.537 ns
at the frozen level and +0.316 ns at the ECO level, hold is +0.047 ns and
+0.046 ns, and the kit ECO changes 25 cells beyond the direct replacements.
The ``clk_reg`` side has 128 flops instead of 125 and synthesis gives
64,789 logic cells. The frozen level was laid out again, so 239 of the 253
signal pins moved along their edges: the chip must take the new LEF. Edges,
layers, supply straps and feed points are unchanged.

The known limits of release 1.1 below still hold, apart from the ECO
level's setup slack.

Release 1.2
-----------

Release 1.2 keeps the RTL, the bench, the constraints and the outline of
release 1.1 and rebuilds both layouts with a corrected flow. The stages
extracted the routed wires with the vias at a tenth of the technology LEF's
resistance, the figure that the kit's settings give the estimates before
routing, and read one nominal extraction at both corners. Their slack was
therefore 0.09 ns above sign-off's, and the frozen level's last repair,
which aimed at 0.05 ns, saw nothing to do. The flow now extracts as
sign-off does and repairs the frozen level to the plan's 0.3 ns reserve
for the kit update (review row R9).

Release 1.2 is commit ``a96d723``, which run r24 rebuilt from an empty build
folder to SIGNOFF PASS at both levels, with every project script passing
(``runs/r24_extraction_reserve.rst``). Setup slack at the slow corner is
+0.432 ns at the frozen level and +0.263 ns at the ECO level (release 1.1:
+0.268 ns and +0.085 ns), hold is +0.062 ns at both, and the kit ECO
changes 27 cells beyond the direct replacements. The hand-off LEF and
Liberty are rebuilt: the pins, their layers and the supply straps are
unchanged, the antenna figures of nine pins and the obstructions follow the
rerouted nets, and the timing models take the LEF's via resistances.

The known limits of release 1.1 below still hold, apart from the ECO
level's setup slack.

Release 1.1
-----------

Release 1.1 recovers area in the RTL of three units (the regenerator, the
despreader with its finger table, and the combiner) with the function, the
ports, the register map and the throughput of release 1.0 unchanged. At
twelve fingers synthesis gives 64,929 logic cells instead of 82,844, and the
outline shrinks from 2387.07 x 1591.38 um to 2228.31 x 1485.54 um
(3,310,244 um2, 12.9% less). The changes are planned in ``doc/plan.rst``,
reviewed in ``doc/design_review.rst`` (T1 to T7) and measured in
``runs/r11_area_measurement.rst`` and ``runs/r12_area_recovery.rst``.

Release 1.1 is commit ``e9c4971``, which the release run r14 rebuilt from an
empty build folder to SIGNOFF PASS at both levels, with every project script
passing (``runs/r14_release_1_1.rst``). The commits after it change
documents, run records and the bench's ``commit`` run, which gained a second
segment for a commit in the last cycle before its decision (run r15). The
Makefile gained ``routed-equiv`` (the routed netlist against the placed
one), ``density`` (run r17) and ``antenna-gds`` (run r20), and the sign-off
configuration feeds each supply only at both ends of its TopMetal1 straps
since run r19. ``make prove`` proves the last surviving mutant of the
``--seed 2`` draw since run r22, and run r23 signed off both levels again
with it. The design files are unchanged. Beside release 1.0, the
release adds the ``settle`` bench run, which catches a mutant of the new settle test, and
proves the ECO netlist by steps (the frozen placed netlist against the RTL,
then the ECO netlist against it register by register).

Known limits of release 1.1:

* The cell count is twice the planned 33,000 (64,929 logic cells at twelve
  fingers), inside the ceiling of 66,000.
* The ECO level keeps 0.085 ns of setup slack at the slow corner, less than
  the plan's reserve of 0.3 ns. The worst path is the regenerator's merged
  pulse stage.
* No metal fill is drawn and the floorplan fences no unit, as in release
  1.0. The release's drop figure assumes a feed over every TopMetal1 strap;
  with the strap ends alone the drop is 0.620% (run r19).

Release 1.0
-----------

Release 1.0 hands over Jiujiang-PIC at two levels: the frozen block on the
installed kit, and the same block closed by ECO on the foundry's late
release. Both are signed off by the sign-off command and the project's own
scripts, and the runs are recorded in ``runs/``.

Release 1.0 is commit ``7391ac8``, the last commit of its documents. Its
design files (RTL, bench, constraints, flow, sign-off configuration and
tools) are those of commit ``8532f62``, which the release run r10 rebuilt from
a clean clone to SIGNOFF PASS at both levels. ``git checkout 7391ac8`` gives
the release; nothing depends on a tag.

Deliverables
------------

=====================================  ==================================================
deliverable                            where it is built
=====================================  ==================================================
frozen database (DEF, netlist, GDS)    ``make gds``, in ``build/jiujiang_pic/``
ECO database on the updated kit        ``make eco-gds``, in ``build/jiujiang_pic_eco/``
kit-update script and its note         ``flow/kit_update.py`` (``make kit``),
                                       ``doc/kit_update.rst``
timing and IR summaries                ``doc/timing_ir.rst`` (``make summaries`` after
                                       the whole runs)
hand-off views (GDS, LEF, Liberty,     ``make views`` for the ECO database and
netlist, SPEF, SDC)                    ``make views VIEWS_LEVEL=frozen`` for the frozen
                                       one, in ``build/views/``; LEF and Liberty of the
                                       ECO level committed in ``views/``
integration notes                      ``doc/integration.rst``
specification, interface, review       ``doc/plan.rst``, ``doc/interface.rst``,
                                       ``doc/design_review.rst``
RTL, bench and reference model         ``rtl/``, ``tb/``, ``model/``
=====================================  ==================================================

``make signoff`` rebuilds both levels from a clean checkout (frozen to GDS,
kit update, ECO to GDS, views), then runs the sign-off command on both levels
and every project script.

Known limits of release 1.0
---------------------------

* The cell count is 2.5 times the planned 33,000 (82,844 logic cells at
  twelve fingers), inside the size bound of the limits.
* No metal fill is drawn, so density rules are not checked.
* The drop figure assumes a feed over every TopMetal1 strap, which the chip's
  TopMetal2 grid must give.
* Three groups of cells are placed away from the plan's regions (long-code
  generators, register port, regenerator histories), since the floorplan
  fences no unit. Timing is met with them where they are.
