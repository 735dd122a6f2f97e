Release notes
=============

Release 1.0 hands over Jiujiang-PIC at two levels: the frozen block on the
installed kit, and the same block closed by ECO on the foundry's late
release. Both are signed off by the sign-off command and the project's own
scripts, and the runs are recorded in ``runs/``.

Release 1.0 is commit ``7391ac8``, the last commit of its documents. Its
design files (RTL, bench, constraints, flow, sign-off configuration and
tools) are those of commit ``8532f62``, which the release run r10 rebuilt from
a clean clone to SIGNOFF PASS at both levels. ``git checkout 7391ac8`` gives
the release; nothing depends on a tag.

Deliverables
------------

=====================================  ==================================================
deliverable                            where it is built
=====================================  ==================================================
frozen database (DEF, netlist, GDS)    ``make gds``, in ``build/jiujiang_pic/``
ECO database on the updated kit        ``make eco-gds``, in ``build/jiujiang_pic_eco/``
kit-update script and its note         ``flow/kit_update.py`` (``make kit``),
                                       ``doc/kit_update.rst``
timing and IR summaries                ``doc/timing_ir.rst`` (``make summaries`` after
                                       the whole runs)
hand-off views (GDS, LEF, Liberty,     ``make views`` for the ECO database and
netlist, SPEF, SDC)                    ``make views VIEWS_LEVEL=frozen`` for the frozen
                                       one, in ``build/views/``; LEF and Liberty of the
                                       ECO level committed in ``views/``
integration notes                      ``doc/integration.rst``
specification, interface, review       ``doc/plan.rst``, ``doc/interface.rst``,
                                       ``doc/design_review.rst``
RTL, bench and reference model         ``rtl/``, ``tb/``, ``model/``
=====================================  ==================================================

``make signoff`` rebuilds both levels from a clean checkout (frozen to GDS,
kit update, ECO to GDS, views), then runs the sign-off command on both levels
and every project script.

Known limits
------------

* The cell count is 2.5 times the planned 33,000 (82,844 logic cells at
  twelve fingers), inside the size bound of the limits.
* No metal fill is drawn, so density rules are not checked.
* The drop figure assumes a feed over every TopMetal1 strap, which the chip's
  TopMetal2 grid must give.
* Three groups of cells are placed away from the plan's regions (long-code
  generators, register port, regenerator histories), since the floorplan
  fences no unit. Timing is met with them where they are.
