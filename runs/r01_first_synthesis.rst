First synthesis and the finger count
====================================

The first synthesis of the whole RTL (commit ``543d9e2``, slow corner,
``tools/synth.tcl``) was repeated with ``NUM_FINGERS`` at 12 and 20 by a
parameter override, to choose the finger count nearest the planned 33,000
cells.

===========  ========  =======================  =========  ===============
NUM_FINGERS  cells     without buffers, ties    registers  cell area (mm2)
===========  ========  =======================  =========  ===============
12           93,551    88,705                   17,185     1.554
16           99,852    94,233                   19,088     1.694
20           107,263   101,219                  21,137     1.842
===========  ========  =======================  =========  ===============

Each four fingers add about 6,300 cells and 2,000 registers, about 1,600
cells a finger against the 800 that the plan estimated. The part that does
not scale with the finger count is about 75,000 cells, against the plan's
estimate of about 20,000. The regenerator alone synthesizes to about 25,000
cells (its four 8x14 complex multipliers, the history window muxes and the
pulse adders), and the finger-indexed muxes of the lanes and the finger table
make up most of the rest.

We set ``NUM_FINGERS = 12``, which is nearest 33,000 and keeps the netlist
inside the size bound of the limits (1.5 times the ceiling of 66,000, so
99,000 cells without buffers and ties). At 20 fingers the netlist would be
2% over that bound.

Open: the design is 2.7 times the planned cell count. The plan's area and
floorplan figures rest on the old estimate; the floorplan is sized from the
synthesized area instead (52% at the floorplan).
