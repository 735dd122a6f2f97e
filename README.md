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

## Releases

Release 1.3, commit `5f2593a`, is the signed-off release: run r25 rebuilt it
from an empty build folder to SIGNOFF PASS at both levels, with every project
script passing ([runs/r25](runs/r25_reset_ports.rst)). It mends three port
defects at reset. The searcher port takes assignment words from cycle 3 after
`rst_n` rises, where it dropped those of cycles 3 and 4. A register write cut
by `rst_n` alone is never made after the reset, so a cut `USER_COMMIT` no
longer leaves the reset set pending and the rewrite that follows takes effect.
The `clk_reg` handshake sees the `clk` domain's reset only through a
synchronizer. Both levels were laid out again: the frozen level keeps
+0.537 ns of setup slack at the slow corner and the ECO level +0.316 ns.
Signal pins moved along their edges (edges, layers and supply straps are
unchanged), so the chip takes the new LEF. The commits after `5f2593a`
change documents, run records, the tools notes and the summaries' run label
only.

Release 1.2, commit `a96d723`, has the RTL of release 1.1 and a flow that
extracts the routed wires as sign-off does, with the frozen level repaired to
the plan's 0.3 ns reserve for the kit update
([runs/r24](runs/r24_extraction_reserve.rst)).

Release 1.1, commit `e9c4971`, recovered area in the RTL with the function
unchanged: 64,929 logic cells at 12 fingers instead of 82,844, and a die of
3.310 mm2 instead of 3.799 mm2 ([runs/r11](runs/r11_area_measurement.rst),
[runs/r12](runs/r12_area_recovery.rst),
[runs/r13](runs/r13_release_1_1_signoff.rst)). Run r14 signed it off at both
levels ([runs/r14](runs/r14_release_1_1.rst)), and runs r16, r17, r19, r21
and r23 signed off both levels again with the same layouts, as the bench,
the project's scripts and the mutant proofs grew
([runs/runs.rst](runs/runs.rst)). Release 1.0 is commit `7391ac8` (its
design files are those of `8532f62`, which run r10 rebuilt). Each release
stays buildable from its own checkout, and
[doc/release_notes.rst](doc/release_notes.rst) gives the notes of each.

## Targets and results

The block has two levels. `jiujiang_pic` is the frozen design on the
installed kit. `jiujiang_pic_eco` is the same routed database closed by ECO
on the foundry's late release (five cells banned, Metal1 to Metal5
capacitance 15% higher; see [doc/kit_update.rst](doc/kit_update.rst)), which
is the acceptance point. Every figure below comes from run r25 at `5f2593a`
(`make signoff` in a clean clone from an empty build folder); the runs are in
[runs/runs.rst](runs/runs.rst).

| target | specification | frozen (r25) | ECO on the updated kit (r25) | state |
|---|---|---|---|---|
| main clock, setup at slow corner, 5% OCV, 3% uncertainty | 7.2338 ns | +0.537 ns func, +1.910 ns shift | +0.316 ns func, +1.726 ns shift | met |
| hold, slow and fast corners, 50 ps | no negative slack | +0.047 ns fast, +0.208 ns slow | +0.046 ns fast, +0.221 ns slow | met |
| register clock 50 MHz, scan shift 25 MHz | both modes timed | 39 of 39 slack items | 39 of 39 slack items | met |
| port budgets | searcher 4.70, wideband 3.25, symbol 2.90, register 10.0 ns | sdc 23 of 23, port register skew 0.045 ns | sdc 23 of 23, port register skew 0.041 ns | met |
| throughput | 36 cycles per chip at most, 12 to 20 fingers | 36 (36 at 20 fingers in the simulator, r12) | 36 | met |
| outline (goal `die_area_um2`) | 3:2, 52% starting utilization, at most 3,798,800 um2 | die 2228.31 x 1485.54 um, 3,310,244 um2; 62.7% after routing | same outline (frozen check); 62.9% | met |
| macro pin edges | facing the core | all nine, keep-outs in front | unchanged (frozen check) | met |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as required | as required | met |
| static IR drop | 2% per rail | 0.579%, fed only at both ends of each full-height TopMetal1 strap | 0.587%, same feed | met |
| DRC, LVS, antennas, routing | no marker | 0, 11 of 11, 0, 0 | 0, 11 of 11, 0, 0 | met |
| gate-level runs, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 24 of 24; 99.4% and 98.9%; 28 of 30 and 18 of 20 | the same | met |
| ECO: banned cells | none left | (619 in the frozen netlist) | 0 in DEF and netlist | met |
| ECO: changed or added cells beyond direct replacement | at most 10% | | 25 of 81,193 (0.03%); 619 replaced by 1,233 cells | met |
| cell count (goal of release 1.1) | at most 66,000 logic cells at 12 fingers (estimate 33,000) | 64,789 logic cells, 15,240 registers | the same netlist plus 637 cells | met; twice the estimate |
| power on the workload, typical corner | | 106.4 mW | 107.8 mW | recorded |

Both levels are signed off: in r25 the whole `signoff run` ended in
**SIGNOFF PASS** for `jiujiang_pic` (29 passed) and for
`jiujiang_pic_eco` (32 passed), with the DRC deck's extra rule sets, and
every project script passed on the same build. Timing and IR summaries of
both databases are in [doc/timing_ir.rst](doc/timing_ir.rst), and the notes
for chip integration in [doc/integration.rst](doc/integration.rst).

## What is closed and what is open

Closed: the specification and its review, the RTL at full size, the bit-exact
reference model and the self-checking bench (every symbol and searcher word in
twelve runs), coverage and mutants, the flow from RTL to GDS with scan, clock
trees, routing and an ECO stage, the kit update and the ECO level, the hand-off
views, and the whole sign-off of both levels in both modes at all three
corners, with the project's own scan-shift, four-state, skew, equivalence and
ECO scripts, and proofs that the sign-off's surviving mutants are equivalent.
`make prove` proves four survivors, two of the default draw and two of the
`--seed 2` draw, the last of them (`desp_user_info`) since run r22
([runs/r22](runs/r22_user_info_proof.rst)). The release 1.3 RTL moved the
default draw, and its two new survivors are argued equivalent at the ports,
not proved. The survivors and what no run reaches are listed in
[doc/verification.rst](doc/verification.rst). `make reset-crossings` checks
that no register that one domain's reset leaves alone reads, through logic,
one that this reset clears. The kit's antenna rules, in a copy that counts a
driver only from the layer at which it joins a gate's net, give no marker on
either level's GDS of r25 ([runs/r25](runs/r25_reset_ports.rst); the copy is
explained in [runs/r20](runs/r20_kit_antenna_deck.rst)). The frozen level
keeps the plan's setup reserve of 0.3 ns for the kit update (+0.537 ns), and
the ECO level keeps +0.316 ns.

Open:

- The cell count is twice the planned 33,000 (64,789 logic cells, inside the
  ceiling of 66,000); the regenerator, the despreader and the combiner
  still take about 52,000 of them ([runs/r12](runs/r12_area_recovery.rst)).
- The twelve bench runs took 12.9 s at each level in the sign-off's
  simulator in r25, but 35.5 s and 34.0 s in r24 and 42.5 s and 37.5 s in
  r17 on a machine shared with other runs; the sign-off notes that over 40 s
  makes its gate-level and mutant runs slow.
- The bench's `USER_COMMIT` reset sweep leaves out the `clk_reg` cycle after
  the last edge at which `reg_req` and `reg_ack` are both high. The locked
  port monitor starts its `rst_n` window one edge late and reports the
  reset's own clearing of `reg_ack` there as a handshake fault
  ([doc/verification.rst](doc/verification.rst)).
- A lost reset of the pending flag of the last two fingers is not reached
  by any run, and two survivors of the mutant draw (`x_chip` without a
  reset, the `rst_reg_n` synchronizer bypassed) rest on an argument, not a
  proof.
- The drop is judged with each supply fed only at both ends of its 29
  full-height TopMetal1 straps, so the chip must join every such strap at
  least there ([doc/integration.rst](doc/integration.rst)). The drop is
  static and rests on the SRAMs' abstract supply pins.
- No fill is drawn. `make density` shows every layer under the kit's
  minimum density apart from GatPoly, and none over a maximum; the chip's fill
  must make up the rest ([doc/integration.rst](doc/integration.rst)).
- The floorplan fences no unit, and three groups sit away from the plan's
  regions ([doc/integration.rst](doc/integration.rst)).

The grid has Metal5 straps only over the SRAMs. The band needs none (the
rails drop 27 uV between TopMetal1 straps) and keeps Metal5 for the long
nets; the plan gives the figures under Power grid. The block is flat, so flat
timing across a hierarchy does not apply.

## RTL freeze

The release 1.3 RTL is frozen at commit `01ee45c`. It changes the release
1.1 RTL (frozen at `a4e35e1`, which the layouts of r13 to r24 needed no
change to) in the searcher port and the register port only, for three
defects that failing tests show, named in the commit messages of `e52119d`
and `01ee45c`. Release 1.2 changed the flow, not the RTL, and release 1.0
was frozen at `1a3e92b`. The layouts of release 1.3 are a new frozen run
with the kit update and the ECO level on it, so no ECO script or patch of
an earlier release was left unused. An RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## How to run

The test command, which `.ci/run` calls, is:

    bash .ci/run

It runs the model's tests, checks that the committed cases are current,
checks the RTL for reset-domain crossings (`make reset-crossings`), proves
the surviving mutants equivalent (`make prove`, beside the steps
that follow), runs
`signoff run signoff/jiujiang_pic.toml --only lock,design,bench,coverage,mutants`,
takes the flow through placement (`make place`), proves the placed netlist
equal to the RTL (`make equiv`), runs `signoff run --early` on the placed DEF
(`make early`), holds the placed design to the floorplan and scan targets
(`make check`), applies the kit update (`make kit`), and runs the ECO level's
lock and design checks and `signoff run --early` on its synthesized netlist
with the updated views (`make eco-early`). It ends with a line giving the
passed and failed steps.

`make signoff` rebuilds both levels from a clean build folder (frozen to GDS,
kit update, ECO to GDS, hand-off views), runs the whole sign-off of each level
and every project script: `check`, `equiv`, `routed-equiv` (the routed
netlist against the placed netlist, register by register), `scan-sim`,
`xcheck`, `skew`, `prove` and `reset-crossings` on the frozen level, and `eco-banned`, `eco-changes`, `eco-equiv` (the ECO
netlist against the frozen placed netlist, register by register, once `equiv`
has passed), `eco-scan-sim` and `eco-skew` on the ECO level. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. `make views` builds the
hand-off views ([views/README.rst](views/README.rst)), `make sim TEST=name`
one bench run on the RTL, `make density` the kit's density rules on the
hand-off GDS, `make antenna-gds` (with `VIEWS_LEVEL=frozen` for the frozen
level) the kit's antenna rules on it, and `make picture` and `make
unit-picture` the two pictures.

The project needs the installed `signoff` command, which is its sign-off.
The synthesis, layout, simulation and equivalence tools, their versions and
which one runs each step are listed in [tools/README.rst](tools/README.rst).
Python 3.11 with numpy and pytest runs the model (`model/requirements.txt`).
