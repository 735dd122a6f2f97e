Verification
============

The top-level testbench ``jiujiang_pic_tb`` (``tb/jiujiang_pic_tb.sv``, with the
port checker ``tb/port_monitor.sv``) drives ``jiujiang_pic`` at its ports only,
as the specification describes them. It instantiates the block as ``dut``
with its default ``NUM_FINGERS``, reads that value from the ``ID`` register and
fails a case that was made for another one. Eight runs replay a case from
``tests/cases/`` and compare every stage-two symbol and every searcher word
with the reference model. Three more runs have no case files and check the
resets and the register port against the rules of the interface, and the
``jitter`` run ends with trials of the input buffer that need no model.

The sign-off command builds the bench and the RTL in its own simulator and
starts each run from the project root with ``+test=NAME`` and ``+period_ns``.
A run prints one ``SUMMARY`` line and ends with ``BENCH PASS`` or
``BENCH FAIL``. A designer starts a single run on the RTL with
``make sim TEST=name`` in the team's simulator. It takes the run's seed from
``design.json`` unless ``SEED=n`` is given, works in ``build/sim/NAME/`` and
fails unless the run ends with ``BENCH PASS``. Both command lines are given in
``tools/README.rst``.

Stimulus
--------

``clk`` takes its period from ``+period_ns`` (7.2338 ns by default).
``clk_reg`` runs at 20 ns and starts 3.7 ns in, so its edges move across the
``clk`` edges during a run. Inputs are driven and outputs sampled at the
rising edge of their own clock, so every port sees registered values.

We number cycles so that ``t7`` is the cycle in which wideband sample 7 is at
the pins. Phase ``x`` of period ``P`` is then cycle ``t7 + 16 + 36P + x``. Each
event of a case is issued on that count, in the segment that it belongs to.

* Register writes and reads start at phase 0 of their period through a
  four-phase master, in file order, and each waits for the one before. The
  master keeps address, data and ``reg_we`` steady until ``reg_ack``, then
  drives other values on them.
* Finger assignments go out at the phase that the event gives (4 unless the
  case says otherwise), and words due in the same cycle go out in
  consecutive cycles. Those before the stream go one per cycle from cycle 3
  after the reset that opens the segment, the first cycle in which the port
  takes a word, while the register writes before the stream go on.
* A register write between the samples of chip ``k`` starts once sample
  ``8k+3`` is on the pins. The request crosses a two-flop synchronizer, so
  the write cannot reach the register before that sample has been taken,
  and its acknowledge must be back before sample ``8k+7`` is driven, or the
  run fails.
* A reset holds ``rst_n`` low from phase ``a8`` for ``a16`` cycles. The stream
  then starts again, after the given gap, with the next line of ``wb.hex`` as
  sample 0.
* ``sym_ready`` is high, random with single-cycle pulses (seeded by the event),
  or held low. Before a hold starts, the bench raises ``sym_ready`` until every
  symbol made before the hold has left, so the hold begins with an empty
  FIFO.

The wideband stream has three timings. Mode 0 sends eight samples in 36
cycles with spacings 4, 5, 4, 5, 4, 5, 4 and 5. Mode 1 places the last sample
of chip ``k`` at ``t7 + 36k + e``, where ``e`` steps through 8, 4, 2, -2, -6,
-7, -8 and back to 8. Where ``e`` falls by 4 every spacing is 4, the densest
the contract allows, and the jump from -8 to 8 takes up the slack. Both ends
of the phase bound are therefore met, the average stays at 36 cycles per
chip, and the offsets 2 and -7 make some chips complete in the cycle of a
write slot. Mode 2 is mode 1 until the period given in the case, then one
sample every cycle.

Around a chip ``k`` that takes a register write between its samples, mode 0
ends chips ``k-2`` and ``k-1`` early (``e`` = -4 and -8) with spacing 4,
leaves 24 cycles between samples ``8k+3`` and ``8k+4`` so that chip ``k``
ends at ``e`` = 8, and comes back to the 4/5 pattern through ``e`` = 4 and 0.
The write then has 36 cycles to land, and the contract holds throughout.

Checks
------

==============================  ============================================================
check                           rule
==============================  ============================================================
symbols                         every received symbol equals the next expected one (user,
                                channel, I, Q), and none leaves before its period begins
symbols at a reset in ``Pr``    every symbol of a period before ``Pr`` has arrived, those
                                of ``Pr`` may be lost, no extra one
symbols at the end ``Pe``       every symbol of a period before ``Pe`` has arrived, those of
                                ``Pe`` may still be on their way, no extra one
symbols during a hold           of those made in the hold, the first 17 arrive after it and
                                the rest are dropped
searcher words                  every word equals the expected one (sof, antenna, data) and
                                arrives in period ``chip + 452``
assignment phase                an assignment goes out in the phase that its event gives, or at
                                least on the same side of the cut between phases 30 and 31
write between samples           acknowledged before sample ``8k+7`` is driven
buffer trials                   the phases at which ``STATUS.wb_overflow`` is set match the
                                write-slot rules, turned by some number of phases
register reads                  the full 32 bits equal the case's value
``STATUS``                      reads 0 at the end where the case asks for it
beyond the contract             in mode 2, outputs after the expected ones are not judged
watchdog                        a run stops with a failure at 125% of its expected cycles,
                                and a register access without ``reg_ack`` times out
``NUM_FINGERS``                 ``ID`` holds 0x4A5001 and the count the case was made for
==============================  ============================================================

The port checker runs in every run:

* ``sym_valid`` never falls without a transfer, and ``sym_user``, ``sym_chan``,
  ``sym_i`` and ``sym_q`` hold while ``sym_valid`` waits for ``sym_ready``.
* Searcher words come as antenna 0 then antenna 1 in consecutive cycles,
  with the same ``srch_res_sof``, chips exactly 36 cycles apart, and sof on
  chip 0 after reset only.
* ``reg_ack`` rises only while ``reg_req`` is high and falls only after it has
  fallen. ``reg_rdata`` changes only during a read.
* ``sym_valid`` and ``srch_res_valid`` are low while ``rst_n`` is low and for
  three cycles after it rises. ``reg_ack`` is low 0.5 ns after every
  ``clk_reg`` edge at which either reset pin is low, because both resets are
  asserted at once.

Beyond the contract only ``STATUS.wb_overflow`` is defined, so the buffer
trials after the ``jitter`` case judge that bit alone. Each trial resets the
``clk`` domain, sends three chips in mode-0 timing and then three chips of
samples in consecutive cycles, which complete 8 cycles apart, starting
``94 + d`` cycles after ``t7`` for ``d`` = 0 to 35. By the plan (write slots
at phases 24 and 33, two words, a word that arrives as a slot frees the
buffer takes the freed place, a word is written at the first slot after it
is complete) the third burst chip is lost in 11 of the 36 phases, which form
one run. The cycles from a chip's last sample to its word are not specified,
so the bench accepts that pattern turned by any number of phases and prints
the turn. A buffer that loses the word arriving in the slot's own cycle
shows 12.

The workload run prints ``FIGURE cycles_per_chip``. It is the number of cycles
between the antenna-0 words of the first and the last expected searcher chip,
divided by the number of chip steps between them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 22 50 16

   * - run
     - plusargs
     - what it shows
     - covers
   * - workload
     - ``+test=workload``
     - Four users at SF 4 on all fingers at the full chip rate: symbols, searcher words, ``STATUS`` clear, cycles per chip.
     - R1, R11, throughput
   * - sf256_delays
     - ``+test=sf256_delays``
     - SF 256 and SF 4, delays 0 and 127, a reassignment by a word at phase 30 of the last period that reaches its boundary, and a channel change in mid-traffic.
     - R1, S4
   * - enable_late
     - ``+test=enable_late``
     - Assignments of disabled fingers at chips 300 and 1500 of a slot.
     - R7
   * - commit
     - ``+test=commit``
     - Code, SF and frame offset changed by commits at several phases, staged writes while pending and ``stage_busy``. Users 0 and 2 change their weights at switches while their fingers are active, so both sets share the regenerator's history. User 2's full weights and a doubled finger saturate ``Q`` and the residual, and user 1's DPDCH symbols go out unshifted. User 3 is disabled exactly 1024 chips after its first switch while its fingers stay active. A second segment follows a reset: user 0's first set is committed in the last cycle before its boundary is decided (phase 35 of period 263) and is taken there, and a set committed for a boundary 768 chips later stays pending.
     - R5, S3, set switches in the regenerator, a commit in the last cycle before a decision
   * - ready
     - ``+test=ready``
     - Random ``sym_ready`` with single-cycle pulses, a hold that overflows the FIFO, ``DROP_COUNT`` and ``STATUS``.
     - R2, symbol port
   * - jitter
     - ``+test=jitter``
     - Worst phase within the input contract with nothing lost, then bursts that set ``STATUS.wb_overflow``. Then 36 buffer trials, one per phase of the period.
     - R3, wideband port, input buffer
   * - reset_clk
     - ``+test=reset_clk``
     - ``rst_n`` alone for 3 cycles in mid-traffic, with an assignment still pending for every finger that the reset must clear, then traffic set up again from register writes in the stream. Every finger is assigned again after the reset, the last two in cycles 3 and 4 after it and the others during the stream, so a pending flag that the reset left would delay a finger by a slot. Three more segments with every user disabled, so that the searcher words are the chip words: ``EXT_CTRL`` 0 and 1 on tiny input, then full-scale input that saturates the mixer with ``EXT_CTRL`` stepped five times between the samples of a chip.
     - resets, carrier extractor, ``EXT_CTRL``
   * - reassign
     - ``+test=reassign``
     - A finger moved between users, disabled and assigned again 20 chips later, two assignments in one slot, ignored finger numbers. In the last period whose words can reach a slot boundary, one finger is moved by a word at phase 30 and another by a word at phase 31, which must wait for the next boundary. Four more fingers take their words at phase 30 of the last period before other boundaries. Five fingers moved into a user's pilot field under way, whose partial field must stage nothing, and a disabled finger that takes a second user 512 chips after the first, the moment its version settles.
     - S1, S2, assignment timing
   * - settle
     - ``+test=settle``
     - Fingers 0, 1 and 2, which are fetched in the last three phases of the period, each disabled at one user's slot boundary and assigned to another user whose boundary falls exactly 512 chips later. Each must start there, the moment its version settles, and its path then shows in that user's symbols from chip 3072 or 3328 on.
     - S1, version settling at every fetch phase
   * - reset_reg
     - ``+test=reset_reg``
     - Reset values, register map, ``rst_reg_n`` alone and ``rst_n`` alone in every cycle of a read and a write, and ``rst_n`` alone in every cycle of a ``USER_COMMIT`` followed by the rewrite of the user.
     - R6, S5, resets, register port
   * - reset_both
     - ``+test=reset_both +seed=1`` and ``+seed=2``
     - Both resets together at their minimum length from running traffic, accesses in the first cycle after each. The seed picks the samples and the cycle at which the resets fall.
     - resets

The bench itself has no runs for R4, R8, R9, R10 and R12. The RTL
assertions behind R1 and R10 are checked in every run.

Register port and resets
------------------------

``reset_reg`` starts from both resets held for exactly their minimum length
and reads every register, mapped or not, for its reset value. It then writes
every writable field with values that set the unused bits too, reads them
back, and writes ``ID``, ``DROP_COUNT``, ``STATUS`` and four unmapped
addresses (including 0x81 and 0x91, which alias mapped ones if the upper
address bits are lost) to show that none of them changes anything. A commit
without a stream stays pending, so the run also checks that it reads 1, that
a write to the pending set is ignored and sets ``stage_busy``, and that only
writing 1 to that bit clears it.

The ``rst_reg_n`` sweep starts a write, or a read, of ``NCO_FREQ`` and drops
``rst_reg_n`` 5 ns into each ``clk_reg`` cycle of the transfer in turn, from
the cycle before ``reg_req`` rises to two cycles after ``reg_ack`` has fallen.
The reset lasts exactly 60 ns. The master is slow in these trials (it lowers
``reg_req`` a cycle after it sees ``reg_ack``), so every phase of the handshake
is met: before the request, request without acknowledge, both high,
acknowledge alone, and after the transfer. On the reset the master gives up
and puts a write of a neighbouring register on the pins. The next access
starts in the first cycle after the reset, and the outcome must be:

* a write whose acknowledge was raised (either seen or in flight) has
  taken effect, one that met the reset in the same cycle as its request has
  not, and one in between has either taken effect or not, never anything
  else;
* a read returns the right value if it was acknowledged, and the first read
  after the reset returns its own register, not stale data;
* the two neighbours (``USER_CODE`` of user 0 and ``USER_SHIFT`` of user 3)
  keep their values.

The ``rst_n`` sweep drops ``rst_n`` for exactly three cycles in each ``clk``
cycle of a write, and in every third cycle of a read, while the master keeps
its request up (62 trials). A write is never made after the reset, so
``NCO_FREQ`` reads its reset value after every trial, whether the write was
acknowledged before the reset or held across it. A read whose acknowledge
the master saw before the fall returns the old value, and any other read is
cut, made after the reset and returns 0. Both outcomes must occur (43 and 19
trials). ``EXT_CTRL`` and a user register return to their reset values in
every trial. The read of ``NCO_FREQ`` after each trial starts two ``clk_reg``
cycles after the reset, while the port still waits for the ``clk`` domain.

The ``USER_COMMIT`` sweep starts each trial with a plain ``rst_n`` pulse and
stages a set for user 0. A slow master then commits it, and ``rst_n`` falls
5 ns and 15 ns into each ``clk_reg`` cycle of the handshake in turn, from the
cycle in which ``reg_req`` rises to three cycles after ``reg_ack`` has fallen,
for three ``clk`` cycles (30 trials). In the first cycle after the handshake,
software writes ``USER_CODE``, ``USER_CONFIG``, ``USER_WEIGHT``,
``USER_SHIFT`` and ``USER_COMMIT`` of user 0 again. ``STATUS`` must then read
0, the four registers their new values, and ``USER_COMMIT`` the new pending
commit. A commit acknowledged after the reset must be acknowledged at the
fifth ``clk_reg`` edge after ``rst_n`` rises.

Four more sets aim at the edges of the rule for an access cut by ``rst_n``:

* Late commit (128 trials). A ``USER_COMMIT`` of user 0 is raised 0.1 ns
  after a ``clk_reg`` edge chosen at each of eight ``clk`` phases, and
  ``rst_n`` falls 0 to 3.75 ns later in steps of 0.25 ns. The master holds
  the request, which must be acknowledged at edge 5 after ``rst_n`` rises,
  and the rewrite of user 0 above must then take effect.
* Late write (64 trials). Writes of ``NCO_FREQ`` and of user 1's
  ``USER_CODE`` are cut 0.1 to 0.4 ns after the request rises, at the same
  eight phases. The acknowledge must come at edge 5 and the register must
  read 0. The run fails unless the falls met all eight ``clk`` phases.
* Two resets (42 trials). One ``rst_n`` pulse, then a ``USER_COMMIT`` raised
  just after edge 2, 3 or 4 of its release, while the port still makes it
  wait, and a second pulse 0 to 35 ns after the request in steps of 2.5 ns.
  The 17.5 ns step is left out, since its second rise would come within 1 ns
  of a ``clk_reg`` edge. The acknowledge must come at edge 5 after the
  second release, and the rewrite must take effect.
* Held over ``rst_n`` (160 trials). A write or a read of ``NCO_FREQ`` or of
  user 2's ``USER_WEIGHT`` is acknowledged and the master keeps its request
  up. ``rst_n`` falls 21, 30, 90 or 170 ns after the edge at which the
  master saw ``reg_ack``, and the master lets go 1 ns after the release,
  just after each edge 1 to 8, or after edge 40. At 170 ns the port judges
  an acknowledge held for eleven edges, which a count of held edges that
  wrapped instead of saturating would take for one not seen (shown on such
  a fault in a scratch copy of the RTL: 22 trials fail). ``reg_ack`` must not come again and a
  read must not be made again (``reg_rdata`` keeps the value read). The
  master's next access, a read of ``ID``, starts as soon as it sees
  ``reg_ack`` low and must return ``0x4A5001nn``. The register must then
  read its reset value.

Over the whole run a watch judges every ``clk_reg`` edge outside the
``rst_reg_n`` trials, 0.5 ns after the edge. ``reg_ack`` may rise only while
``reg_req`` is high, never while ``rst_n`` is low, and never before the fifth
edge after ``rst_n`` rises (the fourth where ``rst_n`` rose less than 1 ns
after an edge). ``reg_rdata`` may change only where ``reg_ack`` rises for a
read, or, with ``reg_ack`` low at that edge and the one before, where a read
is under way and ``rst_n`` fell within the two cycles that end at that edge.
The summary counts the reads of the second kind (``rdata_cut_reads``, 2 in
this run). Two deliberate faults in a scratch copy of the handshake showed
that the watch fails on a change outside that rule: a cut read that clears
``reg_rdata`` when the cut begins, and a cut write that loads ``reg_rdata``.

``reset_both`` runs traffic from power-up with two users and four fingers on a
pseudo-random stream, and records the first 24 searcher chips and the symbols
of that span, each with its cycle after ``t7``. With a register write in
flight, both resets fall in the same instant and each lasts exactly its
minimum length. Two wideband samples are sent in the first two cycles after
``rst_n`` rises, and a read of ``ID`` starts in the first ``clk_reg`` cycle after
``rst_reg_n`` rises. Every register must then read its reset value, the block
must stay silent, and the same set-up and stream must give the same words
and symbols at the same cycles as after power-up. If a sample right after
the reset were taken, every later chip would move.

Reset-domain crossings
----------------------

Sign-off judges crossings between clocks, not between resets.
``make reset-crossings`` (``tests/reset_crossings.py``) elaborates the RTL
with Yosys and checks, with ``test_mode`` and ``scan_en`` low, that no
register that one domain's reset leaves alone reads, through logic, a
register that this reset clears. The first stage of a two-flop synchronizer
whose input comes straight from such a register is the only exception. Each
register's clock and the reset pins that clear it are traced through the
netlist, and a register whose clock does not trace to exactly one pin, an
unknown cell or a failed elaboration fails the check. On this RTL it checks
the 852 registers of the ``clk`` domain against ``rst_reg_n`` and the 20 of
the ``clk_reg`` domain that ``rst_n`` does not clear against ``rst_n``, and
passes. The handshake on ``clk_reg`` sees the ``clk`` domain's reset only
through ``u_main_sync`` and ``u_main_reset_sync``, and only ``reg_ack`` and
the request flag take its clear.

Results
-------

All twelve runs pass on the RTL at sign-off and with ``make sim``, with the
same summary lines in both. The times below are the wall times of the
sign-off's simulator in its function checks at ``7394372`` (one thread, the
kit's SRAM models), beside another sign-off run.

=================  =========  =======  ================================================
run                cycles     time     counts
=================  =========  =======  ================================================
workload           165,050    1.7 s    4172 symbols, 8218 searcher words, 36.00 cycles
                                       per chip
sf256_delays       208,222    2.4 s    2705 symbols, 10618 words
enable_late        206,782    4.0 s    2308 symbols, 10538 words
commit             189,858    2.7 s    2676 symbols, 8658 words, 22 reads in two
                                       segments
ready              118,942    1.4 s    1243 symbols (36 dropped as expected), 5658
                                       words
jitter             130,782    1.7 s    1703 symbols, 5600 words, 91 outputs after the
                                       bursts not judged, 11 of 36 buffer trials lose
                                       a chip, turn 24
reset_clk          241,299    2.7 s    2678 symbols, 8806 words in five segments, 5
                                       writes between chip samples
reassign           208,222    3.1 s    3468 symbols, 10618 words
settle             141,550    2.2 s    2286 symbols, 6914 words
reset_reg          154,683    2.1 s    phases 2/10/2/10/8, 62 ``rst_n`` trials (43
                                       seen before the fall, 19 cut), 30
                                       ``USER_COMMIT`` trials with 10 late
                                       acknowledges, 128 late commits, 64 late writes,
                                       42 two-reset and 160 held trials, 55,813 edges
                                       watched, 2 cut reads
reset_both         38,216     0.4 s    48 words and 7 symbols, twice
reset_both seed 2  38,205     0.3 s    as seed 1
=================  =========  =======  ================================================

The sign-off counts 22.2 s for the twelve runs there (``rtl_simulation_s``). In r26, with the bench of
``11a2824``, they took 21.3 s and 21.1 s at the two levels, and 12.9 s in
r25, whose ``reset_reg`` ran 40,245 cycles. The budget is 40 s.

Many early symbols are zero, because a finger joins combining only after a
slot boundary and a whole pilot field. The cases of
``reset_clk``, ``jitter`` and ``ready`` hold fewer than 120 symbols that are
not zero. The buffer trials' turn of 24 means that a chip takes its place in
the buffer 11 cycles after its last sample is at the pins.

Before the RTL was available, the bench was run against a behavioural
stand-in of the block kept outside the project. It failed, as it should, on
an altered expected symbol, searcher word and ``DROP_COUNT`` value, on a case
made for 12 fingers, on a missing case, and on stand-in faults: a flipped
symbol or searcher bit, a missing searcher chip, a searcher stream one
period early, symbol outputs that change while waiting, a FIFO of 15, a
``DROP_COUNT`` that survives clearing ``sym_drop``, an address decode fault,
hold registers with a reset, a reset synchronizer that releases on the second
edge, and a port that never acknowledges. On the RTL, an altered expected
symbol and searcher word fail the run, and so do an output register that
ignores ``sym_ready`` (``ready``) and hold registers with a reset
(``reset_reg``). An idle flag that ``rst_reg_n`` sets instead of clearing is
not seen at the ports: the ``clk`` domain drops its acknowledge well within
the 60 ns of the reset.

The later checks were each seen to fail on hand-made faults of the RTL, and
all of these faults passed the bench before the checks were added:

* an input buffer that loses a word arriving as a slot frees it: ``jitter``,
  buffer trials (12 of 36 lose a chip);
* a packer that takes every cycle as a decimator output: ``reset_clk``, the
  searcher word of chip 12 in the last segment;
* the set marker of the regenerator history stuck at 0: ``commit``, symbols
  from period 3473;
* an assignment in the decision cycle not passed on: ``reassign``, symbols
  from period 5529;
* a symbol outside the pilot field that no longer breaks it, for finger 11
  alone: ``reassign``, symbols from period 5513;
* a pending assignment flag without a reset: ``reset_clk``, symbols from
  period 3269 of segment 1;
* ``reg_ack`` not cleared by ``rst_n``: ``reset_reg``, port checker.

The new checks also fail on bad stimulus: two words due at phase 30 in one
period (the second goes out at 31), and a write between chip samples with
the stream left in its plain 4/5 pattern (acknowledged after sample
``8k+7``).

Coverage
--------

``signoff run ... --only coverage`` reaches 99.4% of the RTL's lines (1780
of 1791) and 98.9% of its branches (721 of 729) with the bench of
``7394372``. None of the points left is reachable by a run that the
specification defines:

* a user's block below its frame offset in the user timing of the
  despreader, which happens only after the reference frame wraps at chip
  38400, that is 1.4 million cycles into a run;
* a write-back of a chip index with bit 15 set, from chip 32768 on;
* frame offsets of 150 and above (``USER_CONFIG``), which are reserved;
* ``test_mode``, which is held low in operation and belongs to scan;
* the register port dropping a request that the master lets go of before
  its acknowledge, in a cut by ``rst_n`` and in ordinary operation
  (``regport_host.sv``), which the four-phase handshake does not allow.

Run r26, with the bench of release 1.4, reached 720 of the branches. It
missed an acknowledge held for five edges or more before ``rst_n`` falls,
which the trials that hold an access for 4.5 and 8.5 cycles (``7394372``)
reach.

Exclusions with the first four reasons are proposed for the sign-off
configuration. With them a trial run on the release 1.1 RTL counted 100% of
both. The last item would need an exclusion of its own, which was not
tried.

Mutants
-------

``signoff run ... --only mutants`` catches, against bars of 26 of 30 and 14
of 20, on the RTL of release 1.4 with the bench of run r26, on that of
release 1.3 with the bench of run r25, and on that of release 1.1 with the
bench of run r15:

==========================  ==================  ===================  ============================
draw                        all modules         control logic        survivors
==========================  ==================  ===================  ============================
default seed, release 1.4   28 of 30 (93.3%)    18 of 20 (90%)       those of release 1.3
``--seed 2``, release 1.4   30 of 30 (100%)     17 of 20 (85%)       three, two proved, one argued
default seed, release 1.3   28 of 30 (93.3%)    18 of 20 (90%)       four, two proved, two argued
``--seed 2``, release 1.3   30 of 30 (100%)     18 of 20 (90%)       the two of release 1.1
default seed, release 1.1   29 of 30 (96.7%)    19 of 20 (95%)       two, under release 1.1
``--seed 2``, release 1.1   30 of 30 (100%)     18 of 20 (90%)       two, at the end
==========================  ==================  ===================  ============================

The ``--seed 2`` draw of release 1.4 ran in the working folder with the
RTL and bench of r26, beside r26 (258 s). That of release 1.3 ran at
``94f0f8c`` with the same RTL and bench as r25, beside no other run (246
s). The survivors of both include the ``desp_user_info`` and ``desp_slot``
mutants below, which ``make prove`` proves.

The sections below follow the draws in order, from release 1.0 on.

The RTL was reworked in several units during this work, which moved the
draw. Both survivors that the first default draw shared with the final one,
a lost input buffer word and the packer's valid stuck at 1, are caught, and
so are those found on the way (a pilot field not broken by a symbol outside
it for finger 11, ``reg_ack`` not cleared by ``rst_n``, a pending flag of
finger 1 without a reset, the decision-cycle word of finger 8 not passed
on, an accumulator bit of finger 10). None of the survivors that remain
changes an output that a run can reach:

* ``finger_table``, bit 3 of the chip inverted in a version's age. Versions
  start and are decided only at multiples of 256 chips, where the age moves
  by 8 without crossing 512, and at other chips the age with the bit
  inverted first reaches 512 at the same chip.
* ``regen_history``, set marker taken one cycle early. Its chip and switch
  inputs are stable from phase 31 to 32.
* ``regport_user``, settle period stored one period early. The previous set
  is then dropped 1023 chips after the switch instead of 1024, when no unit
  uses it any more, and switches fall only on multiples of 256 chips.
* ``desp_user_info`` of stage two, the frame wrap of the next chip's
  reference count. It gives block 150 for chip 0, which only the pilot
  and boundary outputs use, and stage two uses neither.
* Lost resets of the regenerator's products and of the sequencer start
  pulse. The products are used only behind their valid bits, and the start
  pulse is cleared by its own input during any reset of three cycles.
* ``combiner``, stage-one decision strobe stuck at 1. The queue entry of the
  symbol just decided is then written in every cycle, and the last write
  carries the decision before any unit reads that entry.

Release 1.1 reworked the regenerator, the despreader and the combiner, so
the draw moved again. On the merged RTL (run r12) the bench caught 28 of 30
mutants of all modules (two more proved equivalent) and 18 of 20 in control
logic. With the ``settle`` run (run r14) it catches 29 of 30 and 18 of 20 on
the same draw, and with the second segment of ``commit`` (run r15) 29 of 30
and 19 of 20. The survivors of r12, two of which remain:

* ``finger_table``, the phase test of the new settle test inverted
  (``seq_phase > DECIDE_PHASE``). The fetch then compares a finger's start
  with the chip one off, so a version settles at an age of 511 chips for
  fingers fetched in phases 1 to 32, and of 513 for fingers 0 to 2, which
  are fetched in phases 33 to 35. Only the late case changes an output,
  where a disabled finger's assignment waits for a slot boundary of its new
  user that falls exactly 512 chips after its present version began.
  ``reassign`` makes that boundary only for finger 10, which settles early
  under the mutant, so the mutant survived. The ``settle`` run was added for
  it and makes the boundary for fingers 0, 1 and 2. With the mutant in a
  copy of the RTL and assertions off, as in the mutant runs, ``settle``
  fails with 944 wrong symbols from period 3505 on while ``reassign``
  passes, and a mutant that is late in only one of the three phases fails
  it too (332 to 944 wrong symbols). With assertions on, the RTL's own
  check of the settle flag against the version's age stops every run.
* ``regen_multiplier``, valid of lane 0 stuck at 1. The sums then also take
  the products of cycles without a sample, and those products are zero: the
  finger select clears the estimates of a sample without a version
  (``sel_e0`` and ``sel_e1`` in ``regen_select.sv``), the single lane merges
  its two record streams with an OR of all-zero records, and the shaper and
  the multiplier pass valid and estimates through the same registers. A zero
  product leaves a started sum as it was. Into a sum whose restart flag is
  set it loads the rounding constant and clears the flag, and that sum then
  reads ``128 >> 8 = 0``, as the flag gives, and the next product is added
  to the same constant that the flag would have started from. Every value
  that the read-modify-write takes is therefore unchanged, so the mutant is
  equivalent. ``make prove`` proves it (see below).
* ``regen_history``, the entry preparation loading the set marker's compare
  in every cycle but phase 32. The marker is read only when the entry is
  taken in phase 33, and it then holds the compare of phase 31 instead of
  32. Its inputs cannot change between those two cycles: the history chip
  loads only in phase 30 (``code_load`` in ``regenerator.sv``) and the
  user's switch chip only at the decision in phase 0 (``regport_user.sv``).
  The mutant is equivalent, and ``make prove`` proves it (see below).
* ``regport_user``, the decision strobe inverted for the settle period. The
  mutant stores the settle period in the cycles before the decision in
  which the switch is already due, one period early, which no output shows
  (as for the survivor of release 1.0 in the same register). But when the
  commit reaches the register file in the last cycle before the decision,
  no such cycle exists, the settle period keeps its old value and the user
  does not settle until the period count wraps. ``commit`` gained a second
  segment for this case (run r15). With the mutant in a copy of the RTL
  the run fails with ``read of register 0x14 in period 1040: got 00000000,
  expected 00000001``, because the set for boundary 1024 is taken 768 chips
  after the switch, and in run r15 the sign-off's draw catches the mutant
  in ``commit``. The RTL of release 1.1 and that of release 1.0 both pass
  the new segment. The segment does not check its own timing: a register
  port one cycle faster would move the commit into phase 34 and leave the
  mutant uncaught, while one cycle slower fails the run (the set is then
  taken a frame later).

The ``--seed 2`` draw of r15 leaves two survivors, both in stage one's
despreader:

* ``desp_user_info``, the DPCCH end flag of stage one loaded in every cycle
  instead of phase 32. It then turns one period early, so the combiner's
  DPCCH symbol count moves in phase 32 of the period before a DPCCH symbol's
  last chip instead of that period itself. The count only indexes the
  queue write of a stage-one DPCCH decision, which comes at least one period
  after the symbol's last chip and long before the next symbol ends, and
  the count is equal by then. No output changes, and ``make prove`` proves
  it (see below).
* ``desp_slot``, the accumulator stage's DPDCH end flag without a reset. It
  loads in every cycle from a register that has one, so the first clock
  edge inside any reset of the minimum three cycles clears it. The mutant
  is equivalent from that edge on, which ``make prove`` proves (see below).

The mended register and searcher ports (release 1.3) moved the default draw
again. With the bench of release 1.3 it catches 28 of 30 mutants of all
modules and 18 of 20 in control logic (run r25). Two survivors are the
lane-0 valid and the set marker above, which ``make prove`` proves. The
other two are new, and neither changes an output:

* ``regenerator``, the read-modify-write chip ``x_chip`` without its
  reset. Its next value is the constant start while the sequencer is not
  running, which holds through every reset and until the first chip
  period, so it equals the RTL's from the first clock edge after any reset.
  Before that edge, its only readers (the finger select, behind the finger
  bus's valid, and the read-modify-write, behind ``seq_run``) are idle.
* ``reset_sync`` of ``rst_reg_n`` bypassed in operation, so the ``clk_reg``
  flops leave their reset at the pin's rise instead of on the third edge.
  The handshake stays cut until ``u_main_sync`` reports the ``clk`` domain
  up, and ``u_main_sync`` follows ``u_rst_ack_sync``, which still releases
  on the third edge. Before that the pin registers feed only the flag that
  marks a request waiting out a cut, which makes it a cut request only when
  the ``clk`` domain is seen in reset after it, never while ``rst_n`` stays
  high. So every port shows the same values at every edge, and all twelve
  runs pass with the mutant in a copy of the RTL. Only the timing of the release changes,
  which a zero-delay simulation cannot show. Sign-off's crossing check on
  the netlist would find the missing synchronizer.

A fifth survivor, one finger's pending flag without a reset, was answered
with a better test: ``reset_clk`` now assigns every finger again after its
reset.

The handshake of release 1.4 left the default draw as it was: 28 of 30 and
18 of 20 with the same four survivors (run r26). The ``--seed 2`` draw
catches 30 of 30 and 17 of 20. Two of its survivors are those of release
1.1, which ``make prove`` proves. The third is new and changes no output:

* ``regport_access``, bit 0 of ``settle`` stuck at 1, so that after a reset
  of the ``clk`` domain the stale-request filter may clear one ``clk`` cycle
  sooner. The request flag now takes the clear of either reset and stays low
  until the port settles, at least four ``clk_reg`` edges (60 ns) after
  ``rst_n`` rises, while the ``clk`` side leaves its reset within three
  ``clk`` cycles of the rise and clears the filter two cycles later (36 ns
  in all). The request is therefore low in the cycle that the mutant
  changes, at the rated clocks. It is argued, not proved.

A finger's pilot sum with bit 12 inverted survived the first draws. Every
finger's DPCCH symbols arrive exactly 9216 cycles apart, so a bit that
toggles in every cycle in between is back in place when it is read, and the
mutant cannot be seen.

Proofs of the surviving mutants
-------------------------------

``make prove`` (``formal/prove.py``) proves the two survivors of the default
draw and both survivors of the ``--seed 2`` draw equivalent to the RTL with
SymbiYosys, running the five proofs side by side. Three survivors are
patches (``formal/*.patch``) that turn a copy of an RTL module into a
mutant module. A harness runs the RTL module and the mutant side by side on
the same inputs, each from reset, and asserts that their outputs are equal
in every solver step. Where the argument needs more than the module, the
harness assumes facts about the module's inputs, and ``block_facts`` proves
each of these facts on the whole RTL. The fourth survivor changes a single
register, which its harness models beside the RTL's (see the end of this
section).

==========================  =====================  ==============================================
proof                       engine                 proves
==========================  =====================  ==============================================
``block_facts``             PDR (ABC)              the facts below, on the whole RTL
``regen_history_prep``      k-induction (Yices)    equal history, weights and symbol counts
``regen_multiplier_valid``  k-induction (Yices)    equal subtrahends from lane 0's sums
``desp_slot_end_reset``     PDR (ABC)              equal outputs of stage one's slot sequence,
                                                   the end flag from its reset's first edge on
``desp_user_info_end``      k-induction (Yices)    equal outputs of the decision queue, with
                                                   the steps of the argument
==========================  =====================  ==============================================

The facts that the two module proofs assume are these:

* User 0's preparation phase follows a cycle of the run that is not a
  preparation phase, and the history chip and switch chip keep their values
  from that cycle.
* The run flag, the phase, the history chip and the switch chip change only
  at a rising clock edge or in reset. The run flag is low in reset, and the
  reset is released at a clock edge.
* A shaped sample without valid carries zero estimates.
* Every reset of stage one's slot sequence lasts over a rising clock edge,
  and its two lanes share that reset.

``block_facts`` also proves the glue of the ``desp_user_info`` proof. The
sequencer, the four users' sets, the user information unit and the decision
queue run on the one clock and the one reset, and every input of theirs that
that proof does not leave free is what its harness gives it: the
sequencer's outputs, the sets, the decision strobe of phase 0, the decide
and count strobes of phases 27 and 32, and the symbol flags.

The multiplier proof also proves the steps of its induction: equal
products, zero products without valid, and for each user either equal
sums, two fresh sums, or a fresh sum in the design where the mutant's sum
holds the rounding constant.

The proofs work on these terms:

* ``clk`` toggles in every solver step. ``clk_reg`` and every input port
  change freely. ``scan_en`` and ``test_mode`` are held low, as in every
  functional run, because in scan shift the chains and not the function
  load the flops.
* The SRAM outputs are free in every step, and so is any value that the RTL
  leaves undefined.
* The kit's clock gate is modelled as a latch and an AND gate
  (``formal/cells.sv``), so the gated history takes only the edges that its
  enable lets through.
* The RTL's own assertions are not part of the proofs (the bench checks
  them). The proofs hold at 12 fingers, where the sign-off draws its
  mutants, and the multiplier proof covers the single lane of that size
  only.

Each proof was seen to fail on a bad input from ``formal/bad/`` (run r18):

* ``code_phase_31.patch``, the history chip loaded in phase 31:
  ``block_facts`` gives a counterexample at step 115, the chip changing
  into the preparation phase.
* ``shaper_estimate_reset.patch``, an estimate of all ones out of reset:
  ``block_facts`` gives a counterexample on the estimates.
* ``regen_history_switch_inverted.patch``: ``regen_history_prep`` gives a
  counterexample at step 9, the histories differing.
* ``regen_multiplier_valid_zero.patch``, valid stuck at 0:
  ``regen_multiplier_valid`` is undecided at its depth of 4, which fails,
  and with ``--depth 10`` gives a counterexample at step 5.
* ``reset_sync_bypass.patch``, the reset synchronizer bypassed:
  ``block_facts`` gives a counterexample at step 1, a reset of the slot
  sequence without a clock edge.
* ``desp_slot_end_inverted.patch``, the flag without reset and inverted:
  ``desp_slot_end_reset`` gives a counterexample at step 1.
* ``combiner_count_phase_33.patch``, the combiner's count strobe one
  phase late (run r22): ``block_facts`` gives a counterexample at step 115,
  the queue's count strobe against phase 32.
* ``desp_user_info_done_early.patch``, stage one's DPCCH done flag one
  period early, so that a decision falls in the period in which the two
  counts differ (run r22): the base case of ``desp_user_info_end`` passes
  to its depth and the induction fails on the done flag's step. The patch
  changes nothing before the 64th period, beyond the base case's depth, so
  this proof fails without a counterexample from reset.

The ``desp_slot`` flag may differ in a reset before its first clock edge.
Outside the module only the symbol accumulators of both stage-one lanes
read it (``s2_ai`` and ``s2_aq`` in ``desp_lane.sv``). The lanes share the
slot sequence's reset, which ``block_facts`` proves, and these registers
are reset asynchronously, so neither can take the flag in that window. That
they are reset asynchronously is read from the RTL, not proved.

The ``desp_user_info`` survivor of the ``--seed 2`` draw turns the enable
of one register into a constant: stage one's DPCCH end flag loads in every
cycle instead of phase 32, with its reset unchanged. Nothing in the unit
reads the flag, so ``formal/desp_user_info_end.sv`` keeps one copy of the
unit and models the mutant's flag beside it. It runs the sequencer, the four
users' parameter sets, the user information unit and two decision queues,
one counting DPCCH symbols with the RTL's flag and one with the mutant's,
and asserts that the two queues' outputs are equal. The reset, the start
pulse, the register writes, the decision signs and the regenerator's
indices are free. The glue between these units (the register port's
decision strobe in phase 0, the despreader's symbol flags, the combiner's
decide and count strobes in phases 27 and 32, and the one synchronized
reset) is written into the harness, and ``block_facts`` proves that the
block gives the units the same.

k-induction closes at depth 26 with the steps of the argument asserted
beside the outputs:

* The stage-one and generator reference counts move with the period count,
  so their low bytes stay 0xBE and 0xF8 above its own.
* Every user's switch chip is a multiple of 256 chips. A settled user's
  previous enable equals its present one, and an unsettled user is at most
  1032 periods past its switch, with its settle period 1031 after it.
* Stage one's enable, both the one in use and the one loaded in phase 32,
  is that of the set which applies to its chip. The load in phase 32 of a
  period whose reference count ends in 0xFE therefore keeps the enable.
* The two end flags, the DPCCH done flag and the two strobes follow the
  reference count and the phase.
* The mutant's DPCCH count leads the RTL's by the user's enable from phase
  33 of the period whose reference count ends in 0xFE to phase 32 of the
  next, and the two queues hold equal state otherwise.

In short, a user's enable changes only at a multiple of 256 chips, so the
two chips that the two flags count share it, and no stage-one DPCCH
decision falls in the period in which the counts differ. This proof
replaces the earlier one on the whole RTL, which gave no answer in 2300 s
(run r19) or in 15,000 s (beside run r21). Run r22 records it.

Not covered
-----------

* Assignment words in cycles 1 and 2 after ``rst_n`` rises, which must be
  ignored. The port's pin register is held in reset then, as for the wideband
  samples that ``reset_both`` sends in those cycles, but no run sends a word
  there. A word taken would only show after a whole pilot field.
* A lost reset of the pending flag of the last two fingers. ``reset_clk``
  assigns them again in cycles 3 and 4 after its reset, which replaces a
  stale pending assignment before it can act.
* ``rst_n`` falling in the ``clk_reg`` cycle after the last edge at which
  ``reg_req`` and ``reg_ack`` are both high, in the ``USER_COMMIT`` sweep (see
  above).
* ``NCO_FREQ`` written during the stream. A new step acts from the next
  sample, and no window of the stream pins a write to one sample gap.
* The reference frame wrap at chip 38400 (``srch_res_sof`` after chip 0, a
  long code restarting in mid-run), and chip indices from 32768 on.
* Reserved values (``sf_log`` 7, frame offsets above 149).
* Scan and ``test_mode``, which stay low in every run.
