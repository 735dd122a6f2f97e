Jiujiang-PIC interface
======================

Jiujiang-PIC has four interfaces on the main clock ``clk`` and one on its own
register clock ``clk_reg``. This note gives what is seen at every port and
register, and the outcome wherever two requests can meet on one resource.
Numbers and arithmetic that the ports expose are defined in the plan
(``doc/plan.rst``), section Arithmetic.

Ports
-----

Every input and output except ``sym_ready`` is registered at its pin, with no
logic between the pin and the flop. The edge column is the die edge that the
pin is placed on.

============================================  =====  ====  =========  =====
port                                          dir    bits  clock      edge
============================================  =====  ====  =========  =====
clk                                           in     1                west
rst_n                                         in     1     async      west
wb_valid                                      in     1     clk        west
wb_ant0_i, wb_ant0_q, wb_ant1_i, wb_ant1_q    in     16    clk        west
srch_res_valid, srch_res_ant, srch_res_sof    out    1     clk        north
srch_res_data                                 out    32    clk        north
srch_fa_valid                                 in     1     clk        north
srch_fa_data                                  in     32    clk        north
sym_valid                                     out    1     clk        east
sym_i, sym_q                                  out    8     clk        east
sym_user                                      out    2     clk        east
sym_chan                                      out    1     clk        east
sym_ready                                     in     1     clk        east
clk_reg                                       in     1                east
rst_reg_n                                     in     1     async      east
reg_req, reg_we                               in     1     clk_reg    east
reg_addr                                      in     8     clk_reg    east
reg_wdata                                     in     32    clk_reg    east
reg_ack                                       out    1     clk_reg    east
reg_rdata                                     out    32    clk_reg    east
scan_en, test_mode                            in     1                west
scan_in                                       in     9                west
scan_out                                      out    9                west
============================================  =====  ====  =========  =====

Both resets are active low, asserted asynchronously and released through a
reset synchronizer in their own domain. ``test_mode`` bypasses the reset
synchronizers and ``scan_en`` enables the clock gates, for scan only. Both are
held low in operation.

Wideband input
--------------

Each cycle in which ``wb_valid`` is high carries one sample of both antennas,
16-bit two's complement I and Q, at 30.72 Msps (eight samples per chip). The
samples are numbered from 0 after reset, and chip ``k`` is made from samples
``8k`` to ``8k+7``.

The contract:

* ``wb_valid`` is high at most once in any four consecutive cycles.
* It is high eight times in 36 cycles on average.
* Sample ``8k+7`` arrives within 8 cycles of cycle ``t7 + 36k``, where ``t7``
  is the cycle in which sample 7 was accepted.

Period 0 of the chip sequencer begins exactly 16 cycles after the cycle in
which sample 7 is accepted. Every period is 36 cycles, so period ``P`` begins
at cycle ``t7 + 16 + 36P``. Events below are placed in periods on this count.

A chip that finds both words of the input buffer still full is lost, and
``STATUS.wb_overflow`` is set. Within the contract this never happens. The
port accepts samples from cycle 3 after ``rst_n`` rises.

Searcher port
-------------

The residual stream carries two words per chip, antenna 0 then antenna 1, in
consecutive cycles with ``srch_res_valid`` high. In period ``P`` it carries
chip ``P - 452`` (nothing while that index is negative). ``srch_res_ant`` names
the antenna and ``srch_res_sof`` is high on both words of every chip whose
index is a multiple of 38400, the first chip of the block's reference frame.
There is no back-pressure. Word layout:

=======  ==========================================
bits     field
=======  ==========================================
31:24    sample 0 (on time), I
23:16    sample 0, Q
15:8     sample 1 (half a chip later), I
7:0      sample 1, Q
=======  ==========================================

The same layout is used in the chip windows.

A finger assignment is one word with ``srch_fa_valid`` high for one cycle. At
most one word per cycle is taken, and words are taken in arrival order. A word
at the pins in phases 0 to 30 of period ``P`` is considered from period
``P + 1``, and one in phases 31 to 35 from period ``P + 2``.

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
4:0      finger       finger number; numbers of NUM_FINGERS and above are ignored
5        enable       1 enables the finger, 0 disables it
7:6      user         user 0 to 3
14:8     delay        path delay in half chips, 0 to 127
31:15    (reserved)   ignored
=======  ===========  ==============================================

An assignment to an enabled finger takes effect at the next slot boundary of
the finger's present user at which its present version has settled (512
chips after it began, always true unless the user's frame offset has just
changed). An assignment to a disabled finger takes effect at
the next slot boundary of the new user that lies at least 512 chips after the
finger's present version began. Slot boundaries are counted at the stage-one
chip (plan, section Finger versions). A later assignment to the same finger
before it takes effect replaces the earlier one, so of two assignments to one
finger in a slot the later one wins. Assignments sent before period 0 are held
and take effect at the first boundary that the rules allow. The port accepts
words from cycle 3 after ``rst_n`` rises.

Symbol output
-------------

Stage-two soft symbols leave through a 16-entry FIFO and an output register.
A symbol moves in every cycle in which ``sym_valid`` and ``sym_ready`` are both
high. ``sym_valid`` never falls without a transfer, and the other outputs do
not change while ``sym_valid`` is high without a transfer. ``sym_ready`` may
change in any cycle, single-cycle pulses included. Every symbol leaves exactly
once, in order.

=========  ====  =============================================
port       bits  meaning
=========  ====  =============================================
sym_user   2     user
sym_chan   1     0 for DPCCH, 1 for DPDCH
sym_i      8     soft symbol, in-phase
sym_q      8     soft symbol, quadrature
=========  ====  =============================================

Within one chip period the symbols are queued user by user, user 0 first, and
for each user the DPCCH symbol before the DPDCH symbol. The chip pipeline
cannot stall: a symbol that finds 16 symbols in the FIFO is dropped, even if
one leaves in the same cycle, ``DROP_COUNT`` is
incremented and ``STATUS.sym_drop`` is set.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The master drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, keeps them
steady until ``reg_ack`` is high, then lowers ``reg_req``. The block raises
``reg_ack`` with ``reg_rdata`` valid (for a read) once the access has been made
in the ``clk`` domain, and lowers it after ``reg_req`` has fallen. The master
raises ``reg_req`` again only after ``reg_ack`` has fallen. ``reg_rdata``
changes only at the edge at which ``reg_ack`` rises for a read, and holds its
value until the next read completes. A read cut by ``rst_n`` is the one
exception (see Resets).

An access is made in the ``clk`` domain within one ``clk_reg`` cycle plus
five ``clk`` cycles of the first ``clk_reg`` edge at which ``reg_req`` is high,
on the address and data held at that edge, and ``reg_ack`` rises within four
``clk_reg`` cycles after it. A reset of either domain in between adds its
length and five ``clk_reg`` cycles. Writes from this port and the chip
pipeline share only ``STATUS`` and ``DROP_COUNT``. An event in the cycle of a
clearing write is kept, so its bit stays set and ``DROP_COUNT`` restarts at 1.

Register map
~~~~~~~~~~~~

Addresses not listed read as zero and ignore writes. Per-user registers of
user ``u`` sit at ``0x10 + 8u``.

==========  ==============  ======  =============================================  ===========
address     name            access  fields                                         reset
==========  ==============  ======  =============================================  ===========
0x00        ID              R       31:16 0x4A50, 15:8 0x01, 7:0 NUM_FINGERS       0x4A5001nn
0x01        NCO_FREQ        RW      31:0 carrier phase step per wideband sample    0
0x02        EXT_CTRL        RW      4:0 extractor output shift                     16
0x03        STATUS          R/W1C   0 wb_overflow, 1 sym_drop, 2 stage_busy        0
0x04        DROP_COUNT      R       15:0 dropped symbols, saturating               0
0x10+8u     USER_CODE       RW      23:0 long scrambling code number               0
0x11+8u     USER_CONFIG     RW      0 enable, 3:1 sf_log, 15:8 frame offset        0
0x12+8u     USER_WEIGHT     RW      7:0 w_d, 15:8 w_c                              0
0x13+8u     USER_SHIFT      RW      4:0 shift_d, 12:8 shift_c                      0
0x14+8u     USER_COMMIT     W, R    write: commit; read: 0 set while pending       0
==========  ==============  ======  =============================================  ===========

* Reads return only the defined fields, and undefined bits read 0. Any
  write to ``USER_COMMIT`` commits, whatever its data. ``w_d`` and ``w_c`` are
  unsigned.
* ``sf_log`` gives the DPDCH spreading factor ``SF = 4 << sf_log`` (0 to 6, so
  SF 4 to 256). The value 7 is reserved.
* The frame offset is in units of 256 chips, 0 to 149. Values above 149 are
  reserved.
* ``w_d`` and ``w_c`` are the regeneration weights of DPDCH and DPCCH, and
  ``shift_d`` and ``shift_c`` the output shifts of the soft symbols (plan,
  section Arithmetic).
* Writing 1 to a ``STATUS`` bit clears it. Clearing ``sym_drop`` also clears
  ``DROP_COUNT``.
* ``NCO_FREQ`` and ``EXT_CTRL`` act from the next wideband sample.

Per-user parameter sets
~~~~~~~~~~~~~~~~~~~~~~~

The four per-user registers of each user form a staged set. Writing
``USER_COMMIT`` marks the staged set pending. A pending set is taken at the
first chip ``n`` at the long-code generator (stage-one chip plus 58) that is a
frame boundary under the staged frame offset and at which the user's previous
switch at chip ``S`` has settled (``n - S >= 1024``). From that chip on, every unit uses
the new set for chip ``n`` and later and the old set for earlier chips, and
``USER_COMMIT`` reads 0 again. A set therefore never applies to part of a
frame, and no frame mixes old and new.

While a set is pending, writes to that user's staged registers and further
commits are ignored and set ``STATUS.stage_busy``, so the set that is taken is
exactly the one that was committed. A commit has no effect on a set that is
already taken.

Resets
------

=============  ==========================================================  ====================
reset          what it clears                                              minimum length
=============  ==========================================================  ====================
rst_n          the whole ``clk`` domain: sequencer, windows' pointers,      3 ``clk`` cycles
               fingers, user sets, status, FIFO and the register
               port's ``clk`` side (request synchronizer, ack flag),
               the request flag and ``reg_ack``
rst_reg_n      the register port's ``clk_reg`` side: pin registers,         3 ``clk_reg`` cycles
               handshake state, request flag, its acknowledge and
               reset synchronizers, ``reg_ack``
=============  ==========================================================  ====================

Each reset is asserted at once and released on the third edge of its own
clock after the pin rises, so a pulse of the minimum length clears every flop
and synchronizer of its domain. Cycle n after a reset is the cycle that ends
with the n-th rising edge of its clock after the pin rises. Wideband samples
and ``srch_fa`` words in cycles 1 and 2 after ``rst_n`` are ignored, and those
from cycle 3 on are taken. The SRAM contents are not cleared, and no
output depends on a word written before the reset. After ``rst_n`` the chip
count, the sequencer and the windows restart as after power-up: the next
sample accepted is sample 0.

A reset of one domain alone, during a register access:

* ``rst_reg_n`` alone. The address, data and write-enable hold registers have
  no reset and load only while the port is idle. The port leaves the idle
  state at the reset and returns to it only after the reset has ended and the
  ``clk`` domain's acknowledge has fallen, so an access that the ``clk`` domain
  has already seen completes as issued, and one that it has not seen never
  starts. ``reg_ack`` is low during the reset and the master must start its
  access again. The port takes a request again from the sixth ``clk_reg``
  edge after ``rst_reg_n`` rises.
* ``rst_n`` alone. All registers of the ``clk`` domain return to their reset
  values, and a write whose request was raised before ``rst_n`` fell is never
  made after the reset (two pulses that no ``clk_reg`` edge separates count
  as one, and a pulse that no ``clk_reg`` edge sees may not count). The port
  learns of the reset through synchronizers on ``clk_reg`` and settles at
  the fifth ``clk_reg`` edge after ``rst_n`` rises (edge 5 below). ``reg_ack`` is low from the fall until then.

  An acknowledge counts as seen when ``reg_ack`` is high at a ``clk_reg``
  edge before ``rst_n`` falls. An access whose acknowledge the master has seen
  is finished. Its acknowledge is not given again, even while the master
  still holds ``reg_req``, and a read is not made again.

  Every other access whose request was raised before the first ``clk_reg``
  edge after the fall is cut by the reset. That includes an access whose
  acknowledge the reset cleared before the master could see it, and one
  whose request was raised in the same ``clk_reg`` cycle as the fall. A cut
  access is not made between the fall and edge 5. At edge 5 and later, a cut
  write that the master still holds is acknowledged without being made, and
  a cut read that it still holds is made and returns the value after the
  reset. A cut read may already have loaded ``reg_rdata`` with the value
  read before the reset, at the last ``clk_reg`` edge before the fall or at
  one of the next two. Its acknowledge then rose at that edge and was
  cleared before the next, or was held low by the reset, and ``reg_rdata``
  is loaded again when the cut read is made.

  A request raised after that first edge waits with ``reg_ack`` low and is
  made from edge 5 on, like any access after the reset. If ``rst_n`` falls
  again before it is made, the rule above applies to the new reset, so the
  waiting request is cut. The port sees that second fall by sampling the
  ``clk`` domain's reset on ``clk_reg``. That reset rises at the second
  ``clk`` edge after ``rst_n`` rises, so two pulses count as one unless a
  ``clk_reg`` edge comes between that edge and the second fall. A pulse of
  the minimum length keeps it low across a ``clk_reg`` edge at the rated
  clocks (``clk_reg`` 50 MHz); a pulse that no ``clk_reg`` edge sees leaves a
  waiting request to be made or cut. Where ``rst_n`` falls or rises within
  the setup and hold window of a ``clk_reg`` edge, the port can take the
  change at that edge or at the next, and the edges above move by one.

No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` stays low while either domain is in reset, ``srch_fa`` words and
wideband samples are not taken while ``rst_n`` is low or during the two cycles
after its release, and ``sym_valid`` and ``srch_res_valid`` are low.
