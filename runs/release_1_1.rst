.. ==========================================================================
.. release_1_1.rst : the make signoff run of release 1.1
.. ==========================================================================

==================================
Run record: release 1.1
==================================

What was run
============

``make -k signoff`` ran once on a clean checkout (``git clone``) of
commit ``5e64f06``, at the flow's fixed 8 threads, from 18:53 to 20:57 on
2026-12-25. ``-k`` lets make go on past a failing target, so that the
hand-off runs after the clock measure, which fails on skew (below).
Its build folder was the one that holds the layouts of run E of the
boundary repair (``runs/flamenco_fm_eco_route.rst``): the slice's stages
are those of release 1.0 (``runs/release.rst``) and the top's stages up
to ``5_5_eco_swap`` those of run E, since their inputs are the same at
``5e64f06`` and their stamps matched. The top's new stage
``5_6_eco_drive`` and its final stage had been run on that build at
commit ``55ce05c`` (``runs/flamenco_fm_eco_drive.rst``), whose inputs to
those stages are the same as ``5e64f06``'s. Make ran:

* the reports of both levels' final stages again, since
  ``flow/common/report.tcl`` changed (it now reads the extraction for
  each corner), and the slice's clock-tree views at SS, which came out
  the same, so no stage of the top ran again;
* the slice's sign-off run (18:53 to 19:06);
* the top's bump file and sign-off run (19:06 to 20:00);
* the project's own checks (20:00 to 20:31): layout checks and their
  negative cases, scan shift at both levels and its broken chains, the
  four-state reset simulation and its negative cases, flat timing and its
  negative cases, the clock measure and its negative cases;
* the hand-off views (20:31 to 20:48) and their read-back (20:48 to
  20:57).

A first call at commit ``55ce05c``, started at 18:41, was stopped by hand
during the slice's sign-off run, to add the per-corner reading of the
extraction to the hand-off sessions and the flow's report before the
release; it left no result that this run used. ``make size-buffers``
ran beside the top's sign-off run, on the same checkout.

The call exited with 2: the only failing target was the clock measure
(``clock-tree-fm_slice`` and ``clock-tree-flamenco_fm``); ``HANDOFF CHECK PASS`` came last.

Picture
=======

.. image:: flamenco_fm_release_1_1.png

``runs/flamenco_fm_release_1_1.png`` was drawn by
``flow/common/gds_picture.py`` (the command of ``make
picture-gds-flamenco_fm``, run by hand on this checkout) on the merged
GDS of this run: the slices' contents, the engines' SRAMs in the centre
column and the monitor keep-out in red. The layout differs from run E's
only in the threshold of 35 cells, which the picture does not show.

Sign-off
========

Both levels give SIGNOFF PASS (``runs/fm_slice_signoff10.txt``,
``runs/flamenco_fm_signoff11.txt``)::

    SIGNOFF PASS fm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flamenco_fm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` held two rows of the project's own checks
(``clock-tree`` and ``handoff-check``) and no row of the sign-off
command's checks. The figures, from each run's ``report.json`` and the
project's own checks of the same call:

================================== ===================== =====================
Figure                             ``fm_slice``          ``flamenco_fm``
================================== ===================== =====================
Setup WNS, ``func``, SS / FF       +9.5 / +291.9 ps      +44.8 / +249.8 ps
Hold WNS, ``func``, SS / FF        +29.0 / +14.0 ps      +15.8 / +3.1 ps
Setup WNS, ``shift``, SS / FF      +5,642.8 / +5,780.9   +561.1 / +840.5 ps
                                   ps
Hold WNS, ``shift``, SS / FF       +29.0 / +14.0 ps      +15.8 / +3.1 ps
IR drop, VDD / VSS                 0.46% / 0.55%         1.59% / 1.49%
                                   (limit 1%)            (limit 2%)
Worst data slew                    307.5 ps at FF        253.2 ps at FF
                                   (``SE`` pin of a      (limit 320 ps)
                                   register, limit 320)
Worst clock pin slew (TT)          27.6 ps               38.0 ps
Cells at synthesis                 32,392                50,353
Cells routed (fill, decap and taps 40,580                58,352
apart)
Hold cells among them              3,474                 5,573 (5,482 + 91
                                                         boundary delay
                                                         cells)
SLVT share, routed                 13.1%                 6.7% (3,935 cells)
Clock insertion delay, SS          336.2 ps (limit 370)  549.8 ps (limit 555)
(``make clock-tree``)
Register clock skew, SS            129.1 ps (limit 55)   97.3 ps (limit 55)
Power at the workload (estimate)   53.5 mW               267.5 mW
================================== ===================== =====================

The cell counts are from ``make size-buffers`` (``build/size``); the
sign-off command's ``size`` check counts 40,571 and 58,338 placed cells
(9 and 14 fewer; which cells it leaves out was not traced). Slew, latency and
skew in the sign-off command's own terms: slice clock latency 314.4 ps and
skew 119.3 ps, top 515.5 and 118.7 ps.

Own checks
==========

================================ ===========================================================
Check                            Result
================================ ===========================================================
Layout checks, both levels       ``FLOORPLAN PASS`` at both; slice utilization 51.6%; SLVT
                                 13.1% (slice) and 6.7% (top); channels 5.832 um; all
                                 chains complete (2 and 8)
Negative layout cases            ``BAD INPUTS PASS``
Scan shift, both levels          ``SCAN PASS`` at both; top chains of 3,354, 2,991, 2,653,
                                 2,652, 3,060, 3,058, 2,708 and 2,707 flops
Broken-chain cases               both fail as meant (``move``, ``drop``)
Four-state reset simulation      ``fourstate: PASS`` (1,822 ``clk`` and 200 ``ring_clk``
                                 cycles, 0 errors); both negative cases caught
Flat timing                      ``FLAT TIMING PASS`` (``runs/flat_timing_release_1_1.txt``)
Flat timing negative cases       all caught (missing, unlinked, broken, constraints, timing)
Clock tree measure               ``clock tree: FAIL`` at both levels, on skew; insertion
                                 delay within its limit at both
Clock measure negative cases     both caught (limits, missing SPEF)
Hand-off read-back               ``HANDOFF CHECK PASS``: views, merged GDS, the four SDCs
                                 against the flow's SDC, the budgets, and
                                 the top with the slice models against
                                 flat timing (``runs/handoff.rst``)
================================ ===========================================================

Flat timing on the sign-off extractions::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS        9.5        0.0           0      15.8       0.0          0
     func      FF      227.1        0.0           0       3.1       0.0          0
    shift      SS      561.1        0.0           0      28.7       0.0          0
    shift      FF      840.5        0.0           0       3.1       0.0          0

     mode  corner  setup inside  setup crossing  setup top  hold inside  hold crossing  hold top
     func      SS           9.5            36.3       44.8         29.0           29.7      15.8
     func      FF         426.6           227.1      243.1         14.0            9.7       3.1

The clock measure::

    fm_slice     3103 register clock pins, insertion 336.2 ps (limit 370),
                 earliest 289.0 ps, latest 418.1 ps, skew 129.1 ps (limit 55)
    flamenco_fm  10415 register clock pins, insertion 549.8 ps (limit 555),
                 earliest 489.6 ps, latest 586.9 ps, skew 97.3 ps (limit 55)

Against release 1.0
===================

============================== =================== ===================
Figure                         Release 1.0         Release 1.1
============================== =================== ===================
Top setup, ``func`` SS         +41.9 ps            +44.8 ps
Top hold, FF                   +3.0 ps             +3.1 ps
Top worst data slew            274.6 ps (SS),      253.2 ps (FF), views
                               views without       with the 320 ps limit
                               input limits
Flat timing, setup             -6.6 ps (FAIL)      +9.5 ps
Flat timing, hold              -4.3 ps (FAIL)      +3.1 ps
Flat, across slice boundaries  -6.6 / -4.3 ps      +36.3 / +9.7 ps
Hand-off ``func`` setup        48.5 ps apart       8.5 ps apart (PASS)
comparison (20 allowed)
Top routed cells               58,260              58,352 (own count)
Top hold cells                 5,482               5,573
Top skew / insertion           97.6 / 549.1 ps     97.3 / 549.8 ps
============================== =================== ===================

The slice is the same layout in both releases; its sign-off runs give the
same figures, and its hand-off timing session now reads the extraction
for each corner (hold at FF +14.0 ps in ``func``, where it read +9.9 ps
in 1.0).

Weaknesses found in this run
============================

* The top's merged GDS did not depend on the slice's GDS in make: the
  pattern rule named ``$(BLOCK_GDS_$*)``, which is empty when make reads
  a prerequisite list. The slice's GDS was written again in the stopped
  first call (same layout), and the merged GDS was not remade. Commit
  ``82b0f0f``, after the release commit, names the slice's GDS in the
  top's makefile.
* Make wrote the slice's clock-tree views at SS again, with the same
  content, because a script they hang on by date was checked out anew.
  Rules that hang on dates, not stamps, rerun on a fresh checkout; they
  changed no result here.
