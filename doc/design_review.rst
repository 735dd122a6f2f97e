Design review
=============

The plan was reviewed before design work, by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added five more cases (S1 to S5). Every fault below was fixed in the plan
unless the row says otherwise. The last column names the bench run
(``+test=...`` in ``design.json``), assertion or layout run that shows the fix.
A row whose covering run does not exist yet, or does not pass yet, says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - high
     - With one fixed lag between stage one and the regenerator, an SF-4
       chip at delay 0 was respread with a decision made 278 chips earlier
       than the lag allowed, and a reassigned finger at delay 100 had 54 chips
       of its old path regenerated with the new delay, which stage two then
       added back without having subtracted it.
     - Decision queues per user, read by each unit through its own symbol
       counters. Every finger keeps a present and a previous version with the
       chip at which the present one began, and every use picks the version of
       the chip it handles.
     - ``workload``, ``sf256_delays`` (SF 4 and 256, delays 0 and 127,
       reassignment and channel change), ``reassign``, all compared with the
       bit-exact model; assertion in the lanes and the regenerator that no
       chip older than the previous version is handled.
   * - R2
     - high
     - A ``sym_ready`` registered at its pin is seen a cycle late, so the
       output register either sends a symbol twice or loses one.
     - ``sym_ready`` drives the output register's load enable through a few
       gates, within the 4.12 ns budget.
     - ``ready`` (random ``sym_ready`` with single-cycle pulses, then FIFO
       overflow and ``DROP_COUNT``).
   * - R3
     - high
     - With one write slot per chip, a chip completing one cycle after its
       slot waits a whole period, the next one arrives four cycles apart and
       one chip is lost.
     - A two-word input buffer per antenna, two write slots per chip, a
       phase bound of 8 cycles in the input contract, and the sequencer's
       phase taken from the first chip after reset.
     - ``jitter`` (worst phase within the contract: nothing lost, status
       clear; then beyond the contract: ``STATUS.wb_overflow`` set).
   * - R4
     - high
     - 6.5 ns of logic and wire per stage leaves about -0.6 ns at the slow
       corner once clock-to-output, setup, 5% derate and uncertainty are in.
     - At most 5.5 ns of logic and wire per stage; the SRAM read path leaves
       about 1.2 ns, so every DOUT goes straight into a flop.
     - Placed timing at the slow corner with scan flops, clock gates, OCV and
       uncertainty (``runs/``).
   * - R5
     - medium
     - A code number written in frame n reached the long-code generator only
       at frame n + 2, and a set of several words could take effect half
       written.
     - A commit per user; the generator takes the committed set at a frame
       boundary under the new timing and every other unit follows by chip.
     - ``commit`` (code, SF and frame offset changed, commits at several
       phases).
   * - R6
     - medium
     - ``rst_reg_n`` alone, just after the ``clk`` domain sees the request,
       cleared the held address and data, so a wrong register was written.
     - The hold registers have no reset and load only while idle, so a reset
       of one domain changes only request and acknowledge.
     - ``reset_reg`` (each phase of a read and a write, then an access in the
       first cycle after the reset).
   * - R7
     - medium
     - A finger enabled at chip 300 of a slot was unmuted a slot later with
       no estimate from a whole pilot field.
     - An assignment starts an inactive version with no estimate; the finger
       joins combining, regeneration and add-back together at the first slot
       boundary after a whole pilot field under its assignment.
     - ``enable_late`` (assignments arriving at chips 300 and 1500 of a
       slot).
   * - R8
     - medium
     - The south row with the scrambling window needed 1983 um of a core of
       about 1980 um, and turning the macro ran its Metal4 supply stripes
       parallel to the Metal5 straps.
     - The scrambling window sits unturned on the west edge of the band; the
       south row holds only the raw banks.
     - Floorplan run with ``signoff run --early`` and the project's floorplan
       check (``flow/``).
   * - R9
     - medium
     - A 0.2 ns reserve is smaller than the kit update's own cost (about
       0.28 ns, plus 0.1 to 0.2 ns where a mux4 becomes two mux2).
     - Keep about 0.3 ns of setup slack at the slow corner where it can be
       had. Synthesizing with the banned cells already removed was not taken,
       since the frozen design must use the kit as it stands.
     - The ECO level's sign-off and ``make eco-changes`` in every whole
       sign-off since r09. Since r24 the frozen level's last stage repairs
       setup to 0.3 ns on extracted wires.
   * - R10
     - note
     - Read literally, "subtracted within 64 chips of the symbol's last chip"
       cannot be met on these memory ports, because a symbol's last chip
       needs the next symbol's decision for its pulse tail.
     - The plan holds the deadline the limit derives from: no residual word
       is read by stage two before its last subtraction (35 chips of margin).
       The latency table in the plan states this reading.
     - Assertion in ``u_chipbuf`` at every stage-two read, exercised by every
       bench run.
   * - R11
     - note
     - Forwarding "the newest in-flight write" cannot act when the read is
       issued, only at the subtract stage.
     - Superseded: the residual word of a chip is read once per antenna and
       the four users' sums are subtracted in a chain before the single
       write-back, so no read can see a stale word.
     - Every bench run (all users subtract from one word each chip; the
       searcher stream compares every residual word with the model).
   * - R12
     - note
     - The SRAM's address and data hold (0.75 to 0.91 ns at the slow corner)
       exceeds a flop's clock-to-output, so about 390 SRAM inputs need about
       0.5 ns of delay.
     - Keep-outs in front of each pin edge leave room for the delay cells.
     - Routed hold at the slow and fast corners in every whole sign-off
       since r06; the flow's hold repair gives the SRAM inputs a margin of
       0.10 ns, against 0.03 ns at every other end.
   * - S1
     - high
     - A finger's versions did not hold its user, so a finger moved from
       user 0 to user 1 had user 1's chips regenerated on user 0's old path
       and stage two descrambled old chips with user 1's code.
     - Every version holds its user. A reassignment of an enabled finger
       takes effect at the slot boundary of its present user.
     - ``reassign`` (finger moved from user 0 to user 1).
   * - S2
     - high
     - A finger disabled at a slot boundary and assigned again 20 chips later
       (at once, because it was disabled) lost the version that the
       regenerator and stage two still needed for the previous 384 chips.
     - No version starts before the present one has settled (512 chips).
       An assignment to a disabled finger waits for the new user's next slot
       boundary at or after that.
     - ``reassign`` (disable, then assign 20 chips later); assertion that no
       chip older than the previous version is handled.
   * - S3
     - high
     - Two buffers per user cannot hold the old set (still used by stage two
       up to 444 chips later), the new set and a third set that software
       stages right after the switch; and a write between commit and switch
       changed the committed set.
     - A staged, a present and a previous set per user; a set is taken only
       when the previous switch has settled (1024 chips); writes to a pending
       set are ignored and flagged in ``STATUS.stage_busy``.
     - ``commit`` (staged write while a commit is pending).
   * - S4
     - medium
     - With every tap choosing its own version, a pulse that straddles an
       estimate change needs two products per finger sample, 160 per chip at
       20 fingers, against 144 that four multipliers can give.
     - Fixed differently: versions start only at slot boundaries, and each
       regenerated sample takes the version of the chip at its pulse centre
       (under that version's own delay), so one product per finger sample
       suffices. The tails of up to four chips next to an estimate change are
       weighted with the centre's estimate, an error bounded by the change
       of estimate times the tail taps.
     - ``sf256_delays`` (channel change mid-traffic) and ``workload``,
       compared with the model that states the same rule.
   * - S5
     - medium
     - ``rst_reg_n`` alone while a write was in flight cleared the request,
       after which the reset-less hold registers could load from the port
       and the ``clk`` domain wrote wrong data to a wrong address.
     - Hold registers load only in the port's idle state, which the reset
       leaves; the port returns to it only after the reset has ended and the
       ``clk`` domain's acknowledge has fallen.
     - ``reset_reg`` (every phase of a read and a write). At the minimum
       reset length the ``clk`` side drops its acknowledge well inside the
       reset, so a reset that entered the idle state instead of leaving it
       would not show at the ports; that mutant is not caught by any run.

Release 1.1 area changes
------------------------

The changed plan for release 1.1 (the regenerator's multiplier lanes, sums
and window, the despreader's shared user timing and finger table, and the
combiner's one-part stage one, pilot ring and shared queue read port) was
read in the same way, by the requirements and the changed plan alone, with
a finger reassigned mid-slot, SF 4 and SF 256 together, 20 fingers at the
last slot of a chip and a reset in mid-traffic worked through it. The
reading found the rows below. It also recomputed the regenerator's one-lane
schedule (last sum in phase 27 at 12 fingers), the read-modify-write (4 of 5
cycles), the stage-two deadline (35 chips of margin), the one-type-per-chip
rule of the combiner and the width bounds, and found them right.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - T1
     - high
     - The decision queue shifts at the stage-one decision in phase 27 while
       the stage-one count moved only in phase 32, so the regenerator's
       reads in phases 28 to 31 took the position one place off (an SF-4
       user at chip 403 read the decision of symbol 31 for symbol 30).
     - The stage-one DPDCH count moves together with the shift, in the same
       cycle, so the position ``c - 1 - i`` holds at every read.
     - ``workload`` and ``sf256_delays`` (SF 4 and SF 256, searcher words
       and stage-two symbols compared with the model).
   * - T2
     - note
     - The settle test at the fetch was written as "the finger's flag", which
       would make a finger settled only at the one decision where its age is
       512, and an assignment 2560 chips into a version would wait about
       51 ms.
     - The test gives an event that sets the sticky settled bit at the
       decision; the bit is cleared when a version is made. The plan says
       so, and an RTL assertion compares the event with the age test of
       release 1.0 at every decision.
     - ``reassign``, ``enable_late`` and the assertion, in every run.
   * - T3
     - note
     - Read literally, the pass unit's three stages followed by the shift
       register put stage-one user 0 out of place in phase 32.
     - The last stage of a pass is the first place of the shift register:
       the pass issued in phase ``p`` is in place 0 in phase ``p + 3``.
     - Every bench run (the period registers of both stages feed every
       symbol); assertion that the inputs hold from phase 22 to the load.
   * - T4
     - note
     - The pilot ring needs exactly ``F`` DPCCH descriptors in finger order in
       every DPCCH chip; a descriptor withheld for a disabled finger would
       shift the other fingers' sums.
     - Every finger sends a valid DPCCH descriptor in every stage-one DPCCH
       chip, whatever its enable or set; separate bits say whether its entry
       is updated, cleared or kept.
     - Assertions on the finger order in the ring; ``enable_late`` and
       ``reassign`` (disabled fingers beside enabled ones).
   * - T5
     - note
     - A history entry of 4 bits seemed unable to hold the set and valid
       information of a chip.
     - No change: the entry keeps the set marker, and a chip of a disabled
       set is made 0 by its epoch's zero weights, as in release 1.0.
     - ``commit`` (sets enabled and disabled mid-traffic).
   * - T6
     - note
     - The regenerator's sum width was not derived in the changed plan.
     - The sums keep ``21 + clog2(F)`` bits, since a weighted sample stays
       within 21 bits whatever the weights; stated in the plan.
     - ``workload`` at 12 and 20 fingers.
   * - T7
     - note
     - Figures of the changed plan disagreed: the expected regenerator total,
       the product phases in the read-modify-write table, the budget row of
       the regenerator, the residual port count (25 of 36 at 20 fingers, not
       26) and the stage-one accumulator width.
     - The plan's figures were replaced by those of the RTL as built and of
       synthesis (run r12).
     - Run r12.
