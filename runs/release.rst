.. ==========================================================================
.. release.rst : the make signoff run of release 1.0
.. ==========================================================================

==================================
Run record: release 1.0
==================================

What was run
============

``make signoff`` ran once on a clean checkout of commit ``aa03a09``, at
the flow's fixed 8 threads, from 02:13 to 04:02. Its build folder was
that of the build from an empty folder at commit ``3941379``
(``runs/clean_run.rst``). Between the two commits the inputs of every
stage up to the routed databases are the same, so their stamps matched
and make reran none of them. Make ran:

* the slice's final stage, its GDS, reports and views again, although
  nothing had changed (the final stage's rerun, README), with the same
  database as before;
* the slice's sign-off run (02:13 to 02:29);
* the top's repair stage on the routed database, now threshold swaps
  (``flow/common/eco_swap.tcl``, record ``runs/flamenco_fm_eco.rst``),
  its final stage, GDS and reports (02:30 to 02:35);
* the top's sign-off run (02:35 to 03:24);
* the project's own checks, until flat timing failed and stopped the call
  (04:02).

A second call on the same checkout, ``make -k flat-timing-bad clock-tree
clock-tree-bad handoff handoff-check handoff-check-bad size-buffers``
(04:03 to 04:47), ran the rest of ``make signoff``'s targets, the
hand-off's negative cases and the buffer counts. ``make handoff`` reran
both levels' final stages and views once more, for the same reason.

A first ``make signoff`` at commit ``4a59564`` had failed the top on
routing, DRC and LVS, since that version of the repair stage wrote the
database that it had extracted (``runs/flamenco_fm_signoff8.txt``,
``runs/flamenco_fm_eco.rst``). Its slice run passed.

Picture
=======

.. image:: flamenco_fm_release.png

``runs/flamenco_fm_release.png`` was drawn by ``flow/common/gds_picture.py``
(the command of ``make picture-gds-flamenco_fm``, run by hand so as not to
start the final stage again) on the merged GDS of this run: the slices'
contents, the engines' SRAMs in the centre column and the monitor keep-out
in red.

Sign-off
========

Both levels give SIGNOFF PASS (``runs/fm_slice_signoff9.txt``,
``runs/flamenco_fm_signoff9.txt``)::

    SIGNOFF PASS fm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS flamenco_fm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff/pending`` is empty at both levels. The figures, from each run's
``report.json`` and the project's own checks of the same call:

================================== ===================== =====================
Figure                             ``fm_slice``          ``flamenco_fm``
================================== ===================== =====================
Setup WNS, ``func``, SS / FF       +9.5 / +291.9 ps      +41.9 / +249.5 ps
Hold WNS, ``func``, SS / FF        +29.0 / +14.0 ps      +15.2 / +3.0 ps
Setup WNS, ``shift``, SS / FF      +5,642.8 / +5,780.9   +555.2 / +836.7 ps
                                   ps
Hold WNS, ``shift``, SS / FF       +29.0 / +14.0 ps      +15.2 / +3.0 ps
IR drop, VDD / VSS                 0.46% / 0.55%         1.59% / 1.49%
                                   (limit 1%)            (limit 2%)
Worst data slew                    307.5 ps at FF        274.6 ps at SS
                                   (``SE`` pin of a      (limit 320 ps)
                                   register, limit 320)
Worst clock pin slew (TT)          27.6 ps               40.0 ps
Cells at synthesis                 32,392                50,353
Cells routed (fill, decap and taps 40,580                58,260
apart)
Hold cells among them              3,474                 5,482
Clock insertion delay, SS          336.2 ps (limit 370)  549.1 ps (limit 555)
(``make clock-tree``)
Register clock skew, SS            129.1 ps (limit 55)   97.6 ps (limit 55)
Power at the workload (estimate)   53.5 mW               267.5 mW
================================== ===================== =====================

The cell counts are from ``make size-buffers`` (``build/size``) and the
command's ``size`` check; the routed figure counts every standard cell
but fill, decap and taps.

Own checks
==========

================================ ===========================================================
Check                            Result
================================ ===========================================================
Layout checks, both levels       ``FLOORPLAN PASS`` at both; SLVT 13.1% (slice) and 6.7%
                                 (top); channels 5.832 um; all chains complete
Negative layout cases            ``BAD INPUTS PASS``
Scan shift, both levels          ``SCAN PASS`` at both; top chains of 3,354, 2,991, 2,653,
                                 2,652, 3,060, 3,058, 2,708 and 2,707 flops
Broken-chain cases               both fail as meant
Four-state reset simulation      ``fourstate: PASS`` (1,822 ``clk`` and 200 ``ring_clk``
                                 cycles, 0 errors); both negative cases caught
Flat timing                      ``FLAT TIMING FAIL`` (``runs/flat_timing_release.txt``)
Flat timing negative cases       all four caught (missing, unlinked, broken, constraints)
Clock tree measure               ``clock tree: FAIL`` at both levels, on skew
Clock measure negative cases     both caught (limits, missing SPEF)
Hand-off read-back               ``make handoff-check`` fails on one comparison; the
                                 rest pass (``runs/handoff.rst``)
Hand-off negative cases          four of five caught; ``compare`` passed where it should
                                 fail (``runs/handoff.rst``; changed after 1.0, and caught
                                 then)
================================ ===========================================================

Flat timing on the sign-off extractions::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS       -6.6       -6.6           1       9.5       0.0          0
     func      FF      172.8        0.0           0      -4.3     -38.4         26
    shift      SS      555.2        0.0           0       9.5       0.0          0
    shift      FF      836.7        0.0           0      -4.3     -38.4         26

The setup miss is the path from ``scan_in[4]`` into ``u_slice2``, whose
first scan flop stands behind a hold cell that takes 384.9 ps at SS in
flat timing (``HB4xp67``, driven over the top's long wire from the
port). In ``func`` the scan inputs are idle, but the SDC times them on
``clk``. The hold misses are 26 paths from slice return registers to the
crossbar's channel registers at FF: on the worst, ``u_slice2``'s
``ret_stamp[5]_reg`` is clocked at 287.5 ps and ``u_xbar.channel[109]_reg``
at 339.3 ps, so the top's register is clocked 51.8 ps after the slice's.
With the slice models on the flow's extraction (the hand-off
read-back), the worst hold path across a slice boundary keeps +18.5 ps,
22.8 ps more than flat timing gives it; where the two part inside the
model's arcs was not traced. The fifth layouts passed flat timing, with a top tree that
clocked ``u_slice1`` 40 ps late. Both misses need routing at the top to
mend, which did not fit this release; they stay open with these figures.

A probe after the run, not part of it: flat timing of ``func`` at SS and
FF, by ``flow/flat/flat_timing.py`` with one line added to a copy of its
Tcl session (``replace_cell wire1967 BUFx16f_ASAP7_75t_SL`` after the
constraints), on the same netlists and extractions. The top's port buffer
on the setup path, RVT in the layout, then made the path meet: setup
+9.7 ps across the slice boundary and +9.5 ps overall at SS (inside a
slice), hold +9.5 ps at SS, and at FF hold -4.3 ps on the same 26
endpoints as before. A threshold swap keeps the wires, so this path could
be mended without routing; the hold misses could not, since no top cell
lies on them.

A second probe of the same kind swapped the crossbar's 212 LVT channel
flip-flops (``u_xbar.channel*_reg``, the capturing registers of the hold
misses) to RVT. Their hold time grows more than their clock pin's arrival
changes: hold at FF went from -4.3 ps on 26 endpoints to -4.9 ps on 15,
and setup at SS stayed at -6.6 ps. That swap is no fix.
