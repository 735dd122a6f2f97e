Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of ``8532f62``,
beside the project's lock, with an empty build folder. It rebuilt the frozen
level to GDS, applied the kit update, built the ECO level to GDS and the
views, and ran the sign-off of both levels with the release bars and every
project script. It took 40 minutes.

.. code-block:: text

   SIGNOFF PASS jiujiang_pic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jiujiang_pic_eco: 33 passed; not applicable: levels
   PASS  record       16 of 16 items passed, 0 s
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every project script passed: ``check`` (0 failed), ``equiv`` and ``eco-equiv``
(equivalent), ``scan-sim`` and ``eco-scan-sim`` (SCAN PASS), ``xcheck``,
``skew`` and ``eco-skew`` at both corners, ``eco-banned`` and ``eco-changes``
(0.00% against 10%). The release found nothing open at either level, and the
recorded figures of both levels matched ``runs/signoff.csv``.

At a release of over 10,000 cells the command leaves out the DRC deck's extra
rule sets. The rebuilt frozen DEF is byte for byte the one that r07 judged
with them, and r09 judged the ECO layout with them.
