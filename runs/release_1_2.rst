.. ==========================================================================
.. release_1_2.rst : the make signoff run of release 1.2
.. ==========================================================================

==================================
Run record: release 1.2
==================================

What was run
============

``make -k -j2 signoff`` ran once, as one command, on a clean checkout
(``git clone``) of commit ``2ebda73``, with an empty build folder (a new
folder under ``/var/cache``, linked as ``build``), at the flow's fixed 8
threads, from 04:46:30 to 08:49:01 on 2026-12-26: 4 h 2 min 31 s of wall time. No
stage was reused. Beside it ran, on the same checkout and reading only
finished results: ``make size-buffers`` for each level once its final
database was written, ``flow/checks/buffer_counts.py`` on each level's
database after the tree, the picture below, a memory log, and hand-run
sessions on the final top and its placement (section After the
release); and from 08:31, in a folder of its own at a lower priority,
the tie-cell change to global route (same section).

Make ran the two levels side by side, the top's stages waiting only for
the slice's clock-tree views (end times from the databases' dates):

=============================== ============== ==============
Stage (end time)                ``fm_slice``   ``flamenco_fm``
=============================== ============== ==============
Synthesis                       04:50          04:50
Floorplan, scan, grid           04:51          05:07
Placement and scan stitching    04:56          05:29
Tree and its repair             05:01          05:36
Global route                    05:23          05:39
Detailed route                  05:57          07:56        
Repair on the routed database   06:34          08:03        
Final, GDS                      06:41          08:07        
Sign-off run                    06:59          08:49        
=============================== ============== ==============

The slice's detailed route took 34 minutes (7 passes: 10,334, 1,506,
1,075, 47, 5, 5 and 0 violations) and its repair on the routed database,
which repairs and routes again, 37 minutes (74 cells new, moved or
resized; 7 passes to 0). The top's detailed route took 2 h 17 min at 8
threads (7 passes: 19,456, 2,356, 1,417, 40, 4, 4 and 0), beside the
slice's route, repair, views and sign-off run for its first 80 minutes.
Its stages after routing route nothing: the threshold swaps
(``5_3_eco``, 43 cells to a higher threshold), the second swap pass
against the routed slice's views (``5_5_eco_swap``, no swap), and the
faster drivers of the slice inputs (``5_6_eco_drive``, 26 drivers). The
memory in use, logged every two minutes, peaked at 35 GB of 47.

Flow figures at the stages (the flow's own, on its estimated parasitics
up to global route and on its extraction after; setup at SS, hold at FF):

=============================== ==================== ====================
Step                            ``fm_slice``         ``flamenco_fm``
=============================== ==================== ====================
After the tree's repair         +19.5 / +8.0 ps      +20.5 / +14.9 ps
Global route, after its repair  -3.1 / +14.5 ps      +12.1 / +10.3 ps
Overflow                        0                    0
Final report, ``func``          +7.9 / +9.2 ps       +25.4 / +8.7 ps
Final report, ``shift``         +4,751.9 / +9.2 ps   +558.3 / +8.7 ps
=============================== ==================== ====================

Both global-route figures equal those of the earlier build of the two
levels to global route from an empty folder (``runs/slice_model.rst``),
so the stages repeat.

The call exited with 2. Two targets failed: the top's sign-off run (``electrical``,
below) and the clock measure at both levels (skew). Make then deleted
the top run's ``report.json`` (see the weaknesses), and held back the
flat timing and the hand-off read-back, which read that run's netlist
and extraction. They ran in a second call on the same checkout and
build, from 08:56 to 09:05 (9 min 36 s)::

    make -o build/signoff/flamenco_fm/report.json -k -j2 flat-timing flat-timing-bad handoff-check

which exited with 0. ``make handoff-check-bad`` ran after it, in a third
call (10 min 48 s, which ran flat timing and the read-back again first, with the same figures), which exited with 0.

Picture
=======

.. image:: flamenco_fm_release_1_2.png

``runs/flamenco_fm_release_1_2.png`` was drawn by
``flow/common/gds_picture.py`` (the command of ``make
picture-gds-flamenco_fm``, run by hand on this checkout after the call)
on the merged GDS of this run.

Sign-off
========

The slice gives SIGNOFF PASS, the top SIGNOFF FAIL on one net's slew
(``runs/fm_slice_signoff11.txt``, ``runs/flamenco_fm_signoff12.txt``)::

    SIGNOFF PASS fm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL flamenco_fm (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
            fail slew/func/FF: 1 pins over; worst u_engine0.u_key.s3_product[1]_reg/D 0.4506 ns (at most 0.32)

``signoff/pending`` held one row of the project's own checks
(``clock-tree``) and no row of the sign-off command's checks. The slice's
figures are from its run's ``report.json``. The top run's
``report.json`` was deleted by make, so its figures are read from the
run's own tool outputs in ``build/signoff/flamenco_fm`` (``timing/MODE/
CORNER/sta.tsv``, ``ir/RAIL.log``) and from the verdict lines and
recorded figures that it printed (``runs/signoff.csv``); the sign-off
``clocks`` check passed at both levels, and the top's latency, skew and
clock slew figures in it were not kept.

================================== ===================== =====================
Figure                             ``fm_slice``          ``flamenco_fm``
================================== ===================== =====================
Setup WNS, ``func``, SS / FF       +7.9 / +143.8 ps      +25.4 / +238.6 ps
Hold WNS, ``func``, SS / FF        +10.8 / +9.1 ps       +10.8 / +8.7 ps
Setup WNS, ``shift``, SS / FF      +4,774.8 / +4,856.0   +558.3 / +837.2 ps
                                   ps
Hold WNS, ``shift``, SS / FF       +10.8 / +9.1 ps       +10.8 / +8.7 ps
IR drop, VDD / VSS                 0.45% / 0.60%         1.59% / 1.49%
                                   (limit 1%)            (limit 2%)
Worst data slew                    283.7 ps at FF        **450.6 ps at FF**
                                   (limit 320)           (one tie net, below;
                                                         limit 320)
Worst clock pin slew (TT)          31.3 ps               not kept
Cells at synthesis                 32,392                50,353
Cells routed (fill, decap and taps 40,398                58,497
apart)
Hold cells among them              3,335                 5,778
SLVT share, routed                 13.2%                 6.6% (3,875 cells)
Clock insertion delay, SS          344.0 ps (limit 370)  548.4 ps (limit 555)
(``make clock-tree``)
Register clock skew, SS            129.8 ps (limit 55)   104.0 ps (limit 55)
Power at the workload (estimate)   53.5 mW               267.4 mW
================================== ===================== =====================

The cell counts are from ``make size-buffers`` (``build/size``); the
sign-off command's ``size`` check counts 40,389 placed slice cells. In
the sign-off command's own terms the slice's clock latency is 321.9 ps,
its skew 121.4 ps and its port register skew 27.2 ps.

Own checks
==========

================================ ===========================================================
Check                            Result
================================ ===========================================================
Layout checks, both levels       ``FLOORPLAN PASS`` at both; slice utilization 51.6%; SLVT
                                 13.2% (slice) and 6.6% (top); channels 5.832 um; keep-out
                                 clear; all chains complete (2 and 8)
Negative layout cases            ``BAD INPUTS PASS``
Scan shift, both levels          ``SCAN PASS`` at both; top chains of 3,356, 2,994, 2,657,
                                 2,655, 3,056, 3,055, 2,706 and 2,704 flops
Broken-chain cases               both fail as meant (``move``, ``drop``)
Four-state reset simulation      ``fourstate: PASS`` (1,822 ``clk`` and 200 ``ring_clk``
                                 cycles, 0 errors); both negative cases caught
Flat timing (second call)        ``FLAT TIMING PASS`` (``runs/flat_timing_release_1_2.txt``)
Flat timing negative cases       all caught (missing, unlinked, constraints, timing, broken)
Clock tree measure               ``clock tree: FAIL`` at both levels, on skew; insertion
                                 delay within its limit at both
Clock measure negative cases     both caught (limits, missing SPEF)
Hand-off files                   24 files in ``build/handoff`` with ``MANIFEST.txt``
Hand-off read-back (second call) ``HANDOFF CHECK PASS``: views, merged GDS, the four SDCs
                                 against the flow's SDC, both budget read-backs, and every
                                 path class against flat timing (``runs/handoff.rst``,
                                 section Release 1.2)
Hand-off negative cases (third   all eight cases caught (``views``, ``timing``, ``compare``,
                                 ``boundary``, ``inside``, ``early``, ``gds``, ``budget``)
call)
================================ ===========================================================

Flat timing on the sign-off extractions::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS        7.8        0.0           0      10.8       0.0          0
     func      FF      226.5        0.0           0       8.7       0.0          0
    shift      SS      558.3        0.0           0      31.3       0.0          0
    shift      FF      837.2        0.0           0       8.7       0.0          0

     mode  corner  setup inside  setup crossing  setup top  hold inside  hold crossing  hold top
     func      SS           7.8            75.5       25.4         10.8           50.7      10.8
     func      FF         407.8           256.2      226.5          9.2           19.6       8.7

The boundary class with the slice models and flat (hand-off read-back):
``func`` setup at SS +82.2 against +75.5 ps, ``shift`` setup at SS
+5,522.2 against +5,524.6 ps, hold at FF +19.1 against +19.6 ps in both
modes.

The clock measure::

    fm_slice     3103 register clock pins, insertion 344.0 ps (limit 370),
                 earliest 313.3 ps, latest 443.0 ps, skew 129.8 ps (limit 55)
    flamenco_fm  10415 register clock pins, insertion 548.4 ps (limit 555),
                 earliest 482.7 ps, latest 586.6 ps, skew 104.0 ps (limit 55)

Against release 1.1
===================

============================== =================== ===================
Figure                         Release 1.1         Release 1.2
============================== =================== ===================
Build                          ``make -k signoff`` ``make -k -j2
                               on a reused build   signoff`` from an
                               folder              empty folder, 4 h 2
                                                   min, and a second
                                                   call of 9.6 min
Top sign-off                   SIGNOFF PASS (29)   SIGNOFF FAIL (28;
                                                   ``electrical``)
Slice setup / hold             +9.5 / +14.0 ps     +7.9 / +9.1 ps
Top setup / hold               +44.8 / +3.1 ps     +25.4 / +8.7 ps
Flat, across slice boundaries  +36.3 / +9.7 ps     +75.5 / +19.6 ps
Hand-off boundary class,       +121.4 against      +82.2 against +75.5
``func`` setup, models / flat  +36.3 ps (not       ps (PASS)
                               compared by class)
Top routed cells / hold cells  58,352 / 5,573      58,497 / 5,778
Slice routed cells / hold      40,580 / 3,474      40,398 / 3,335
cells
Skew slice / top               129.1 / 97.3 ps     129.8 / 104.0 ps
Top boundary repair stage      2 h 6 min at 14     not run (out of the
(full re-route)                threads             default flow)
============================== =================== ===================

Weaknesses found in this run
============================

* The top's sign-off fails on the slew of one constant net (section
  After the release): synthesis gives each level a single tie cell, and
  no stage of the flow splits its net.
* Make deleted the failing top run's ``report.json``. The Makefile
  names it in ``.PRECIOUS`` by a pattern (``build/signoff/%/report.json``),
  which covers only targets of pattern rules, so ``.DELETE_ON_ERROR``
  removed the target of the explicit rule. The README's promise that a
  failing run keeps its report did not hold, and a plain ``make
  flat-timing handoff-check`` would have run the top's sign-off again.
  The commits after the release name both reports in ``.PRECIOUS``; a
  small makefile of the same form kept its file so, and lost it with the
  pattern.
* The top does not keep the slice's hold budget at two input groups
  (writes -4.6 ps, requests -0.5 ps, against 0;
  ``doc/integration.rst``, section 9.2). The top's tree leads each slice
  pin by the latency of the slice's clock-tree views (285.5 ps at SS),
  which is 13.5 ps under the routed slice's (299.0 ps), so the slices'
  registers are clocked about 14 ps later than the top's repairs before
  routing assumed. Hold itself holds: +19.6 ps across the boundaries in
  flat timing.
* Make started the four-state reset simulation and its two negative cases
  (no layout input) in both slots, so that the two levels' synthesis
  began 2.5 minutes after the call (04:48:58 and 04:49:04), and the
  critical chain lost those minutes.

After the release: a tie cell for each constant load
=====================================================

Cause
-----

The top's only sign-off miss is the slew at one register input, which
the run's ``electrical`` check reads at 449.3 ps at SS and 450.6 ps at
FF against 320 ps. A session on the final database with sign-off's SS
extraction (run by hand) showed the net: ``_47385_``, driven by the
``TIELOx1_ASAP7_75t_L`` cell ``_86803_`` at (231, 94) um, with four
loads: ``u_engine1.u_key.s3_product[1]_reg/D`` 1.5 um away (7.0 ps),
``u_engine0.u_key.s3_product[1]_reg/D`` 144 um away (449.3 ps), and the
output ports ``res_tdata[31]`` and ``res_tdata[52]`` on the east edge;
83.7 fF in all, 62.8 fF of it wire. Synthesis maps every constant to
one tie cell (``hilomap -singleton``), and no stage of the flow splits a
tie net: ``repair_design`` leaves it alone and ``buffer_ports`` skips the
ports that it drives. The slice's one tie net (``ret_distance[31]``
after scan stitching) passes.

Change
------

The repair after global placement (``flow/common/resize.tcl``, stage
``3_2_resize``) now runs ``repair_tie_fanout`` for each tie master in the
level, which gives every load a tie cell of its own beside it, and names
the cells ``tie_N``; detailed placement legalizes them, and the scan
stitching removes those that drove a scan output, as it did the single
one before. A session on the release run's placed top (``3_1_gplace``)
showed the four loads each with its own cell, 0.5 um from the register
inputs.

Result to global route
----------------------

The change was built with ``make -k -j2 grt-flamenco_fm`` in a folder
of its own that held copies of the release run's two level folders, at
a lower priority beside the release run's last steps (08:31 to 08:57).
Make ran both levels again from ``3_2_resize``, the only stage whose
script changed. The slice got three tie cells at placement, and after
scan stitching keeps one, beside ``ret_distance[31]`` (3.0 um); the top
got four, one beside each load (0.4 to 1.9 um). Read by hand on the new
databases, the slew at every tie load is under 3.2 ps (the top at global
route, the slice after its tree, on estimated parasitics). The other
figures moved by at most 0.01 ps:

=============================== ==================== ====================
Step                            Release run          Tie cells
=============================== ==================== ====================
Slice after the tree's repair   +19.5 / +8.0 ps      +19.5 / +8.0 ps
Top after the tree's repair     +20.5 / +14.9 ps     +20.5 / +14.9 ps
Top global route, after repair  +12.1 / +10.3 ps     +12.1 / +10.3 ps
                                (+12.09 / +10.25)    (+12.10 / +10.25)
Top overflow                    0                    0
=============================== ==================== ====================

Neither level was routed in detail or signed off with the change, so the
sign-off ``electrical`` check has not yet been seen to pass with it.

``make ci`` ran on a clean clone of commit ``2990490`` (the change), with
an empty ``HOME`` and an empty build folder, on this machine: 8 of 8
steps passed in 823 s, the slice's flow through placement and the early
sign-off runs of both levels among them.
