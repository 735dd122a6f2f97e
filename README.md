# Jiujiang-PIC

Jiujiang-PIC is a two-antenna WCDMA uplink rake receiver with one stage of
parallel interference cancellation, for four users and a pool of twelve
fingers (`NUM_FINGERS`, 12 to 20). It takes the 30.72 Msps wideband stream of
both antennas, despreads every finger on the raw chips, regenerates and
subtracts all users' signals, despreads again on the residual and delivers the
stage-two soft symbols. It is built flat on IHP SG13G2 at 138.24 MHz (36
cycles per chip) with nine SRAM macros.

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst); the design review is
[doc/design_review.rst](doc/design_review.rst), the test plan
[doc/verification.rst](doc/verification.rst) and the reference model's notes
[doc/model.rst](doc/model.rst).

## Targets and results

Each figure names the commit and the run that gave it. A row is closed only
where the run met the target.

| target | specification | measured | run | state |
|---|---|---|---|---|
| throughput | 36 cycles per chip at most | 36 cycles per chip (`bench_cycles_per_chip`) | `.ci/run` step signoff-function, commit `8358084` | closed |
| bench on the RTL | every symbol and searcher word equal to the model | 11 of 11 runs pass | same run | closed |
| mutants | 26 of 30, 14 of 20 in control | both bars passed, 7 survivors | `.ci/run` step signoff-function, commit `8358084` | bars met, survivors open |
| cell count | about 33,000 (estimate) | 88,705 without buffers and ties at 12 fingers | synthesis, commit `543d9e2`, [runs/r01](runs/r01_first_synthesis.rst) | open: 2.7 times the estimate |
| setup at slow corner, 5% OCV, 3% uncertainty | 7.2338 ns | placed only: WNS +0.161 ns on functional paths | `.ci/run` step flow-place, commit `8358084` | placement target (-0.36 ns) met; routed timing open |
| hold at slow and fast corners | 50 ps uncertainty | not yet measured after the clock tree | | open |
| outline | 3:2, 52% starting utilization | die 2426.76 x 1617.84 um, 52.04% at the floorplan | `.ci/run` step floorplan-check, commit `8358084` | met at the floorplan |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | as set in the flow; Metal5 straps only over the SRAMs | floorplan check | partly open |
| static IR drop | 2% per rail | not yet measured | | open |
| ECO on the updated kit | no banned cell, at most 10% changed | not built yet | | open |

## What is closed and what is open

Closed: the specification, the RTL at full size, the reference model and the
bench (every symbol and searcher word bit-exact with the model in all eleven
runs), the throughput of one chip every 36 cycles, the flow through placement
on the designed floorplan, equivalence of the placed netlist with the RTL.

Open: clock trees, routing, GDS and a whole sign-off run; coverage; the
mutant survivors; the cell count against the estimate; the kit-update ECO
level. `signoff/pending` lists every sign-off item that is not met, with its
figure and cause. The block is not signed off.

The block is flat, so flat timing across a hierarchy does not apply.

## How to run

The test command, which `.ci/run` calls, is:

    bash .ci/run

It runs the model's tests, checks that the committed cases are current, runs
`signoff run signoff/jiujiang_pic.toml --only lock,design,bench,mutants`,
takes the flow through placement (`make place`), proves the placed netlist
equal to the RTL (`make equiv`), runs `signoff run --early` on the placed DEF
(`make early`) and holds the placed design to the floorplan and scan targets
(`make check`).

The project needs the installed `signoff` command, which is its sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are listed in [tools/README.rst](tools/README.rst).
Python 3.11 with numpy and pytest runs the model.

## Layout

The floorplan places the residual windows in the north row, the raw windows
in the south row and the scrambling window on the west edge of the band, with
every SRAM's pin edge facing the core.
