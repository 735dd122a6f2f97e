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

Release 1.4, commit `11a2824`, is the signed-off release: run r26 rebuilt
it from an empty build folder to SIGNOFF PASS at both levels, with every
project script passing ([runs/r26](runs/r26_register_port_resets.rst)). It
mends the register port's handshake where `rst_n` alone meets an access. A
write raised just before the fall is no longer made after the reset, a
request that waits out one reset is cut by the next, and an acknowledge that
the master has seen is never given again, nor a held read made again.
[doc/interface.rst](doc/interface.rst) states the outcome under Resets. Both
levels were laid out again: the frozen level keeps +0.687 ns of setup
slack at the slow corner and the ECO level +0.526 ns. Signal pins moved
along their edges (edges, layers and supply straps are unchanged), so the
chip takes the new LEF. The commits after `11a2824` add 80 bench trials
that hold an acknowledged access longer before `rst_n` (`7394372`, whose
bench, gate-level, coverage and mutant checks passed on r26's netlists) and
change documents, run records, the tools notes and the summaries' run
label.

Release 1.3, commit `5f2593a`, mended three port defects at reset: assignment
words from cycle 3 after `rst_n`, a register write cut by `rst_n` made after
the reset, and the handshake reading a flop that `rst_n` clears at once
([runs/r25](runs/r25_reset_ports.rst)).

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
is the acceptance point. Every figure below comes from run r26 at `11a2824`
(`make signoff` in a clean clone from an empty build folder); the runs are in
[runs/runs.rst](runs/runs.rst).

| target | specification | frozen (r26) | ECO on the updated kit (r26) | state |
|---|---|---|---|---|
| main clock, setup at slow corner, 5% OCV, 3% uncertainty | 7.2338 ns | +0.687 ns func, +2.063 ns shift | +0.526 ns func, +1.794 ns shift | met |
| hold, slow and fast corners, 50 ps | no negative slack | +0.065 ns fast, +0.240 ns slow | +0.066 ns fast, +0.245 ns slow | met |
| register clock 50 MHz, scan shift 25 MHz | both modes timed | 39 of 39 slack items | 39 of 39 slack items | met |
| port budgets | searcher 4.70, wideband 3.25, symbol 2.90, register 10.0 ns | sdc 23 of 23, port register skew 0.051 ns | sdc 23 of 23, port register skew 0.055 ns | met |
| throughput | 36 cycles per chip at most, 12 to 20 fingers | 36 (36 at 20 fingers in the simulator, r12) | 36 | met |
| outline (goal `die_area_um2`) | 3:2, 52% starting utilization, at most 3,798,800 um2 | die 2228.31 x 1485.54 um, 3,310,244 um2; 62.7% after routing | same outline (frozen check); 62.8% | met |
| macro pin edges | facing the core | all nine, keep-outs in front | unchanged (frozen check) | met |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 free | as required | as required | met |
| static IR drop | 2% per rail | 0.602%, fed only at both ends of each full-height TopMetal1 strap | 0.610%, same feed | met |
| DRC, LVS, antennas, routing | no marker | 0, 11 of 11, 0, 0 | 0, 11 of 11, 0, 0 | met |
| gate-level runs, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 24 of 24; 99.4% and 98.8%; 28 of 30 and 18 of 20 | 24 of 24 | met |
| ECO: banned cells | none left | (643 in the frozen netlist) | 0 in DEF and netlist | met |
| ECO: changed or added cells beyond direct replacement | at most 10% | | 65 of 80,022 (0.08%); 643 replaced by 1,266 cells | met |
| cell count (goal of release 1.1) | at most 66,000 logic cells at 12 fingers (estimate 33,000) | 64,671 logic cells, 15,254 registers | the same netlist plus 688 cells | met; twice the estimate |
| power on the workload, typical corner | | 107.0 mW | 108.4 mW | recorded |

Both levels are signed off: in r26 the whole `signoff run` ended in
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
not proved, as is a new survivor of the `--seed 2` draw of release 1.4.
The survivors and what no run reaches are listed in
[doc/verification.rst](doc/verification.rst). `make reset-crossings` checks
that no register that one domain's reset leaves alone reads, through logic,
one that this reset clears. The kit's antenna rules, in a copy that counts a
driver only from the layer at which it joins a gate's net, give no marker on
either level's GDS of r26 ([runs/r26](runs/r26_register_port_resets.rst);
the copy is explained in [runs/r20](runs/r20_kit_antenna_deck.rst)). The
frozen level keeps the plan's setup reserve of 0.3 ns for the kit update
(+0.687 ns), and the ECO level keeps +0.526 ns.

Open:

- The cell count is twice the planned 33,000 (64,671 logic cells, inside the
  ceiling of 66,000); the regenerator, the despreader and the combiner
  still take about 52,000 of them ([runs/r12](runs/r12_area_recovery.rst)).
- The twelve bench runs took 21.3 s and 21.1 s in the sign-off's simulator
  in r26, on a machine shared with CI and other runs (12.9 s in r25 with a
  shorter `reset_reg`). The sign-off notes that over 40 s makes its
  gate-level and mutant runs slow.
- A read cut by `rst_n` in the two `clk_reg` cycles before its acknowledge
  loads `reg_rdata` while `reg_ack` stays low, and loads it again when it is
  made after the reset. The handshake learns of the reset two edges late,
  so it cannot hold the data back, and the interface states the exception.
- Two pulses of `rst_n` count as one unless a `clk_reg` edge comes between
  the second `clk` edge after the first rises and the second fall, so a
  request that waits out the first is then made after the second.
- A lost reset of the pending flag of the last two fingers is not reached
  by any run. Two survivors of the default mutant draw (`x_chip` without a
  reset, the `rst_reg_n` synchronizer bypassed) and one of the `--seed 2`
  draw (a stuck bit of the `clk` side's stale-request filter) rest on an
  argument, not a proof.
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

The release 1.4 RTL is frozen at commit `a3c0891`. It changes the release
1.3 RTL (frozen at `01ee45c`) in the register port's `clk_reg` handshake
only (`rtl/regport_host.sv`, and one connection in
`rtl/register_port.sv`). The causes are in the messages of `07cb60d` and
`3385dfe`, the bench trials that fail on the release 1.3 RTL in that of
`1b61fe4`, and `a3c0891` changes two comments. Release 1.3 changed the release 1.1 RTL (frozen at
`a4e35e1`) in the searcher port and the register port, release 1.2 changed
the flow, not the RTL, and release 1.0 was frozen at `1a3e92b`. The layouts
of releases 1.3 and 1.4 are new frozen runs with the kit update and the ECO
level on them, so no ECO script or patch of an earlier release was left
unused. An RTL change needs a reason from a report, a review or a failing
test, named in its commit message.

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
