Runs
====

Each run that decided something has a record in this folder. WNS and TNS are
setup at the slow corner in functional mode and hold WNS is the worst over
both corners and modes, in ns, from sign-off where the run reached it and
from the flow's own report otherwise. Overflow is global routing's, in
tracks. Cell area leaves out the macros, and utilization counts cells and
macros over the core.

===  ===============  ======================  =======  =====  ========  ========  =====  =========  ===========  ===========================================
run  commit           stage reached           WNS      TNS    hold WNS  overflow  DRC    cell area  utilization  note
===  ===============  ======================  =======  =====  ========  ========  =====  =========  ===========  ===========================================
r01  ``543d9e2``      synthesis               \-       \-     \-        \-        \-     1.554 mm2  \-           12, 16 and 20 fingers; 12 chosen
r02  ``8358084``      placement               +0.161   0      \-        \-        \-     \-         52.0%        first placement at 12 fingers
r03  ``8b59d98``      clock tree              +0.309   0      +0.033    \-        \-     \-         62%          tree builder settings, SRAM clock pins
r04  ``8b59d98`` (1)  sign-off, GDS           +0.662   0      +0.065    0         6      1.849 mm2  62.4%        first whole sign-off; NW.b1 at SRAM corners
r05  ``896bbfa``      sign-off, GDS           +0.847   0      +0.091    0         0      1.881 mm2  62.7%        halo 2.5 um; only gatesim fails (bench)
r06  ``e051e57``      sign-off, GDS           +0.847   0      +0.091    0         0      1.881 mm2  62.7%        SIGNOFF PASS; make signoff from empty build
r07  ``991195e``      sign-off, GDS           +0.847   0      +0.091    0         0      1.881 mm2  62.7%        SIGNOFF PASS with the outline goal
r08  ``ff655ae``      ECO sign-off, GDS       +0.679   0      +0.092    0         0      1.888 mm2  62.8%        ECO level; faults build and record row fail
r09  ``ff5b24e``      ECO sign-off, GDS       +0.679   0      +0.092    0         0      1.887 mm2  62.8%        ECO level SIGNOFF PASS, recorded
r10  ``8532f62``      release, both levels    +0.679   0      +0.092    0         0      1.887 mm2  62.8%        clean clone; SIGNOFF PASS at both levels
r11  ``7391ac8``      synthesis               \-       \-     \-        \-        \-     1.492 mm2  \-           cells by unit at 12 and 20 fingers
r12  ``a4e35e1``      sign-off, GDS (2)       +0.268   0      +0.062    2         0      1.575 mm2  62.5%        release 1.1 RTL, 64,929 logic cells
r13  ``6f449cb``      sign-off, both levels   +0.085   0      +0.062    2         0      1.579 mm2  62.6%        PASS at both levels, eco-equiv undecided; ECO WNS (frozen +0.268)
r14  ``e9c4971``      release, both levels    +0.085   0      +0.062    2         0      1.579 mm2  62.6%        SIGNOFF PASS at both levels, every script passing
r15  ``88247b4``      function checks         \-       \-     \-        \-        \-     \-         \-           bench, coverage, mutants, gatesim; settle-period mutant caught
r16  ``88247b4``      sign-off, both levels   +0.085   0      +0.062    2         0      1.579 mm2  62.6%        SIGNOFF PASS at both levels with the new commit segment
r17  ``54a3730``      sign-off, both levels   +0.085   0      +0.062    2         0      1.579 mm2  62.6%        SIGNOFF PASS at both levels; routed netlist proved; density measured
r18  ``b9b47f6``      mutant proofs           \-       \-     \-        \-        \-     \-         \-           three survivors proved equivalent, one argued
r19  ``0b5a3ed``      sign-off, both levels   +0.085   0      +0.062    2         0      1.579 mm2  62.6%        SIGNOFF PASS at both levels; supplies fed at strap ends only
r20  ``584c16e`` (3)  kit antenna deck        \-       \-     \-        \-        \-     \-         \-           no marker on r19's GDS at both levels
r21  ``904079d``      sign-off, both levels   +0.085   0      +0.062    2         0      1.579 mm2  62.6%        SIGNOFF PASS at both levels; DEFs equal r19's
r22  ``5648e24``      mutant proofs           \-       \-     \-        \-        \-     \-         \-           last survivor proved equivalent, five proofs side by side
r23  ``b97c092``      sign-off, both levels   +0.085   0      +0.062    2         0      1.579 mm2  62.6%        SIGNOFF PASS at both levels with five proofs; DEFs equal r21's
r24  ``a96d723``      release, both levels    +0.263   0      +0.062    2         0      1.580 mm2  62.7%        extraction as at sign-off, frozen reserve 0.3 ns (+0.432); release 1.2
r25  ``5f2593a``      release, both levels    +0.316   0      +0.046    3         0      1.586 mm2  62.9%        port defects at reset mended, frozen +0.537; release 1.3
r26  ``11a2824``      release, both levels    +0.526   0      +0.066    3         0      1.585 mm2  62.8%        register port against rst_n mended, frozen +0.687; release 1.4
===  ===============  ======================  =======  =====  ========  ========  =====  =========  ===========  ===========================================

(1) With the working copy of ``rtl/despreader.sv`` and ``rtl/finger_table.sv``
that was committed later in changed form.

(2) r12's sign-off was ``--only`` groups on the first routed layout (slack,
electrical and clocks at the frozen level, slack at the ECO level, the
function checks on the RTL); its WNS is the frozen level's. For r12 to r26
the overflow is the global router's last report (2 tracks on 2 edges up to
r24, 3 on 3 in r25 and r26, none short of tracks), and the detailed router
left no violation.

(3) The Makefile's ``antenna-gds`` target of that commit, run on the GDS
of r19.
