Reference model
===============

The reference model (``model/jiujiang_model.py``) computes every stage-two
symbol, searcher word and register read of the block from the wideband samples
and the port events alone, bit for bit. It was written from the plan and the
interface without looking at the RTL, and the testbench compares the RTL with
its output in every case run.

Structure
---------

The model steps one chip period at a time. In period ``P`` it does the work of
the chip indices in the plan's chip-period table, in this order:

#. set switches and settling at ``n_g = P - 8``, then the four long-code
   generators, which fill the scrambling window;
#. stage one at ``n1 = P - 66``: new finger versions, despreading of the raw
   window, pilot estimates, combining and the decisions;
#. the regenerator's read-modify-write of chip ``x = P - 352``, then the history
   entry of chip ``P - 347`` for the next period;
#. stage two at ``n2 = P - 450``, with add-back, and the soft symbols;
#. the searcher words of chip ``P - 452``;
#. the word of chip ``P`` into both windows.

Register accesses and finger assignments of period ``P`` are applied after
this work, so they count from period ``P + 1``. A ``sym_ready`` mode applies
from the start of its period. The chip windows, the scrambling window, the
72-chip histories and the decision queues have their real sizes and are
indexed as in the plan, so a read of a word that was overwritten or never
written is seen. Values are Python integers. Floating point is used only to
build the NCO table.

The model stops with ``ModelError`` wherever the plan says that something
cannot happen:

* a unit uses a chip older than the previous user set or finger version;
* an unwritten window or scrambling word reaches a combined symbol or an
  estimate;
* a chip is missing from a regenerator history, or a decision from its queue.

The model does not cover the timing inside a period. A chip depends only on
its eight samples, so the wideband timing modes give the same chips, and
``STATUS.wb_overflow`` is set from the period at which a case drives the
stream beyond the contract. The symbol FIFO is modelled only by its drop rule
while ``sym_ready`` is held low (the first 17 symbols of the hold are kept);
in the other modes it never fills. The register handshake, the ``clk_reg``
domain, scan and clock gating are left to the bench. Writes to ``NCO_FREQ``
or ``EXT_CTRL`` while the stream runs are refused, because the event format
cannot say which sample they reach first.

Test signal
-----------

``model/channel.py`` makes realistic wideband input, which does not need to be
bit-exact. Every user sends DPCCH slot format 0 (the pilot pattern of TS
25.211 for six pilot bits, random TFCI and TPC bits) and DPDCH random bits on
``C(SF, SF/4)``, with gains ``beta_c`` and ``beta_d``, under its long
scrambling code of TS 25.213 and its frame offset. Chips are shaped by a
root-raised cosine (roll-off 0.22) at 8 samples per chip and pass through
multipath with delays in half chips and complex gains per antenna, which can
change at a given chip. The generator adds the carrier offset of ``NCO_FREQ``
and white noise and rounds to 16 bits. The peak of a chip on a path of delay
``d`` is placed 4.5 samples before sample ``8n + 4d``, because the
decimator's 16 taps centre output ``8k + 3`` there.

The amplitude is set so that the decimated chips have an RMS of 30 per
component with ``EXT_CTRL = 16`` (noise 5). Users at SF 32 and above arrive 3
to 6 dB weaker, as under power control. The weights follow from the
estimate's scale (``E`` is three times the on-time DPCCH amplitude), so
``w_c = 21`` and ``w_d = 21.3 beta_d / beta_c``, and the output shifts put
the soft symbols near 40.

Cases
-----

``python3 model/gen_cases.py`` writes ``tests/cases/<name>/`` for
``NUM_FINGERS = 12`` (``--fingers N`` for another size, ``--only NAME`` for
one case). ``--check`` regenerates every case in a scratch folder and fails
on any byte that differs from the committed files. The seeds are fixed, and
NumPy random numbers are drawn only from the PCG64 bit stream, which NumPy
keeps stable across releases. All cases take about 16 s.

==============  =========  ======  ======  =====  =====  ==============================================
case            periods    wb      events  syms   srch   content
==============  =========  ======  ======  =====  =====  ==============================================
workload        4560       36800   39      4172   8218   four users at SF 4, every finger enabled,
                                                         delays 0 to 127, 1550 chips of active stage two
sf256_delays    5760       46400   36      2705   10618  SF 256 and SF 4, delays 0 and 127, finger 3
                                                         moved to another user and delay at chip 5120
                                                         by a word at phase 30 of period 5185,
                                                         gains of two users changed at chip 3000
enable_late     5720       46080   35      2308   10538  disabled fingers assigned at chips 300 and
                                                         1500 of slot 0, active from chip 5120
commit          4156+1076  42176   126     2676   8658   code, SF and frame offset changed for every
                                                         user, commits 4 to 3082 periods before the
                                                         switch, writes while pending, a commit that
                                                         waits for the settle rule, weights changed at
                                                         two switches with fingers active, ``Q`` and
                                                         the residual saturated, shift 0, a user
                                                         disabled with its fingers active; after
                                                         ``rst_n``, a commit in the last cycle before
                                                         its decision and a set that must wait
ready           3280       26560   42      1279   5658   random ``sym_ready``, a hold of 120 periods
                                                         (36 symbols dropped), ``DROP_COUNT`` cleared
jitter          3284       29216   35      1703   5600   worst-phase input timing, bursts from period
                                                         3252 with ``STATUS.wb_overflow`` read as set
reset_clk       1700+3396  53680   102     2678   8806   ``rst_n`` for 3 cycles, then sets and fingers
                +3 x 522                                 set up again from writes in the stream, then
                                                         three carrier segments with no user:
                                                         ``EXT_CTRL`` 0 and 1, full-scale input with
                                                         ``EXT_CTRL`` stepped between chip samples
reassign        5760       46400   53      3468   10618  finger moved from user 0 to user 1, finger
                                                         disabled and assigned again 20 chips later,
                                                         two assignments in one slot, finger numbers
                                                         out of range, words at phases 30 and 31 of
                                                         period 5185, fingers moved into pilot fields
                                                         under way, a version taken as it settles
settle          3908       31584   39      2286   6914   fingers fetched in phases 33 to 35 disabled
                                                         and assigned to a user whose boundary falls
                                                         exactly as their versions settle
==============  =========  ======  ======  =====  =====  ==============================================

A finger becomes active one slot after its version begins, at chip 2560 at
the earliest, and stage two sees it 450 periods later. A case that must show a
second version active therefore runs for about 5700 periods.

The generator places events so that the result does not depend on cycle
timing that the case files cannot express:

* Registers are written before the stream where possible. Writes in the
  stream are at least two periods apart, and every commit is at least four
  periods before the period of its switch. The one exception is the second
  segment of ``commit``, whose chain of eleven accesses puts a commit into
  the last cycle before its decision on purpose. That timing was measured
  in the simulator and is not expressed by the case files. The generator
  checks that the model's switch chips are the ones the channel was made
  with.
* END and RESET fall in a period in which, like the two before it, no
  symbol is made.
* RESET is asserted at phase 22 of period ``Pr``. In nominal timing exactly
  ``8 (Pr + 2)`` samples have then been driven, whatever the 4 and 5 cycle
  pattern, with three cycles of margin, so the next segment starts at that
  line of ``wb.hex``. Searcher words of period ``Pr`` are not expected.
* The symbols of a ``sym_ready`` hold stay in ``syms.hex``, and the bench keeps
  the first 17 of them. No symbol is made in the period of the hold or the two
  before it, nor from two periods before the release to two after it.
* In ``jitter``, symbols and searcher words are expected only before the burst
  period (``meta[6]``), which is kept free of symbols like END.
* An assignment event carries the phase of its period in ``a8`` (4 unless a
  case needs another). A word from phase 31 on counts from the period after
  next, so the generator hands it to the model one period later, ahead of
  that period's own words.
* A register write of event kind 07 lands between samples ``8k+3`` and
  ``8k+7`` of chip ``k`` (the period field), and the bench shapes the stream
  so that it does. A new ``EXT_CTRL`` acts from sample ``8k+4``, so
  ``o(8k+3)`` keeps the old shift and ``o(8k+7)`` takes the new one. The
  model takes ``EXT_CTRL`` only before the stream, so the generator runs such
  a segment once for every value and builds each searcher word from sample 0
  of the run whose value applies to ``o(8k+3)`` and sample 1 of the one for
  ``o(8k+7)``. Such segments have no user enabled, so the searcher words are
  the chip words. Steps are at least five chips apart and no other event is
  placed within the periods around them.

Checks
------

``python3 -m pytest model/tests`` runs the model's own tests in about 30 s:
rounding and saturation, the NCO table, mixer and decimator, sample order in
the chip word, long codes against their recurrences, the c2 masks against
``c1`` shifted by 16777232 chips (through the 25th power of two of the
transition matrix, and on a short span), OVSF codes, the scrambling window's
layout, the pilot pattern's frame synchronization columns (each an
m-sequence, paired columns inverted and shifted by seven slots), finger
version and claim rules, user set switching and settling, registers, FIFO
drops, symbol order, the case files against their generator, late
assignment words, and the chip words of a segment with ``EXT_CTRL`` steps
against the plan's formulas applied sample by sample. A loaded
channel must give stage-two symbols at least 1.5 times the stage-one SNR and
a residual of less than 0.4 of the raw power, and stage two must repeat stage
one exactly when the weights are zero.

``python3 model/check_long_code.py`` compares ``c2`` with ``c1`` shifted by
16777232 chips over two frames for eight code numbers, from sequences
computed out to the shift. It passes, and it fails for a shift of 16777231.

Readings of the specification
-----------------------------

The plan and the interface now state these readings, which the model
follows:

* Slot boundaries follow from ``m`` under the set that applies to the chip,
  enabled or not.
* A set is settled when ``n - S >= 1024`` and a version when
  ``n1 - N >= 512``.
* ``USER_COMMIT`` reads 1 while pending, and any write to it commits.
  ``w_d`` and ``w_c`` are unsigned. Reads return only the defined fields.
* A staged estimate is consumed by the version it enters and dropped when an
  assignment makes a version. Its six pilot symbols must lie in one slot,
  under one set and one version that is still the present one.
