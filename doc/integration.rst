Integration notes
=================

Jiujiang-PIC is one flat hard block on IHP SG13G2, clocked at 138.24 MHz, and
the chip carries six instances, one per sector. These notes are for the chip
team. The views named here come from ``make views`` (ECO database, on the
updated kit) or ``make views VIEWS_LEVEL=frozen``, and the figures from the
whole sign-off of release 1.4, run r26 in ``runs/`` (both levels in one
``make signoff``).

Outline and pins
----------------

The block is a 3:2 rectangle of 2228.31 by 1485.54 um (3.310 mm2), with the
core about 15 um inside the die on each side. Every signal pin sits on the die
edge of its interface, and the macro pin edges face the core.

=====  =========  ==============================================================  ====
edge   layer      pins                                                            count
=====  =========  ==============================================================  ====
west   Metal3     ``wb_*`` (two antennas of 16-bit I/Q, valid), ``clk``,           87
                  ``rst_n``, ``scan_in``, ``scan_out``, ``scan_en``,
                  ``test_mode``
north  Metal2     ``srch_res_*`` (35) and ``srch_fa_*`` (33)                        68
east   Metal3     ``sym_*`` (21), ``reg_*`` (75), ``clk_reg``, ``rst_reg_n``        98
=====  =========  ==============================================================  ====

``doc/interface.rst`` gives every port, its width and its protocol.

Signals use Metal1 to Metal5 only. The grid uses Metal5 over the SRAMs and
TopMetal1 everywhere, and TopMetal2 is left entirely to the chip, which may
route over the whole block on it.

Power
-----

``VDD`` and ``VSS`` are TopMetal1 straps that run north to south over the core
in pairs every 75.6 um (32 shapes of ``VDD``, 35 of ``VSS``). They are the
block's supply pins. Sign-off feeds each supply only at both ends of its 29
full-height straps, 1.1 um inside the strap's end near the north and south
edges, so the chip must join every full-height strap at least there, by
TopVia2 from TopMetal2 straps that run east to west along both edges.
TopMetal2 over the rest of the block is then free for the chip's routing.
With that feed the ECO level drops 0.610% on ``VDD`` and 0.595% on ``VSS``
(7.32 mV at most, on the workload, run r26), and the frozen level 0.602%
(7.22 mV).
Straps joined at more points drop less (0.089% when fed along their whole
length, r17). The specification's 2% per rail is shared between the levels,
since their drops add, so the chip's own grid may take the rest. The drop
rests on the SRAMs' abstract supply pins, so it is an estimate inside the
macros.

The block draws 107.0 mW on the workload at the typical corner on the
installed kit and 108.4 mW on the updated kit (r26), of which 22 mW to
23 mW is the clock trees, so six instances need about 0.65 W.

Fill and density
----------------

The block carries no fill, so the chip is filled with the block in it. ``make
density`` runs the kit's density rules on the hand-off GDS. On the ECO
level's GDS of the r26 layout it gave:

==========  =======  ===========
layer       density  kit's range
==========  =======  ===========
Activ       34.32%   35 to 55%
GatPoly     21.32%   15% or more
Metal1      29.60%   35 to 60%
Metal2      12.94%   35 to 60%
Metal3      14.25%   35 to 60%
Metal4      11.40%   35 to 60%
Metal5       6.29%   35 to 60%
TopMetal1    5.69%   25 to 70%
TopMetal2    0.00%   25 to 70%
==========  =======  ===========

No maximum is exceeded, over the block or in any window. The minimums of
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2 over the whole block (rules
AFil.g, M1.j to M5.j, TM1.c and TM2.c) and of Metal2 to Metal5 in 800 um
windows (M2Fil.h to M5Fil.h, 15 markers each) are left to the chip's fill.
Fill beside the block's wires adds coupling that the sign-off's extraction did
not include, and the ECO level has +0.526 ns of setup slack at the slow corner
to absorb it.

Antennas
--------

The abstract gives every signal pin its antenna figures (gate and diffusion
areas, partial metal and cut areas, and the largest cumulative ratios), so
the chip's router can judge the wires that it adds to the block's pins.
Inside the block the sign-off's antenna check passed at both levels, and
``make antenna-gds`` (the kit's antenna rules on the GDS, in a copy that
counts a driver only from the layer at which it joins a gate's net) gave no
marker at either level on the GDS of run r26.

Clocks
------

``clk`` (138.24 MHz) and ``clk_reg`` (50 MHz) are asynchronous to each other
and meet only in the register port, through two-flop synchronizers. Each has
its own tree inside the block, and the chip's tree balances to the
insertion delay below.

Insertion delay over all registers of each clock, from ``make skew`` and
``make eco-skew`` on the extracted layouts (mean, and the spread from the
earliest to the latest register, in ns):

=======  ========  ======  ======  ======  ======
level    clock     slow    skew    fast    skew
=======  ========  ======  ======  ======  ======
frozen   clk       1.726   0.177   0.771   0.076
frozen   clk_reg   0.445   0.006   0.196   0.006
ECO      clk       1.819   0.170   0.810   0.073
ECO      clk_reg   0.451   0.006   0.198   0.007
=======  ========  ======  ======  ======  ======

The ECO level keeps the frozen trees cell for cell, and its clock wires are
slower only by the kit's higher capacitance. The nine SRAM clock pins lie
within the register spread at both corners. The mean arrival at the port
registers, which the port budgets count from, is in ``doc/timing_ir.rst``.

Port budgets
------------

The block registers every port in a flop next to its pin, and the budgets
count from the mean clock arrival at those flops. The neighbours' delays are
the specification's:

================  =========  ===================================================
port group        budget     meaning for the chip
================  =========  ===================================================
``wb_*``          3.25 ns    the chip's source may use 3.25 ns of the period
``srch_*``        4.70 ns    the searcher registers neither end and may use
                             4.70 ns in each direction
``sym_*``         2.90 ns    the consumer of symbols and ``sym_ready`` has
                             2.90 ns
``reg_*``         10.0 ns    half the ``clk_reg`` period on each side
``scan_*``        2.0 ns     the tester's budget, at 25 MHz shift
================  =========  ===================================================

``rst_n`` and ``rst_reg_n`` are asynchronous and bounded by a 7.2 ns maximum
delay to their synchronizers. Every budget is met at every corner with the
slack listed in ``doc/timing_ir.rst``.

Resets and the register port
----------------------------

Both resets are active low, asserted at once and released through a
synchronizer in their own domain. The minimum pulse is three cycles of the
domain's clock (``rst_n``: ``clk``, ``rst_reg_n``: ``clk_reg``). Either may be
pulsed alone. ``rst_reg_n`` alone leaves the ``clk`` domain running and the
master repeats the access that was cut. ``rst_n`` alone resets every
register of the ``clk`` domain, and software writes the registers again
after it. A write raised before the fall is never made after the reset (two
pulses that no ``clk_reg`` edge separates count as one, and a pulse that no
``clk_reg`` edge sees may not count), an acknowledge that the master has
seen is not given again, and a request raised during the reset waits until
the fifth ``clk_reg`` edge after ``rst_n`` rises. A master may hold
``reg_req`` as long as it likes after ``reg_ack``.
No port accepts a transfer while the logic behind it is in reset, and
``doc/interface.rst`` gives the outcome of an access that meets a reset.

Scan
----

Full scan, with nine chains stitched by location: chains 0 to 7 on ``clk``
with 1,889 or 1,890 flops each and chain 8 on ``clk_reg`` with 135. ``scan_en`` selects
shift and opens the clock gates, and ``test_mode`` routes each reset pin past
its synchronizer. Shift runs at 25 MHz with the resets held high.
``doc/dft.rst`` gives the chain order and the shift test.

Views
-----

==============================  ==============================================
view                            use
==============================  ==============================================
``jiujiang_pic.gds``            the block's layout, merged with the kit's cells
                                and SRAMs
``jiujiang_pic.lef``            abstract for placement and routing: pins on
                                their edges and layers, supply pins on
                                TopMetal1, obstructions up to TopMetal1
``jiujiang_pic_slow.lib`` etc.  timing model per corner, written with that
                                corner alone and no driving cell, so the chip
                                adds its own drivers
``jiujiang_pic.v``              netlist, with the scan chains stitched
``jiujiang_pic_CORNER.spef``    parasitics per corner, with the technology
                                LEF's via resistances; the kit's rules are
                                nominal, and the slow and fast files take
                                their capacitance times 1.12 and 0.88, as
                                sign-off does
``jiujiang_pic_func.sdc``,      stand-alone SDC of each mode: clocks,
``jiujiang_pic_shift.sdc``      uncertainties, port budgets with their
                                reference pins, derates, exceptions
==============================  ==============================================

The LEF and the three Liberty files of the ECO level are committed in
``views/``. The rest is built.

Floorplan and data flow
-----------------------

.. image:: units.png
   :width: 960

The picture shows the ECO placement with each cell coloured by unit (by name
for a fifth of the cells, by the nets they share for most of the rest; the
grey dots are the scan-enable tree). The residual banks line the north edge
and the raw banks the south edge, the scrambling window sits on the west
edge, and every pin edge of a macro has its own strip of buffer flops. The
carrier extractor is in the west next to the wideband pins, the searcher port
in the north gap between the residual banks, the stage-two lanes under the
residual banks and the stage-two combiner and symbol output in the east, so
the main data flow runs west to east as planned. The placer did not follow
the plan for three groups, which have no fences: the long-code generators
lie in the south centre beside the raw banks rather than in the west, the
register port in the south centre rather than in the east, and the
regenerator's user histories in the south-east corner.
