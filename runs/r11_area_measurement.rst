Area by unit before the recovery
================================

Release 1.0 (RTL of ``7391ac8``) was synthesized again at 12 and at 20
fingers to see where its cells go, before any RTL change for release 1.1.
The flat runs are the figures of record (``make synth``, and
``SYNTH_PARAMETERS=NUM_FINGERS=20`` for 20). The table by unit comes from a
second run of each with every module kept (``SYNTH_KEEP_HIERARCHY=1``), which
names each gate by its module, counted by ``flow/cell_table.py``. Logic cells
leave out buffers and ties, as the limits count them.

=============================  =========  =========
run                            12         20
=============================  =========  =========
flat, logic cells              82,844     93,156
flat, registers                17,181     21,133
flat, cell area (mm2)          1.492      1.762
modules kept, logic cells      83,052     93,892
=============================  =========  =========

Keeping the modules costs 0.3 to 0.8% of cells, so the shares below hold for
the flat netlist. Eight fingers add 10,300 cells, about 1,290 a finger, and
the part that does not scale is about 67,400 cells.

By unit and block
-----------------

Logic cells (registers in brackets) with every module kept:

============================================  ================  ================
unit, block                                   12 fingers        20 fingers
============================================  ================  ================
regenerator                                   24,848 (3,431)    24,978 (3,463)
- weighting, 2 x 4 real 8x14 products x 2     6,962 (358)       6,890 (358)
- shaper: window select and shift, pulses     6,255 (534)       6,254 (534)
- user sums, 32 accumulators, in-place round  5,675 (808)       5,904 (840)
- four respread histories, 72 chips           2,916 (1,464)     2,929 (1,464)
- read-modify-write, saturating subtracts     2,243 (143)       2,220 (143)
- version choice                              405 (75)          409 (75)
despreader                                    22,996 (7,370)    32,026 (10,866)
- finger table                                8,135 (2,104)     12,970 (3,296)
- four lanes                                  10,414 (4,194)    14,612 (6,498)
- user info, stage one and two                3,300 (676)       3,286 (676)
- slot sequencers                             945 (346)         954 (346)
combiner                                      20,817 (3,221)    22,527 (3,645)
- decision queues                             3,917 (608)       3,914 (608)
- pilot estimates                             3,121 (724)       4,855 (1,148)
- stage-two MRC with add-back, two lanes      5,037 (632)       5,043 (632)
- stage-one MRC, two lanes                    2,870 (228)       2,845 (228)
- user sums, both stages                      3,083 (416)       3,096 (416)
- symbol FIFO, soft values, output            2,533 (420)       2,547 (420)
carrier extractor                             5,490 (1,043)     5,486 (1,043)
register port                                 4,210 (1,100)     4,223 (1,100)
chip buffers and long-code generators         4,045 (860)       4,018 (860)
sequencer, searcher port, resets              646 (178)         647 (178)
============================================  ================  ================

What the large groups are made of, from the RTL:

- Regenerator weighting: each of the two ``regen_multiplier`` instances
  holds the eight real 8x14 products of one sample in both antennas, used in
  ``NUM_FINGERS`` of the 36 cycles of a chip (12 of 36 at 12 fingers).
- Shaper: a 4:1 user select of 288 history bits, a six-stage shift of the
  whole 72-entry window with the smallest step first, nine tap values, and
  the pair and pulse sums of both samples each cycle.
- User sums: 32 accumulators of 25 bits, each with its own rounding and
  saturation in place, and eight adders (two samples, two antennas, two
  components) with a 4:1 user select in front of each.
- Finger table: per finger about 175 registers (pending word, present and
  previous versions of 43 bits, their start chips, a staged estimate of 32
  bits), a 16-bit age subtraction per finger, a 16:1 fetch select of about
  120 bits and three pipeline stages of the fetched record.
- Lanes: per finger 72 accumulator bits behind the finger's clock gate, and
  a 16:1 read select of 72 bits in each lane.
- Decision queues: 128 DPDCH decisions per user with a write decoder and two
  128:1 read selects per user (stage two and the regenerator).

The regenerator and the non-scaling parts of the despreader and the
combiner are where the area is. Synthesis effort alone does not reach the
goal: the same RTL at the next effort level gave 80,757 logic cells (2.5%
fewer) with the clock met by the estimate.
