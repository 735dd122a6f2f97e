Area recovery of release 1.1
============================

The RTL of release 1.0 was reworked in three units, the regenerator, the
despreader with its finger table and the combiner, from the table of r11,
with the function unchanged. The changed plan is in ``doc/plan.rst`` and its
review in ``doc/design_review.rst`` (T1 to T7). The figures below are from
the merged RTL at ``a4e35e1`` (``make synth``; counts by module from the run
with every module kept, as in r11).

Cells
-----

=============================  =========  =========  =========  =========
figure                         1.0 at 12  1.1 at 12  1.0 at 20  1.1 at 20
=============================  =========  =========  =========  =========
flat, logic cells              82,844     64,929     93,156     80,015
flat, registers                17,181     15,243     21,133     18,855
flat, cell area (mm2)          1.492      1.241      1.762      1.466
clock by the estimate (ns)     +0.09      +0.17      +0.16      +0.06
=============================  =========  =========  =========  =========

The goal of at most 66,000 logic cells at 12 fingers is met with 64,929
(1,071 to spare), and eight more fingers now cost 15,086 cells, about 1,890
a finger, since the regenerator takes a second multiplier lane above 12
fingers.

By unit, logic cells with every module kept (registers in brackets):

===========================  ================  ================  ================  ================
unit, block                  1.0 at 12         1.1 at 12         1.0 at 20         1.1 at 20
===========================  ================  ================  ================  ================
regenerator                  24,848 (3,431)    16,729 (2,939)    24,978 (3,463)    23,075 (2,890)
- weighting                  6,962 (358)       3,678 (87)        6,890 (358)       7,321 (174)
- shaper                     6,255 (534)       4,577 (176)       6,254 (534)       5,764 (269)
- user sums                  5,675 (808)       3,450 (566)       5,904 (840)       5,353 (841)
- histories                  2,916 (1,464)     2,532 (1,412)     2,929 (1,464)     2,535 (1,412)
- read-modify-write          2,243 (143)       1,194 (70)        2,220 (143)       1,328 (70)
- version choice, top        797 (124)         1,298 (628)       781 (124)         774 (124)
despreader                   22,996 (7,370)    19,330 (6,396)    32,026 (10,866)   27,288 (9,628)
- finger table               8,135 (2,104)     6,574 (1,593)     12,970 (3,296)    10,537 (2,521)
- four lanes                 10,414 (4,194)    10,056 (4,056)    14,612 (6,498)    14,052 (6,360)
- user timing                3,300 (676)       1,805 (503)       3,286 (676)       1,811 (503)
- slots, top                 1,147 (396)       895 (244)         1,158 (396)       888 (244)
combiner                     20,817 (3,221)    15,877 (2,734)    22,527 (3,645)    17,334 (3,170)
- decision queues            3,917 (608)       2,529 (616)       3,914 (608)       2,560 (616)
- pilot estimates            3,121 (724)       2,467 (724)       4,855 (1,148)     3,782 (1,148)
- stage-two MRC, add-back    5,037 (632)       4,656 (416)       5,043 (632)       4,606 (416)
- stage-one MRC              2,870 (228)       1,602 (120)       2,845 (228)       1,601 (120)
- user sums                  3,083 (416)       1,985 (288)       3,096 (416)       2,082 (300)
- FIFO, soft values, output  2,533 (420)       2,329 (378)       2,547 (420)       2,417 (378)
other units                  14,391 (3,181)    14,332 (3,181)    14,361 (3,181)    14,346 (3,181)
total                        83,052 (17,203)   66,268 (15,250)   93,892 (21,155)   82,043 (18,869)
===========================  ================  ================  ================  ================

Counts with modules kept move by about 100 cells a module from run to run
of the same RTL, and the flat run optimizes across module borders, so the
flat figure is the one of record.

What changed
------------

* Regenerator: one multiplier lane up to 12 fingers (two above, from
  ``NUM_FINGERS``), with sample 1 following sample 0 through a 42-bit delay
  line, the pair and pulse stages merged, sums restarted by flags and rounded
  where the read-modify-write takes them, one chain of two saturating
  subtractions per field, and the window shift with its largest step first.
* Despreader: one pass unit for the user timing of both stages, the settle
  test made once at the fetch, the estimates selected a second time straight
  into the bus, the staged estimate held in the previous version of a
  settled finger, and lane control shared by both antennas.
* Combiner: stage one forms only the part of its decisions (``Re Zd`` or
  ``Im Zc``), the pilot sums sit in a ring that moves with the descriptors,
  the decision queues shift and share one read port, the sums share one
  adder per part, and the add-back products are formed in one stage.

Verification
------------

All eleven bench runs pass on the merged RTL in the simulator
(``make sim``), and the workload at 20 fingers (``make sim TEST=workload
FINGERS=20``) passes with ``FIGURE cycles_per_chip 36.00``. With the locked
bench, sign-off's function checks (``--only design,bench,coverage,mutants``
on ``a4e35e1``) passed:

==========  ===============================================================
check       result
==========  ===============================================================
bench       15 of 15 items
coverage    99.65% of lines (1732 of 1738), 99.15% of branches (696 of 702)
mutants     28 of 30 of all modules, 18 of 20 in control logic
==========  ===============================================================

The four survivors are listed with what is known of them in
``doc/verification.rst``. One of them, in the finger table's new settle
test, is not shown to be harmless and needs a better test.

Layout on the way
-----------------

The outline follows from the synthesized area at 52%: die 2228.31 by
1485.54 um (3.310 mm2, 87.1% of release 1.0's), core 2197.44 by 1455.30 um.
Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, had +0.567 ns, inside 5% of the period before routing. Sign-off
on the first routed layout (``--only slack,electrical,clocks``) gave setup
+0.268 ns (functional mode, slow) and hold +0.062 ns, and the ECO level on
the updated kit +0.085 ns and +0.062 ns. The worst path of both runs lies in
the regenerator's merged pulse stage (``win_taps`` to ``shp_u_i``), which the
one-lane schedule needs in one stage. That is less than the 0.3 ns reserve
the plan aims for, and it is met.
