Verification
============

The top-level testbench ``jiujiang_pic_tb`` (``tb/jiujiang_pic_tb.sv``, with the
port checker ``tb/port_monitor.sv``) drives ``jiujiang_pic`` at its ports only,
as the specification describes them. It instantiates the block as ``dut``
with its default ``NUM_FINGERS``, reads that value from the ``ID`` register and
fails a case that was made for another one. Eight runs replay a case from
``tests/cases/`` and compare every stage-two symbol and every searcher word
with the reference model. Three more runs have no case files and check the
resets and the register port against the rules of the interface.

The bench is built with Verilator (``--binary --timing``) and each run is
started from the project root with ``+test=NAME`` and ``+period_ns``. A run
prints one ``SUMMARY`` line and ends with ``BENCH PASS`` or ``BENCH FAIL``.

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
* Finger assignments go out at phase 4. Those before the stream go one per
  cycle, after the register writes before the stream have completed.
* A reset holds ``rst_n`` low from phase ``a8`` for ``a16`` cycles. The stream
  then starts again, after the given gap, with the next line of ``wb.hex`` as
  sample 0.
* ``sym_ready`` is high, random with single-cycle pulses (seeded by the event),
  or held low. Before a hold starts, the bench raises ``sym_ready`` until every
  symbol made before the hold has left, so the hold begins with an empty
  FIFO.

The wideband stream has three timings. Mode 0 sends eight samples in 36
cycles with spacings 4, 5, 4, 5, 4, 5, 4 and 5. Mode 1 places the last sample
of chip ``k`` at ``t7 + 36k + e``, where ``e`` steps through 8, 4, 0, -4, -8
and back to 8. While ``e`` falls every spacing is 4, the densest the contract
allows, and the jump from -8 to 8 takes up the slack. Both ends of the phase
bound are therefore met, and the average stays at 36 cycles per chip. Mode 2
is mode 1 until the period given in the case, then one sample every cycle.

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
  three cycles after it rises. ``reg_ack`` is low while ``rst_reg_n`` is low, and
  while ``rst_n`` has been low for three ``clk_reg`` cycles.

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
     - SF 256 and SF 4, delays 0 and 127, a reassignment and a channel change in mid-traffic.
     - R1, S4
   * - enable_late
     - ``+test=enable_late``
     - Assignments of disabled fingers at chips 300 and 1500 of a slot.
     - R7
   * - commit
     - ``+test=commit``
     - Code, SF and frame offset changed by commits at several phases, staged writes while pending and ``stage_busy``.
     - R5, S3
   * - ready
     - ``+test=ready``
     - Random ``sym_ready`` with single-cycle pulses, a hold that overflows the FIFO, ``DROP_COUNT`` and ``STATUS``.
     - R2, symbol port
   * - jitter
     - ``+test=jitter``
     - Worst phase within the input contract with nothing lost, then bursts that set ``STATUS.wb_overflow``.
     - R3, wideband port
   * - reset_clk
     - ``+test=reset_clk``
     - ``rst_n`` alone for 3 cycles in mid-traffic, then traffic set up again from register writes in the stream.
     - resets
   * - reassign
     - ``+test=reassign``
     - A finger moved between users, disabled and assigned again 20 chips later, two assignments in one slot, ignored finger numbers.
     - S1, S2
   * - reset_reg
     - ``+test=reset_reg``
     - Reset values, register map, ``rst_reg_n`` alone and ``rst_n`` alone in every cycle of a read and a write.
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
its request up. A write acknowledged before the reset is cleared by it, and
one acknowledged after it is made again, so the register holds the new
value. A read acknowledged before the reset returns the old value, and one
acknowledged after it returns the reset value. ``EXT_CTRL`` and a user
register return to their reset values in every trial.

Near the acknowledge the outcome is not fixed, in either direction:

* An acknowledge that was already crossing when ``rst_n`` fell can still
  reach the master up to two ``clk_reg`` cycles later, and the write it
  belongs to has then been cleared.
* The end of the request can still be crossing into the ``clk`` domain when
  the master already has its acknowledge. A reset then makes the ``clk``
  domain see the request again, and the write is made a second time after
  the reset.

The interface does not state either case, so the bench takes either outcome
when the acknowledge and the reset are within three ``clk_reg`` cycles of each
other, and counts those trials in the summary (``window`` and
``window_kept``).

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

Results
-------

All eleven runs pass on the RTL. The times below are for one thread, with
the bench and the RTL built by ``verilator --binary --timing -Wno-fatal``
(about 45 s) and the kit's SRAM models.

=================  =========  =======  ================================================
run                cycles     time     counts
=================  =========  =======  ================================================
workload           165,073    1.9 s    4172 symbols, 8218 searcher words, 36.00 cycles
                                       per chip
sf256_delays       208,233    2.2 s    2705 symbols, 10618 words
enable_late        206,791    2.2 s    2308 symbols, 10538 words
commit             150,487    1.5 s    2311 symbols, 7410 words, 12 reads
ready              118,951    1.2 s    1243 symbols (36 dropped as expected), 5658
                                       words
jitter             119,097    1.2 s    1703 symbols, 5600 words, 91 outputs after the
                                       bursts not judged
reset_clk          184,407    2.0 s    2678 symbols, 8386 words in two segments
reassign           208,233    2.0 s    3468 symbols, 10618 words
reset_reg          26,134     0.2 s    phases 2/10/2/10/8, 62 ``rst_n`` trials of which
                                       11 in the window
reset_both         38,216     0.3 s    48 words and 7 symbols, twice
reset_both seed 2  38,202     0.4 s    as seed 1
=================  =========  =======  ================================================

The whole set takes about 15 s. Many early symbols are zero, because a
finger joins combining only after a slot boundary and a whole pilot field.
The cases of ``reset_clk``, ``jitter`` and ``ready`` hold fewer than 120
symbols that are not zero.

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

Not covered
-----------

* Assignment words sent in the two cycles after ``rst_n`` rises. An ignored
  word would only show in the symbols after a whole pilot field, so
  ``reset_both`` does not send one.
* ``NCO_FREQ`` and ``EXT_CTRL`` written during the stream, which the case format
  cannot place exactly.
* Scan and ``test_mode``, which stay low in every run.
