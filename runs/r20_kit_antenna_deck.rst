Kit antenna deck on both levels
===============================

Run r19 recorded that the kit's KLayout antenna deck did not count Metal2
on a gate's net on this machine, so that its clean result on the ECO level
meant nothing. That reading was wrong. The test layout behind it joined its
2000 um Metal2 line to the gate of one ``sg13g2_inv_1`` and, through a Via1
left in from an earlier version of the layout, to the output of a second
inverter. The gate's net then had a driver's diffusion on Metal2, which both
the kit's deck and the stricter copy rightly treat as protection, and the
copy's own Metal2 ratio read 0 for that reason.

New probes
----------

Three small layouts were drawn with KLayout's Python module (outside the
project) and run through the kit's deck and the stricter copy:

=====================================================  ===========  ===========
layout                                                 kit deck     copy
=====================================================  ===========  ===========
``sg13g2_inv_1`` alone                                 0 markers    0 markers
its input with Via1 and a 2000 um Metal2 line          12 markers   12 markers
the same line, the driver joined only through Metal3   0 markers    12 markers
=====================================================  ===========  ===========

The 12 markers are ``Ant.b`` from Metal2 up to TopMetal2, two each (the
cumulative ratio stays over 200 on every higher layer). The third layout
shows why the copy is used: the kit's deck counts the driver as a diode on
every layer once any metal joins it, while the copy counts it only from the
layer at which it joins.

``make antenna-gds`` (from ``584c16e``) builds the copy at run time from the
kit's deck, runs it on a GDS and fails on any marker. Run on the second and
third layouts it failed (exit 2, 12 markers each), on the bare inverter it
passed, and with a kit deck whose diode line had been changed it stopped
before running (the four changed lines were not all found).

Both levels
-----------

The target ran on the final GDS of run r19 at both levels (``VIEWS_LEVEL``
frozen and eco, ``ANTENNA_GDS`` set to r19's build), side by side with 4
threads each, from 23:28 to 00:13 UTC, at 4.1 GB each. The design files
of r19 (``0b5a3ed``) are those of main.

.. code-block:: text

   metal2_drw has 2770760 polygons
   ...
   antenna: 0 markers in 31 rule categories
   exit=0

Both levels gave no marker. The block's antennas are now judged twice: by the
sign-off's ``antenna`` check on the DEF (``check_antennas``, with the SRAMs'
antenna values from their LEF) and by the kit's rules on the GDS.

Not checked
-----------

* The target is not part of ``make signoff``, like ``make density``; it ran
  on r19's GDS, not in a whole run of its own.
* No probe was drawn inside the block's own GDS; the probes are single
  cells.
