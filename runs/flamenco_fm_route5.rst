.. ==========================================================================
.. flamenco_fm_route5.rst : fifth top layout, new grid and hold cells
.. ==========================================================================

=========================================
Run record: flamenco_fm fifth layout
=========================================

The top was built again from its floorplan with ``make
final-flamenco_fm`` at 8 threads, from the files of commit ``12fb412``,
against the clock-tree views of the fourth slice layout. The slice stages
that it reads were taken as built (``make -o``). The repair stage, which
only reports at the top, and the final stage then ran at commit
``679fd9a`` with the fifth slice layout's GDS. ``signoff run
signoff/flamenco_fm.toml --record`` judged the result on a clean checkout
of commit ``bcaaf12``, against the fifth slice layout's views. The run
took in four changes.

- Power grid. M7 pairs run over the slice middles, M8 and M9 straps stand
  at 6.25 um, and the bumps stand over the slices (``flamenco_fm_ir.rst``).
- Scan inputs. The constraints time every ``scan_in`` port on ``clk``, so
  the flow now repairs the port wires into the slices' ``scan_in`` pins.
- Hold cells. Hold repair after the tree may take the delay cells, as in
  the slice.
- Branch rounds. The memory and slice clock branches get six rounds of
  rebuilding instead of three.

.. image:: flamenco_fm_route5.png

The picture is drawn from the merged GDS, as for the fourth layout.

Tree and routing
================

The six rounds did not settle the branches. Each round rebuilt 8 to 13 of
the 14 branches, and the last left ``u_slice1`` 54.5 ps late again, with
one engine memory 59.1 ps late::

    cts: round 6 rebuilt 11 of 14 branches
    cts: u_engine1.g_tree\[1\].u_node.u_ram/clk arrives at 578.4 ps, target 519.3 ps
    cts: u_slice1/clk arrives at 320.7 ps, target 266.2 ps

A branch is rebuilt with its estimate corrected by the miss of a build
that may have used another tap, so the correction does not carry over.
Keeping the best build of each branch is the next change to the
branch step.

Repair after the tree inserted 5,449 hold cells, all HB4xp67, against
8,239 buffers before. Global routing had no overflow, with setup at
+12.5 ps and hold at +10.4 ps. Detailed routing reached zero violations
in seven passes (12,627, 1,711, 896, 15, 5, 5 and 0) in 2 h 41 min. The
repair stage, reading each corner's extraction by itself, reported setup
+25.0 ps and hold +1.4 ps.

Results
=======

The flow's report on its own extraction, the project's clock-tree measure
and buffer count, against the fourth layout:

================================= ============ ============
Figure                            Fourth       Fifth
================================= ============ ============
Setup WNS at SS (ps), flow        +28.2        +25.0
Hold WNS at FF (ps), flow         +5.0         -1.3
Insertion delay, mean at SS (ps)  548.1        554.3
Register skew at SS (ps)          93.9         108.6
Hold cells                        8,292        5,460
Standard cells                    61,035       58,160
================================= ============ ============

The flow's final report reads the SPEF once for both corners, which makes
its hold figure a few picoseconds worse than a per-corner reading (+1.4
ps in the repair stage).

Sign-off
========

The run on commit ``bcaaf12`` (``runs/flamenco_fm_signoff5.txt``) passed
slack, electrical, clocks, crossings, IR drop, equivalence, gate-level
runs, coverage, power and the RTL comparison, which now holds the scan
flops' SI pins. It failed LVS and the routing check, and was stopped
before DRC and mutants had reported::

    FAIL  lvs          6 of 7 items passed, 1432 s
            fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 76.023 um ...
    PASS  rtl          7 of 7 items passed, 2731 s
    FAIL  routing      5 of 21 items passed, 2843 s
            fail rules/Min_Area/M2: 28502 in .../routing/violations.txt ...

The detailed router had finished with zero violations, and the fourth
layout passed both checks. In this run the repair stage, in its
report-only mode at the top, wrote the database again after extracting
it, and the final stage took that copy. The stage was changed to pass the
database on unchanged (commit ``326f39b``), and the final stage was run
again. The new final DEF has the same size and the same 94,569 patch
rectangles as the first, but streaming the first to GDS had reported
joined path segments on M2 (``Joining path ... because of short-edged
begin or end segments``), and the new one reports none. The wire
encoding of the rewritten database was not compared, so the rewrite is
the likely cause, not a shown one.

The second run, on commit ``b0a5c74`` with the new final database
(``runs/flamenco_fm_signoff6.txt``), passed LVS, routing and the RTL
comparison::

    PASS  routing      6 of 6 items passed, 1532 s
    PASS  lvs          7 of 7 items passed, 1730 s
    PASS  rtl          7 of 7 items passed, 2167 s
    PASS  drc          3 of 3 items passed, 3469 s
    SIGNOFF PASS flamenco_fm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +45.8 ps at SS and hold +0.8 ps on the command's own
extraction. DRC ran on 284 of the die's 1,419 windows, as the command
samples them. Power at the workload is 267.5 mW.

Flat timing on the sign-off extractions of both fifth layouts (``make
flat-timing``, commit ``bcaaf12``)::

    flat: func SS setup 9.5 ps (0 violating) hold 9.7 ps (0 violating) in 317 s, 3.0 GB: PASS
    flat: func FF setup 194.3 ps (0 violating) hold 0.5 ps (0 violating) in 292 s, 3.1 GB: PASS
    flat: shift SS setup 561.4 ps (0 violating) hold 11.0 ps (0 violating) in 176 s, 2.2 GB: PASS
    flat: shift FF setup 836.3 ps (0 violating) hold 0.5 ps (0 violating) in 168 s, 2.2 GB: PASS
    FLAT TIMING PASS

The layout checks passed at both levels (eight top chains complete with
two lockup latches, channels 5.832 um, SLVT 6.8% at the top and 13.1% in
the slice), as did the scan shift simulations of the slice (two chains, 3,103 flops)
and of the top through all eight chains. The clock measure failed on skew at both levels.
