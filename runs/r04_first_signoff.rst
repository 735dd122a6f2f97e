First whole sign-off
====================

The first layout through every stage (``make gds``, commit ``8b59d98`` with a
working copy of the despreader and the finger table) was judged by a whole
``signoff run``. The netlist had 83,786 cells after synthesis, and the flow
took 1 min 56 s from the RTL to GDS on 8 threads. Sign-off took 60 min, 40 of
them in one of the DRC deck's extra rule sets, which runs on one core; its
largest process held 8.8 GB.

Verdicts
--------

===========  =======  ==========================================================
check        verdict  figure or first failure
===========  =======  ==========================================================
lock         PASS
design       PASS     14 of 14
size         PASS     83,786 cells
bench        FAIL     13 of 15: reset_clk (unknown event kind 07), reassign
coverage     ERROR    a bench run fails
mutants      ERROR    a bench run fails
gatesim      FAIL     6 of 22: seeds 3 and all-ones, first searcher word
placement    PASS     cell area 1.849 mm2, core 3.643 mm2
structure    FAIL     17 unread inputs: ``srch_fa_data[31:15]``
grid         PASS     7 of 7
antenna      PASS
crossings    PASS     8 of 8
macros       PASS     11 of 11
equiv        PASS     6 of 6
parasitics   PASS
electrical   PASS     19 of 19
corners      PASS     12 of 12
slack        PASS     setup +0.662 ns, hold +0.065 ns
exceptions   PASS
constrained  PASS
clocks       PASS     16 of 16
sdc          PASS     23 of 23
power        PASS     111.4 mW
ir           PASS     2 of 2
lvs          PASS     11 of 11
routing      PASS     6 of 6, no router marker
rtl          FAIL     114 of 15,441 registers differ (finger table changed since)
drc          FAIL     rule NW.b1, 6 markers
goals        PASS     36 cycles a chip
record       ERROR    no row in ``runs/signoff.csv`` yet
===========  =======  ==========================================================

Slack at each mode and corner, in ns:

=====  ======  ==========  ==========
mode   corner  setup       hold
=====  ======  ==========  ==========
func   slow    +0.662      +0.235
func   fast    +1.862      +0.065
shift  slow    +2.255      +0.235
shift  fast    +5.262      +0.065
=====  ======  ==========  ==========

Faults of the flow
------------------

The DRC deck found six NW.b1 markers, all at the lower corners of the north
row::

   fail rule/NW.b1: 6 of '5.1.NW.b1 : Min. PWell width between NWell regions
   (different net) is 1.8 um' at (1923.56, 1448.91) in jiujiang_pic,
   (451.96, 1448.91) in jiujiang_pic, (1943.64, 1448.91) in jiujiang_pic and 3 more

Rows in the 20 um channels between the banks ran up beside the macros, 2.0 um
from their sides. A cell's n-well reaches 0.39 um past its outline and the
SRAM's 0.225 um past its own, so corner to corner only 1.57 um of p-well was
left. The macro halo is now 2.5 um, and the nearest row beside a macro lies
2.56 um from it.

The structure check found the 17 reserved bits of the finger assignment word
without a load. The interface reserves and ignores bits 31:15, so synthesis
keeps no pin register for them; they are now listed under ``[[allow]]`` with
that reason.

Not faults of the flow
----------------------

- bench, coverage, mutants: the cases in ``tests/cases`` had been regenerated
  with an event kind that the testbench of that moment did not know, and
  ``reassign`` failed on symbol 3292. Both were in work on the bench side.
- rtl: the finger table was committed in a new form while the run went on,
  so 1,779 registers of the RTL had no partner in the netlist.
- gatesim: on the synthesized and the final netlist alike, runs from seed 3
  and from all ones fail on the first searcher word (``got sof 1 ant 1
  88d8dd57, expected sof 1 ant 0``), and seeds 1 and 2 pass. The word depends
  on the start state, so it is a matter of the RTL or the bench, not of the
  layout.
