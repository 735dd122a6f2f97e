Jiujiang-PIC plan
=================

Jiujiang-PIC is a two-antenna WCDMA uplink rake receiver with one stage of
parallel interference cancellation, for four users and a pool of
``NUM_FINGERS`` fingers (12 to 20, 16 as planned). It takes the 30.72 Msps
wideband stream of both antennas, despreads every finger twice, first on the
raw chips and then on the residual chips from which all users' regenerated
signals have been subtracted, and delivers stage-two soft symbols. It runs on
IHP SG13G2 at 138.24 MHz, 36 cycles per chip at 3.84 Mcps, as one flat level
with nine SRAM macros.

This plan is the specification. Ports and registers are in
``doc/interface.rst``. The arithmetic below is bit-exact: the reference model
in ``model/`` follows it and the testbench compares every symbol and every
searcher word with the model.

Units
-----

==========  =====================================================================
instance    function
==========  =====================================================================
u_carrier   NCO, complex mixer and decimating FIR per antenna, chip word packing,
            two-word input buffer
u_chipbuf   raw and residual windows (eight 256x32 macros), scrambling window
            (one 256x16 macro), long-code generators of four users, the window
            access schedule
u_desp      finger table, user timing of both stages, four despreader lanes
            (stage one and stage two of each antenna)
u_comb      channel estimates, maximal-ratio combining, hard decisions and
            decision queues, stage-two add-back, symbol FIFO and output register
u_regen     respread-chip histories, pulse shaping, channel weighting, per-user
            sums, read-modify-write of the residual window
u_regport   register port across ``clk_reg`` and ``clk``, user parameter sets
u_seq       chip period counters and the reference frame counters
u_srch      searcher port pins and the finger table
==========  =====================================================================

The chip period
---------------

Every unit follows one 36-cycle chip sequencer, so there is no arbitration in
the datapath. Period 0 starts 16 cycles after wideband sample 7 is accepted.
In period ``P`` each unit works on one chip index, at a fixed age behind ``P``:

==========================================  ============  ==================
work in period P                            chip index    name
==========================================  ============  ==================
write chip k to raw and residual windows    k <= P + 1    (write slots)
long-code generator                         P - 8         ``n_g``
stage one despreads transmitted chip        P - 66        ``n1``
regenerator takes chip into its history     P - 347       ``n_h``
regenerator read-modify-write of chip       P - 352       ``x``
stage two despreads transmitted chip        P - 450       ``n2``
searcher stream reads residual chip         P - 452       ``n_s``
==========================================  ============  ==================

Chip indices are counted from 0 at the first chip after reset, and each unit
also keeps the reference frame count ``r(n) = n mod 38400`` of its own chip
(negative indices count from 38400 down). A finger at delay ``d`` (half chips)
reads, for transmitted chip ``n``, the sample at half-chip index ``2n + d``,
that is chip ``n + d div 2``, sample ``d mod 2``. Stage one therefore reads ages
66 down to 3 and stage two ages 450 down to 387.

Arithmetic
----------

Two functions are used throughout. ``rsh(v, s)`` is ``v`` for ``s = 0`` and
``floor((v + 2^(s-1)) / 2^s)`` otherwise, a right shift rounded half up.
``sat_b(v)`` clamps ``v`` to ``[-2^(b-1), 2^(b-1) - 1]``. Complex values are
pairs of integers, ``conj(a + jb) = a - jb``, and a binary value maps 0 to +1
and 1 to -1.

Carrier extractor
~~~~~~~~~~~~~~~~~

Sample ``t`` of antenna ``a`` is ``w(t) = wi + j wq``. One NCO serves both
antennas: ``phi(0) = 0`` and ``phi(t+1) = phi(t) + NCO_FREQ mod 2^32``, with
the ``NCO_FREQ`` in force for sample ``t+1``, so the first sample that a write
acts on already takes the new step. With
``k = phi(t) >> 26``, ``co = floor(127 cos(2 pi k / 64) + 0.5)`` and
``si = floor(127 sin(2 pi k / 64) + 0.5)``::

    mi(t) = sat16(rsh(wi*co + wq*si, 7))
    mq(t) = sat16(rsh(wq*co - wi*si, 7))

The decimating FIR has 16 taps ``h = [0, -4, -14, -18, 9, 85, 189, 265, 265,
189, 85, 9, -18, -14, -4, 0]`` (sum 1024, linear phase, -1 dB at 2.34 MHz and
-13 dB at 5.34 MHz). For ``t`` with ``t mod 4 = 3``::

    y(t) = sum over i = 0..15 of h[i] * m(t - i)      (m of a negative index is 0)
    o(t) = sat8(rsh(y(t), EXT_CTRL))                  (I and Q alike)

Chip ``k`` is sample 0 = ``o(8k + 3)`` and sample 1 = ``o(8k + 7)``, packed as in
the interface's word layout. Both windows receive the same word.

Scrambling codes
~~~~~~~~~~~~~~~~

Each user has the uplink long scrambling code of its code number, as 3GPP TS
25.213 defines it (section on uplink long scrambling sequences). Two 25-bit
sequences are used::

    x(0..23) = code number bits 0..23, x(24) = 1
    x(i+25)  = x(i+3) xor x(i)
    y(0..24) = 1
    y(i+25)  = y(i+3) xor y(i+2) xor y(i+1) xor y(i)
    c1(i)    = x(i) xor y(i)
    c2(i)    = x(i+4) xor x(i+7) xor x(i+18) xor y(i+4) xor y(i+6) xor y(i+17)

``c2`` is ``c1`` shifted by 16777232 chips, taken through the masks above. For
user chip ``m`` (the chip index within the user's frame, below) the complex
code is ``S(m) = sr + j si`` with ``sr`` the value of ``c1(m)`` and ``si`` the value
of ``c1(m) xor c2(2 (m div 2)) xor (m mod 2)``. The sequences restart at every
frame. The generator of a user runs at chip ``n_g``, loads ``x`` and ``y`` at
user chip 0 and steps once per chip. Its word for chips ``2w`` and ``2w + 1``
(block chip index) is written at scrambling-window address ``w mod 256`` once
chip ``2w + 1`` is made, with bit ``8p + 2u`` holding the ``sr`` bit and bit
``8p + 2u + 1`` the ``si`` bit of user ``u`` for chip parity ``p``. The code of a
user whose set is disabled is not used.

User timing
~~~~~~~~~~~

For a user whose set that applies to chip ``n`` has frame offset ``tau`` (units
of 256 chips), the user chip is ``m(n) = (r(n) - 256 tau) mod 38400``. Slot
``m div 2560`` (0 to 14), slot boundary where ``m mod 2560 = 0``, DPCCH symbol
``(m mod 2560) div 256`` (0 to 9 in the slot) and the DPDCH symbol of ``SF``
chips follow from it. DPDCH uses the OVSF code ``C(SF, SF/4)``, whose chip
``m`` is +1 when bit 1 of ``m`` is 0 and -1 otherwise, for every SF from 4 to
256. DPCCH uses ``C(256, 0)``, all +1. A user's chips count only while its
set that applies to the chip is enabled. Slot boundaries follow from ``m``
under the set that applies to the chip, enabled or not (a disabled set after
reset has frame offset 0).

Despreading
~~~~~~~~~~~

For finger ``f`` with user ``u`` and delay ``d`` in the version that applies to
chip ``n``, lane antenna ``a``, the sample ``v = vi + j vq`` is read from the
raw window (stage one) or the residual window (stage two) at half-chip
``2n + d``. With ``S = sr + j si`` of user ``u`` at chip ``n``::

    yv = (vi*sr + vq*si) + j (vq*sr - vi*si)            (10 bits)
    A_d: at m mod SF = 0 start, A_d = yv * cd(m); else A_d += yv * cd(m)
    A_c: at m mod 256 = 0 start, A_c = yv;        else A_c += yv

``A_d`` and ``A_c`` are 18-bit complex accumulators. A DPDCH symbol ends at the
chip with ``m mod SF = SF - 1`` and gives ``D = sat10(rsh(A_d, sf_log + 1))``
per component. A DPCCH symbol is completed one chip late, at the chip with
``m mod 256 = 0`` that starts the next one, and gives
``C = sat10(rsh(A_c, 7))``. The late symbol belongs to chip ``n - 1``: it is
combined with the finger version and the user set of chip ``n - 1``, and it
counts only if that set is enabled. This keeps one complex product per finger
and chip in the combiner.

Accumulators run for every finger, enabled or not. Only the combiner's
inputs are gated.

Channel estimates
~~~~~~~~~~~~~~~~~

Stage one estimates every finger and antenna from the DPCCH pilot field of
slot format 0: symbols 0 to 5 of each slot carry the six pilot bits of the
slot, with the pilot pattern of 3GPP TS 25.211 for six pilot bits (bit 0 first,
``pilot(s, k)`` for slot ``s`` and bit ``k``). For DPCCH symbol ``k`` of slot
``s`` with value ``C`` and ``p`` the value of ``pilot(s, k)``::

    k = 0:      Pacc  = p * (Cq - j Ci)
    k = 1..5:   Pacc += p * (Cq - j Ci)
    k = 5:      E_next = sat8(rsh(Pacc, 3)) per component, valid

The estimate is valid only if the six symbols ``k = 0..5`` of one slot were
each completed for an enabled set, all under the same set (no switch between
them) and the same finger version, and that version is still the present one
when symbol 5 completes. The version and the set of a DPCCH symbol are those
of its last chip, ``n - 1``. A staged estimate is consumed when it enters a
version, and dropped when an assignment makes one.
A valid ``E_next`` enters the finger at its next version (below). ``E`` is an
8-bit complex value per finger and antenna.

The combiner keeps the field sums of the fingers in a ring of ``F`` entries
rather than in a store addressed by finger number. In a DPCCH chip every finger
sends its descriptor in finger order, one per cycle, whatever its enable, its
activity or its user's set, and a separate bit of the descriptor says whether
the entry is updated, cleared or kept, so the ring moves by one entry per
DPCCH descriptor. The head is always the entry of the descriptor's
finger, and it goes to the tail updated, cleared or unchanged. After the ``F``
descriptors of a chip the ring is back in its starting place. The RTL asserts
that a DPCCH descriptor of finger ``f > 0`` follows that of ``f - 1`` in the
cycle before, and that the one of ``f < F - 1`` is followed by that of ``f + 1``.

Combining and decisions
~~~~~~~~~~~~~~~~~~~~~~~

A version is *active* when it is enabled and holds a valid estimate. For each
user and stage, the products of active fingers whose version names the user
are summed over fingers and both antennas::

    Zd = sum of conj(E) * D        (DPDCH symbols ending at this chip)
    Zc = sum of conj(E) * C'       (DPCCH symbols completed at this chip)

``D'`` and ``C'`` are ``D`` and ``C`` in stage one, and include the add-back in
stage two. The sums are exact. A product part is at most
``2 * 128 * 512 = 2^17`` in magnitude and a chip adds at most two products per
finger and user, so ``19 + clog2(2F)`` bits hold every sum (24 bits at 12 and
16 fingers, 25 at 20). A user whose set is enabled gives a symbol at every
symbol end, whether or not any finger is active.

* Stage one makes hard decisions ``d = +1`` if ``Re Zd >= 0`` else -1, and
  ``c = +1`` if ``Im Zc >= 0`` else -1, and writes them to the user's decision
  queues.
* Stage two gives soft symbols. DPDCH: ``sym_i = sat8(rsh(Re Zd, shift_d))``,
  ``sym_q = sat8(rsh(Im Zd, shift_d))``. DPCCH: ``sym_i = sat8(rsh(Im Zc,
  shift_c))``, ``sym_q = sat8(rsh(-Re Zc, shift_c))``. The shifts are those of
  the set of the symbol's last chip.

Frame offsets are multiples of 256 chips, so a DPDCH end (``m mod 4 = 3``) and a
completed DPCCH symbol (``m mod 256 = 0``) never fall in one chip, and every
descriptor of a stage in one chip has the same type. Stage one therefore forms
only the part that the chip's decisions need, ``Ei Di + Eq Dq`` in a DPDCH chip
and ``Ei Dq - Eq Di`` in a DPCCH chip, with two products per lane and one sum
per user. The RTL asserts that no stage-one descriptor has the other type than
the chip's symbols. Each stage adds both antennas' products of a finger in one
cycle, so one adder per part serves the four users.

The shifted soft value is held clamped to 10 bits before rounding, because
every value beyond that range rounds beyond 8 bits and saturates alike.

Decision queues
~~~~~~~~~~~~~~~

Each user has a DPDCH queue of 128 decisions and a DPCCH queue of 4, indexed
by symbol counters. Every unit that follows a user's symbols (stage one, the
regenerator's history input and stage two) keeps its own pair of counters,
all 0 after reset. After handling chip ``n`` of an enabled set, a unit adds 1
to the DPDCH counter when ``m mod SF = SF - 1`` and to the DPCCH counter when
``m mod 256 = 255``. All three see the same chips in the same order, so their
counters name the same symbol. Stage one writes each decision at its symbol's
index (the DPCCH one at the counter minus 1, since it is completed late).
Stage two trails stage one by 384 chips, which is 96 SF-4 symbols, so the
queue of 128 is never overrun.

Each DPDCH queue is a shift register that takes a decision at every stage-one
DPDCH end, so the decision of symbol ``i`` sits at position ``c - 1 - i``
(mod 128), with ``c`` the stage-one DPDCH counter, which moves with the shift
in phase 27. One read port serves the eight DPDCH reads of a period, one user
per cycle:

==========  ===============================  ==================================
phase       reader                           result
==========  ===============================  ==================================
28 to 31    regenerator, users 0 to 3        held for the regenerator's take
33 to 35    stage two, users 0 to 2          that user's stage-two decisions
0           stage two, user 3                that user's stage-two decisions
==========  ===============================  ==================================

The regenerator takes its decisions in phase 32 and moves its counters at the
end of phase 33, so the reads in phases 28 to 31 see what phase 32 would
see. Stage two's counters move at the end of phase 32 and its first
descriptor comes in phase 1. The DPCCH decisions of stage two are taken in
the same cycles, and the regenerator's DPCCH decisions are read directly. The
RTL asserts that no stage-two descriptor arrives in phases 34, 35 and 0,
while the stage-two decisions change.

Regeneration
~~~~~~~~~~~~

The regenerator keeps for each user a history of the 72 transmitted chips
``x - 67`` to ``x + 4``. Chip ``n`` enters at the end of period ``n + 347``,
ready for the read-modify-write of chip ``x = n - 4`` in the next period. Its
entry is,
for an enabled set of chip ``n``, the DPDCH decision ``d`` of its symbol times
``cd(m)``, called ``a``, the DPCCH decision ``c`` of its symbol, called ``b``, the
code ``S(m)``, and a bit that marks the set it belongs to. A disabled chip is
marked invalid. The respread chip value uses the weights of the chip's own
set::

    chip(n) = (w_d*a*sr - w_c*b*si) + j (w_d*a*si + w_c*b*sr)      (10 bits)

and is 0 for an invalid chip. The pulse is the transmitter's root-raised
cosine (roll-off 0.22) at two samples per chip over four chips each side,
normalized to 64 at its centre::

    g[0..8] = 64, 38, -3, -11, 3, 5, -2, -2, 2     (g[j] = g[-j])

For finger ``f`` and residual sample ``H = 2x + s`` (``s`` = 0, 1) the version is
chosen by the chip at the pulse centre under each version's own delay.
With the present version ``cur`` (started at chip ``N``) and the previous
version ``prev``:

* ``cur`` claims ``H`` when ``H - d_cur >= 2N``, and ``prev`` claims it when
  ``H - d_prev < 2N``.
* The sample uses ``cur`` if ``cur`` claims it and is active, else ``prev`` if
  ``prev`` claims it and is active, else nothing.

A change of user or delay always starts an inactive version, so the active
versions of a finger share user and delay, at most one active version claims
a sample, and each sample costs one product per antenna. With
the chosen version's delay ``d``, user ``u`` and estimate ``E`` of antenna ``a``::

    U   = sum over j in -8..8 with (H - d - j) even of g[|j|] * chip((H - d - j) / 2)
    U'  = rsh(U, 4) per component                      (14 bits)
    R   = E * U'                                       (complex product)
    Q(u, a, s) = sat10(rsh(sum of R over the fingers of user u, 8))

The residual word of chip ``x`` in antenna ``a`` is read once, and for
``u = 0, 1, 2, 3`` in turn every sample component becomes
``sat8(v - Q(u, a, s))``. The word is written back at most five cycles after
its read, so the four users' subtractions form one read-modify-write and no
read ever sees a stale word.

The tails of a pulse that straddles an estimate change are weighted with the
estimate of the centre's version. That differs from a per-chip choice only in
the four tail taps on each side (``|g| <= 11`` of 64) and by the change of
estimate, and it keeps the multipliers at one product per finger sample.

Regenerator schedule
~~~~~~~~~~~~~~~~~~~~

A multiplier lane weights one finger sample per cycle with two 8x14 complex
products, one per antenna, and adds the two real products of each component
before the sums. We use one lane while the ``2F`` samples of a chip reach the
sums before phase 28, which holds up to ``F = 12`` (``2F + 3 <= 27``), and
two lanes above that, one per sample.

With one lane, sample 0 of finger ``f`` takes the lane as its finger passes,
and the chosen version of sample 1 (valid, user, window offset, delay parity
and both estimates, 42 bits) waits ``F`` cycles in a delay line and follows
after the last finger. Each record is then shaped alone, so one pulse sum per
component serves both kinds of sample. Its window holds the four chips on
each side of the pulse centre and, for a sample centred on a chip, the centre
itself, so sample 0 of an odd delay starts one entry later (an offset of up
to 64 in the 72 entries).

====================================  ==========================  ===========================
event                                 one lane (F <= 12)          two lanes (F = 13 to 20)
====================================  ==========================  ===========================
sample 0 of finger f: version chosen  phase f + 1                 phase f + 1
sample 0 of finger f: product         phase f + 4                 phase f + 4
sample 1 of finger f: version chosen  phase F + f + 1             phase f + 1
sample 1 of finger f: product         phase F + f + 4             phase f + 4
last product summed (end of)          phase 2F + 3, at most 27    phase F + 3, at most 23
lane cycles per chip                  2F (24 at 12 fingers)       F per lane (20 at 20)
====================================  ==========================  ===========================

The bus carries fingers only in phases 0 to ``F - 1``, so the delayed records
never meet a finger in the lane. Both streams leave a record without a
version at zero and merge with an OR, and an assertion checks that they never
meet.

Each sum starts from the rounding constant of the shift by 8, so rounding
needs no adder. Instead of loading every sum bit, a flag per sum group marks
a sum that has no product yet: the adder then reads the constant and the
subtrahend reads 0. The flags are set in phase 31. With one lane the sample-0
sums are rounded and saturated into 10-bit held values in phase ``F + 4``,
when sample 1 starts, and the same sums then collect sample 1. With two
lanes every sample has its own sums, rounded as they are read. A real
product of an 8-bit estimate and a 14-bit pulse value stays within 21 bits
with the add of its component, so the sums keep ``21 + clog2(F)`` bits, as in
release 1.0. A history entry keeps 4 bits (set marker, swap and the two
signs): a chip of a disabled set is made 0 through the zero weights of its
epoch, so no valid bit is needed.

The read-modify-write requests chip ``x`` in phase 26 and writes it back in
phase 30. One chain of two saturating subtractions per sample field takes the
word read and users 0 and 1 in phase 28, and its own half word and users 2
and 3 in phase 29. The sums of every finger count are final by phase 28.

Add-back
~~~~~~~~

In stage two each active finger adds back its own regenerated path before
combining, with the version, decisions and weights of the symbol::

    DPDCH:  D' = sat10(D + d * (rsh(Ei*w_d, 4) + j rsh(Eq*w_d, 4)))
    DPCCH:  C' = sat10(C + c * (-rsh(Eq*w_c, 4) + j rsh(Ei*w_c, 4)))

This is the on-time tap of the regenerated chips despread over the symbol
(``g[0] = 64``, a factor 2 from ``|S|^2``, ``SF / 2`` from the output shift),
the term that stage two would have seen without cancellation. An inactive
finger adds nothing, as it subtracted nothing.

The descriptor of stage two comes four cycles before its symbol. The weight and
sign wait two cycles, and the rounded terms are formed in the cycle before the
symbol arrives, so no 17-bit product is held. The term's sign is applied as an
add or subtract with the symbol. The add-back register feeds the complex
product directly, which forms each part as one sum of two products in a
single stage.

Finger versions
---------------

The finger table holds for every finger a pending assignment, the present
version ``cur`` with its start chip ``N``, the previous version ``prev``, and
the staged estimates ``E_next``. A version holds user, delay, enable, active and
``E`` of both antennas. Every use picks the version of the transmitted chip
that it handles: ``cur`` for ``n >= N``, else ``prev``. Versions start only at
slot boundaries, which are symbol boundaries at every SF, so a symbol never
spans two versions.

New versions are made by stage one, at chip ``n1``, when ``n1`` is a slot
boundary of the relevant user and the present version has settled:

1. A pending assignment of an enabled finger waits for the slot boundary of
   the finger's present user, and one of a disabled finger for that of the new
   user. The new version takes the assignment's user, delay and enable, with
   ``E = 0`` and not active, and staged estimates are dropped.
2. Otherwise an enabled finger with a valid ``E_next`` gets a new version with
   the same user and delay, ``E = E_next`` and active.
3. Otherwise nothing changes.

After reset both versions of every finger are disabled and settled, with no
estimate staged. An assignment or a commit that arrives during period ``P`` is
considered from period ``P + 1`` on, at the stage-one chip and the generator
chip of that period. Set switches are decided at phase 0 of a period, before
any register access of that period is made.

A version settles when ``n1 - N >= 512``. At that point
``prev`` is overwritten with ``cur``, because stage two (384 chips behind) and the
regenerator's pulse tails (at most 354 chips behind) no longer reach the older
version. No version starts before the present one has settled, so two versions
are always enough, and a chip index older than 512 chips is never compared.
A newly assigned finger joins combining, regeneration and add-back together,
at the first slot boundary after a whole pilot field under its assignment,
so none of them ever uses a stale or partial estimate.

User sets follow the same rule. Each user has a staged set, the present set
with its switch chip, and the previous set, which is overwritten with the
present one 1024 chips after the switch at ``n_g``. Every unit picks the set
of the chip it handles. After reset all three sets are zero (disabled, frame
offset 0) and settled.

Despreader
----------

The despreader handles finger ``f`` of both stages in the same phases. The
finger table fetches the finger in phase ``f - 3`` and presents it on the
finger bus in phase ``f``. Both slot sequences choose the version in ``f - 2``,
request the window in ``f`` and drive their lanes in ``f + 2``, and each lane
writes the finger's accumulators back in ``f + 3``.

========================  ===============  =========================================
step                      phase            shared by
========================  ===============  =========================================
decision, all fingers     32               every finger
fetch and settle test     f - 3            both stages and the bus
estimate select           f - 1            bus, both stages' descriptors
finger bus                f                regenerator
window request            f                one per stage
lane read                 f + 2            both antennas of a stage
lane write-back           f + 3            both antennas of a stage
user timing pass          22 to 29         every user of both stages
period registers load     32               both stages
========================  ===============  =========================================

User timing
~~~~~~~~~~~

The stage chips, the reference counts and the user sets change in phase 1
and then hold for the rest of the period. One pass unit therefore serves
every user of both stages, one (stage, user) pair per cycle: stage one's
users 0 to 3 in phases 22 to 25 and stage two's in 26 to 29. A pass takes
three cycles (set choice, user blocks, symbol timing), and its last stage is
the first place of an eight-deep shift register that moves every cycle, so
the pass issued in phase ``p`` is in place 0 in phase ``p + 3``. In phase 32 that
register holds all eight results in fixed places, the period registers load
from it, and the finger table reads the slot boundary of each user at the
stage-one next chip from it. Symbol timing reads the set fields again under
the set choices of the first cycle, since the sets still hold. The next
chips also go out as the scrambling request chips, which the window reads
only in the request cycle.

Finger table
~~~~~~~~~~~~

Start and the settled flag change only in phase 32, and every finger is
fetched once between two decisions, so the settle test is made at the
fetch. The fetched start is compared with the stage-one chip of the next
decision less 512, which is ``chip_next + 1`` for a fetch in phases 33 to 35 or
0 and ``chip_next`` from phase 1 on, and the result is kept for the decision.
The result is an event: at the decision it sets the finger's settled bit,
which stays set until the next version is made (reset: settled 1, event 0).
An assertion compares the event with the age test of release 1.0 at every
decision.

While a finger is settled its previous version equals the present one, so
the fetch delivers ``cur`` as both and ``prev`` holds the staged estimate. This
is safe because a version start always breaks a pilot field (the DPCCH symbol
completed at the first chip belongs to the old version), so an estimate
arrives at least 1536 chips into a version, long after it settled, and it is
consumed or dropped by the next version.

The estimates of both versions are selected a second time in phase ``f - 1``,
straight into the bus. The early and the late select both fall between two
decisions, so they see the same versions, and the slot sequences take their
descriptors' estimates from the bus.

Lanes
~~~~~

Both antennas' lanes of a stage share one lane control and one finger
decode for their clock gates. Descrambling forms ``vi + vq`` and ``vi - vq``;
each part of ``yv`` is one of them with a sign, and that sign, with the OVSF
chip for the DPDCH sums, enters the accumulators' adders as an inversion and
carry in. Since ``|yv| <= 256``, this equals a 10-bit negation. A DPDCH sum
runs for at most 511 chips (a finger moved to a user whose symbols start
later) and a DPCCH sum for 256, so 18-bit accumulators never wrap.

Latency
-------

Stage two trails stage one by 384 chips. The requirement that a symbol's
regenerated chips be subtracted within 64 chips of its last chip is read as
the deadline that it derives from: no residual word is read by stage two
before its last subtraction. No regenerator on these ports can do better,
because the pulse tail of a symbol's last chip needs the next symbol's
decision.

=============================================  ==========================  =======
event (chip ``n``, delay ``d``)                  period                      age
=============================================  ==========================  =======
stage one reads the sample                     n + 66                      66 - d/2
DPCCH decision of the symbol holding ``n``      at most n + 255 + 67        
regenerator takes ``n`` into its history        n + 347 (end)               347
last subtraction into residual chip ``x``       x + 352                     352
first stage-two read of residual chip ``x``     x + 387 (d = 127)           387
searcher reads residual chip ``x``              x + 452                     452
window overwrites chip ``x``                    x + 511 at the earliest     511
=============================================  ==========================  =======

Every residual word is final 35 chips before stage two can read it. An SF-256
symbol's first regenerated chip is subtracted 286 chips after stage one read
it, which is 30 chips after its decision. The RTL asserts, at every stage-two
read, that the word's chip index is not newer than the last chip written back
by the regenerator.

Window schedule
---------------

Each bank pair (even and odd chips of one window and antenna) takes one access
per cycle. Phases are cycles within the period, and ``F`` is ``NUM_FINGERS``.

=====================  =======================================  ==============
window, per antenna    access                                   phase
=====================  =======================================  ==============
raw                    stage-one read of finger f               f (0..F-1)
raw                    chip writes from the input buffer        24 and 33
residual               stage-two read of finger f               f (0..F-1)
residual               searcher read                            22
residual               regenerator read, then write-back        26, then 30
residual               chip writes from the input buffer        24 and 33
scrambling             generator write (odd ``n_g``)            20
scrambling             regenerator history read                 31
scrambling             stage-two read                           32
scrambling             stage-one read                           34
=====================  =======================================  ==============

A request made in phase ``c`` returns registered data in phase ``c + 2``. A
chip word is written at the first write slot after it is complete, which for
the contract's timing is in period ``k - 1`` or ``k``. A word that arrives in
the cycle in which a slot frees the buffer takes the freed place. A chip that
finds both words full is lost but keeps its index, so later chips keep their
window positions. Samples closer than four cycles are beyond the contract and
the words made from them are undefined; only ``STATUS.wb_overflow`` is then
meaningful. The
raw pair uses 22 of 36 slots at 20 fingers and the residual pair 25, so the
chip rate holds for every ``NUM_FINGERS`` from 12 to 20.

Budgets
-------

==============================  ===============================================  ============
resource                        per chip at NUM_FINGERS = 20                     cycles
==============================  ===============================================  ============
despreader lane                 one finger slot per cycle                        20 of 36
despreader user timing          one user of one stage per cycle                  8 of 36
combiner stage one, per lane    two 8x10 products (one part) per finger slot     20 of 36
combiner stage two, per lane    one 8x10 complex product per finger slot         20 of 36
combiner decision queue read    one user and reader per cycle, eight reads       8 of 36
regenerator weighting           two 8x14 complex products per lane and sample    20 of 36
residual read-modify-write      read at phase 26, write at 30                    4 of 5
==============================  ===============================================  ============

The stage-one lane never meets a DPDCH end and a late DPCCH symbol in one
chip, because the first falls on ``m mod 4 = 3`` and the second on
``m mod 256 = 0``.

Clocks, resets, scan and clock gating
-------------------------------------

``clk`` runs everything but the register port's pin and handshake flops
(135, the length of scan chain 8) on ``clk_reg``. The domains meet only in
the register port: the request flag and the acknowledge flag each cross
through a two-flop synchronizer, and the held address, data and read data
are stable whenever the other side samples them. Each domain has its own
reset synchronizer, bypassed by ``test_mode``. A third, on ``clk_reg``, takes
both reset pins and clears ``reg_ack`` and the request flag at once. The
handshake reads it only through one more two-flop synchronizer, and the
``clk`` domain's own reset through another, so it never reads a flop that
``rst_n`` clears at once.

Clock gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test enable) gate each finger's register group in each
lane, the decimator history and the regenerator's histories. Scan is full
scan with eight chains on ``clk`` and one on ``clk_reg``, so no chain mixes
clocks and none ends on a synchronizer's first stage.

The kit's flow lists ``sg13g2_slgcp_1`` as don't-use, and we use it all the
same. A latch and an AND gate built from separate cells would leave the
latch's timing against the clock edge to placement and to a clock-gating
check that we would have to constrain by hand, while the integrated cell
carries its own setup and hold on ``GATE`` and its test enable in one
characterized cell. The cell is instantiated only by hand, inside
``clock_gate``: synthesis may not use it (``set_dont_use``), so none is
inferred, and the 56 instances are kept by ``set_dont_touch``, also where an
enable holds a gate open. Sign-off times all 56 ``GATE`` pins as setup and
hold checks at the slow and fast corners in both modes, and the registers
behind the gates are clock sinks of the same propagated trees, read by
sign-off and by the skew script at both corners. In the frozen layout signed
off in r07 the worst gate enable had +3.718 ns of setup (slow) and +0.410 ns
of hold (fast), and on the ECO level in r09 +3.476 ns and +0.423 ns.

Sizes
-----

The floorplan is sized from the synthesized netlist, not from an estimate.
At 12 fingers the release 1.1 netlist has 64,929 logic cells and 1.242 mm2
of standard cells with scan flops after the swap, and the nine macros take
0.424 mm2. At 52% starting utilization the core is therefore 3.204 mm2,
which at 3:2 is 2197.4 by 1455.3 um, and the die adds a margin of about 15
um on each side between the pins and the first row (2228.3 by 1485.5 um,
3.310 mm2, against 3.799 mm2 in release 1.0). The clock trees, hold buffers
and repairs raise the utilization to 62.5% after routing (run r12).

The north row holds four 416.6 um residual banks and the south row four raw
banks, so each row is 1667 um of macros plus its gaps. The south row runs
from 251.0 to 1977.6 um with 20 um gaps inside a core that ends at 2212.8 um,
and the north gap between the residual pairs is 490.9 um, still far wider
than the 150 um that the searcher pins and the assignment fanout need. The
floorplan script stops if the north gap falls under 150 um, which leaves
room for the south row too, and on any macro placed illegally. The keep-out in front of
each pin edge and the 2.5 um halo round each macro keep cell rows clear of
the SRAMs' n-wells.

Floorplan
---------

The die is a 3:2 landscape rectangle sized for 52% starting utilization. The
macros sit in two rows along the north and south edges with their pin edges
facing the core, and the logic lies in the band between them. The residual
banks are in the north row (antenna 0 west, antenna 1 east, with the searcher
pins and the assignment fanout in the gap between), the raw banks in the south
row, and the scrambling window on the west edge of the band. Stage-one lanes
lie along the south row, stage-two lanes and the regenerator along the north
row, the carrier extractor and long-code generators in the west, and the
combiner, symbol FIFO and register port in the east. Each pin edge has a
keep-out in front of it for the output flops and the hold delay cells that the
SRAM inputs need (about 0.5 ns on each of about 390 inputs at the slow
corner). Signals use Metal1 to Metal5. The grid is Metal1 rails, Metal5
straps across both supply bands of every SRAM, and TopMetal1 straps that carry
the block's supply pins. TopMetal2 is left to the chip.

Power grid
----------

The cell rows are fed by their Metal1 rails from TopMetal1 straps, which run
north to south over the whole core in VDD and VSS pairs every 75.6 um and are
the block's supply pins. Each crossing of a rail and a strap of its own net
carries a stacked via from Metal1 to TopMetal1. Over the SRAMs, Metal5 straps
cross the macros' Metal4 supply stripes and are tied to TopMetal1.

We draw no Metal5 straps over the standard-cell band, because the rails need
no help there and Metal5 is the layer that the long nets need most. The
figures below take the whole workload power of the ECO level in r13 (108.2 mW
at the typical corner, 90.2 mA) as drawn by the 2.774 mm2 of the band alone
(the core of 2197.44 x 1455.30 um less the SRAMs), which is an upper bound,
since the SRAMs take part of it.

================================================  ===================
figure                                            value
================================================  ===================
rail segment between straps of one net            75.6 um, 3.78 um of rows
current into one segment                          9.3 uA
Metal1 rail resistance (0.135 ohm/sq, 0.44 um)    23.2 ohm per segment
drop along a segment fed at both ends (I R / 8)   27 uV, 0.002% of 1.2 V
rail current at a strap, against the EM limit     4.6 uA, 1% of 0.44 mA
current through one via stack                     9.3 uA, 2% of one cut's 0.4 mA
static drop, straps fed along their length (r17)  0.089% (ECO level)
static drop, straps fed at both ends (r19)        0.620% (ECO level)
================================================  ===================

Metal5 runs east to west like the rails, so band straps would only carry
rail current in parallel between the same TopMetal1 straps and remove part
of a drop that is already two thousandths of a percent. A VDD and VSS pair of
2.2 um straps blocks about 12 of the 180 Metal5 tracks in each 75.6 um of
height (7%). Metal5 has about half the capacitance per unit length of Metal2
to Metal4 (0.086 against 0.17 fF/um in the router's layer RC), so the long
nets of the searcher port, the assignment fanout and the buffer buses are
placed there, and after the kit update's 15% rise in wire capacitance those
tracks matter more than the drop.

Sign-off feeds each supply only at both ends of its 29 full-height TopMetal1
straps (``signoff/feed_points.toml``, written by ``make feed-points`` from the
block's abstract), which is the least that the chip must give and leaves
TopMetal2 over the block free for the chip's routing. Over the strap alone,
such a feed drops about 5.4 mV (0.45%) at the strap's middle (3.1 mA, a 29th
of the current, over 1455 um of 2.2 um TopMetal1 at 0.021 ohm/sq). Sign-off
measured 7.44 mV (0.620%) in r19, more than the estimate, which spreads the
current evenly along each strap and leaves out the rails and vias below it.
Fed along every strap, the same layout dropped 0.089% (r17).

Kit update
----------

After sign-off of the frozen level the foundry's late release bans
``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2``, ``sg13g2_mux4_1``
and ``sg13g2_dlygate4sd1_1`` and raises the capacitance per unit length of
Metal1 to Metal5 by 15%. ``doc/kit_update.rst`` lists exactly what the
kit-update script changes. The second level, ``jiujiang_pic_eco``, is the
frozen routed database closed on the updated kit by one scripted stage
(``flow/kit_eco.tcl``), with no new placement or routing.

* Each banned cell becomes allowed cells of the same function: a four-input
  NAND an AND2 into a NAND3, a four-input NOR an OR2 into a NOR3 (the
  two-drive NOR4 the two-drive OR2 and NOR3), a four-input multiplexer three
  MUX2, and the smallest delay cell the next one, which has the same
  outline. The two inputs with the most setup slack take the extra level.
* Setup, hold, slew and capacitance are repaired on wires extracted with
  the updated rules. Repairs may size cells and add buffers but move no
  cell, swap no pins and rebuild no logic, and the clock trees are held.
* Only new and resized cells are legalized, with every other cell locked,
  and only the nets whose pins changed lose their wires and are routed
  again. Antennas, fill, extraction, DEF, netlist and GDS follow.

We expect the capacitance rise to cost about 4% of a full path, since about
a quarter of a long path's delay is in its wires, and a replaced NAND4 or
NOR4 on a path 0.1 to 0.2 ns more. The frozen level's last stage therefore
repairs setup to 0.3 ns on extracted wires, which the flow extracts with
the kit's via resistances and the corner capacitances of sign-off, so the
ECO should need little setup repair. Beyond the direct replacements the
specification allows 10% of the frozen standard-cell instances that are not
fill cells or macros to change (about 8,000 in release 1.1).
