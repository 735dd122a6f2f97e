# Jiujiang-PIC

Jiujiang-PIC is a two-antenna WCDMA uplink rake receiver with one stage of
parallel interference cancellation, for four users and a pool of twelve
fingers (`NUM_FINGERS`, 12 to 20). It takes the 30.72 Msps wideband stream of
both antennas, despreads every finger on the raw chips, regenerates and
subtracts all users' signals, despreads again on the residual and delivers the
stage-two soft symbols. It is built flat on IHP SG13G2 at 138.24 MHz (36
cycles per chip) with nine SRAM macros.

![Routed layout](doc/layout.png)

The residual windows sit in the north row, the raw windows in the south row
and the scrambling window on the west edge of the band, each SRAM with its pin
edge facing the core. The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the design review is
[doc/design_review.rst](doc/design_review.rst), the test plan
[doc/verification.rst](doc/verification.rst), the reference model's notes
[doc/model.rst](doc/model.rst) and the scan and sign-off scripts' notes
[doc/dft.rst](doc/dft.rst).

## Targets and results

Each figure names the commit and the run that gave it; the runs are in
[runs/runs.rst](runs/runs.rst).

| target | specification | measured | commit, run | state |
|---|---|---|---|---|
| main clock, setup at slow corner, 5% OCV, 3% uncertainty | 7.2338 ns | +0.847 ns (func), +1.980 ns (shift) | `e051e57`, r06 whole sign-off | met |
| hold, slow and fast corners, 50 ps | no negative slack | +0.091 ns fast, +0.293 ns slow | `e051e57`, r06 | met |
| register clock 50 MHz, scan shift 25 MHz | both modes timed | func and shift, 39 of 39 slack items | `e051e57`, r06 | met |
| port budgets | searcher 4.70, wideband 3.25, symbol 2.90, register 10.0 ns | sdc 23 of 23, clocks 16 of 16 (port register skew 0.052 ns) | `e051e57`, r06 | met |
| throughput | 36 cycles per chip at most | 36 (`bench_cycles_per_chip`) | `e051e57`, r06 | met |
| outline | 3:2, 52% starting utilization | die 2387.07 x 1591.38 um (3.799 mm2), core 2356.32 x 1561.14 um (3.679 mm2); 52% at the floorplan, 62.7% after the tree and repairs | `e051e57`, r06 and the floorplan check | met |
| macro pin edges | facing the core | all nine, keep-outs in front | floorplan check, r06 | met |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as required; Metal5 straps only over the SRAMs (see below) | r06, floorplan check | met, with the note below |
| static IR drop | 2% per rail | 0.09% (fed over all TopMetal1 pins) | `e051e57`, r06 | met on that feed |
| DRC, LVS, antennas, routing | no marker | 0 DRC, LVS 11 of 11, 0 antenna, 0 router markers | `e051e57`, r06 | met |
| gate-level runs | every run on both netlists from random and all-ones starts | 22 of 22 | `e051e57`, r06 | met |
| coverage | 90% lines and branches | 99.6% lines, 99.1% branches | `e051e57`, r06 | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (with `--seed 2`: 27 and 19) | `e051e57`, r06; seed 2 on `572b822` | met |
| cell count | about 33,000 (estimate) | 82,844 logic cells, 86,833 in all | `e051e57`, r06 size check | open: 2.5 times the estimate |
| kit-update ECO | no banned cell, at most 10% changed | not built | | open |

The level is signed off: the whole `signoff run` of r06 ended in
**SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults and record
not applicable), on a layout that `make signoff` rebuilt from an empty build
folder, and the project's own scripts passed on it. The kit-update ECO level,
which the statement of work also asks for, is not built yet.

## What is closed and what is open

Closed: the specification and its review, the RTL at full size, the bit-exact
reference model and the self-checking bench (every symbol and searcher word in
eleven runs), coverage and mutants, the flow from RTL to GDS with scan, clock
trees, routing and an ECO stage, the whole sign-off of the level in both
modes at both corners (r06, SIGNOFF PASS), and the project's own scan-shift,
four-state and skew scripts.

Open:

- The kit-update ECO level (`jiujiang_pic_eco`) is not built.
- The cell count is 2.5 times the planned 33,000 (the regenerator alone is
  about 25,000 cells; see [runs/r01](runs/r01_first_synthesis.rst)). The
  netlist is inside the size bound of the limits.
- The grid has Metal5 straps only over the SRAMs. The band needs none (the
  rails drop 26 uV between TopMetal1 straps) and keeps Metal5 for the long
  nets. The plan gives the figures under Power grid.
- The IR figure feeds the grid over every TopMetal1 pin; the chip's real feed
  points are not known yet.
- No metal fill is drawn, so density rules are not checked.
- Mutant survivors and what no run reaches are listed with reasons in
  [doc/verification.rst](doc/verification.rst).

The block is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit `1a3e92b`. After it, an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

## How to run

The test command, which `.ci/run` calls, is:

    bash .ci/run

It runs the model's tests, checks that the committed cases are current, runs
`signoff run signoff/jiujiang_pic.toml --only lock,design,bench,coverage,mutants`,
takes the flow through placement (`make place`), proves the placed netlist
equal to the RTL (`make equiv`), runs `signoff run --early` on the placed DEF
(`make early`) and holds the placed design to the floorplan and scan targets
(`make check`). It ends with a line giving the passed and failed steps.

`make signoff` rebuilds the level from a clean build folder to GDS and runs
the whole sign-off and the project's own scripts (`make check`, `make equiv`,
`make scan-sim`, `make xcheck`, `make skew`). `make gds` stops at the GDS and
`make picture` draws the layout picture.

The project needs the installed `signoff` command, which is its sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are listed in [tools/README.rst](tools/README.rst).
Python 3.11 with numpy and pytest runs the model (`model/requirements.txt`).
