.. ==========================================================================
.. dead_cells.rst : both levels built without cells that drive nothing
.. ==========================================================================

=====================================================
Run record: both levels without cells that drive nothing
=====================================================

What was run
============

Both levels were built from an empty build folder (a new folder under
``/var/cache``, linked as ``build`` in a clean clone) at the flow's fixed
8 threads, with the synthesis that releases the prefix adders' ``keep``
attributes after ABC, the prefix adder that computes its last level's
group propagate only when it is compound, and clock trees without dummy
loads (commit ``f9c1b1b``). It ran as several calls on 2026-12-27:

* 06:14, ``make -k -j2 signoff``: both levels from synthesis. The top's
  global route stopped in its repair with GRT-0228 at 07:21 (section
  Global route of the top). Commit ``1617d4a`` moved the repairs out of
  the incremental routing session. That changed the global route script
  of both levels, so this call was ended while the slice's detailed
  route was in its first half.
* 07:23, ``make -k -j2 signoff`` at commit ``1617d4a``: ended after a
  minute, since the project's checks held its second job slot ahead of
  the top's global route.
* 07:25, ``make build/flamenco_fm/5_route.odb`` and ``make -k
  signoff-fm_slice`` side by side: both levels from their global
  routes; the top to its detailed route (07:26 to 09:35) and the slice
  to its sign-off run (``SIGNOFF PASS`` at 09:47). The two detailed
  routes together left about 0.6 GB of the 47 GB of memory free and
  used 0.5 GB of swap.
* 09:41, ``make -k build/flamenco_fm/6_final.gds views-flamenco_fm``:
  the top's repairs on the routed database, final database, GDS and
  views.
* 09:53, ``make signoff-flamenco_fm`` beside ``make -k`` of the layout,
  scan, clock, SRAM derate and dead-cell checks with their negative
  cases. A call of all of them with ``-j2`` at 09:51 was ended after a
  minute, since the checks again held both job slots.
* 10:50, the top's sign-off run again with its misses listed
  (``signoff run signoff/flamenco_fm.toml --out
  build/signoff/flamenco_fm_rerun``), beside ``make -k -j2 flat-timing
  flat-timing-bad handoff handoff-check sram-derate-handoff size`` and
  ``make picture-gds-flamenco_fm``.

Commit ``70008db`` wrote the top's bump feed points from the new top
floorplan (``make power-sources``), and commit ``49a540c`` removed the
outline goals' rows from ``signoff/pending``; each was pulled into the
build's clone before the run that reads it. The pending rows of the
top's routing misses (commit ``826d305``) were copied into the clone
before the top's second sign-off run.

Stages (end times from the logs):

=============================== ============== ==============
Stage (end time)                ``fm_slice``   ``flamenco_fm``
=============================== ============== ==============
Synthesis                       06:13          06:12
Floorplan, scan, grid           06:15          06:42
Placement and scan stitching    06:29          07:06
Tree and its repair             06:35          07:16
Global route (second run)       07:46          07:30
Detailed route                  08:33          09:35
Repairs on the routed database  09:25          09:45
Final, GDS                      09:26          09:46
Sign-off run                    09:47          10:48
=============================== ============== ==============

Cells that drive nothing
========================

``flow/checks/dead_cells.py`` counts the standard cells whose every
output reaches no load (an input pin of a standard cell, any pin of an
SRAM or slice, or an output port). Run on the netlists of the previous
build (the build of the exact lanes with the top rebuilt from its tree,
``runs/exact_lanes.rst``) and of this one:

============================== ================= =================
Netlist                        Previous build    This build
============================== ================= =================
``fm_slice`` synthesized       1,422 of 65,811   0 of 63,444
``flamenco_fm`` synthesized    0 of 50,353       0 of 50,353
``fm_slice`` routed            1,606 of 72,930   1 of 70,732
``flamenco_fm`` routed         496 of 59,038     0 of 58,022
============================== ================= =================

In the previous synthesized slice the 1,422 cells were AND2 (591), AND3
(458), AO21 (146), INV (135), NOR2 (87), XOR2 (4) and NAND3 (1) cells of
the prefix adders' kept levels. The routed slice added 185 dummy loads
of the clock tree (``clkload*``), and every one of the top's 496 was a
dummy load. Releasing the attribute after ABC removed 2,367 cells from
the slice's synthesis (7,594 to 7,389 um2); the lanes' prefix trees keep
their depth, since ABC maps them before the release. The negative cases
(``make dead-cells-bad``) give the script a netlist with one inverter
that drives a net nothing reads, a missing netlist and a statement that
is not an instance; each fails with its expected line.

Global route of the top
=======================

The first global route of the top stopped in its setup repair, after
385 iterations at -31.9 ps::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (505, 284) usage=65535 limit=3300

The script opened an incremental routing session around the repairs,
and the resizer opens one of its own for the nets that it changes, so
two sessions followed the same edits. The stock flow repairs outside any
session of its own and opens one only around the legalization. The
script now does the same. The second global route of the top ran
through:

=============================== ==================== ====================
Global route (flow's figures)   ``fm_slice``         ``flamenco_fm``
=============================== ==================== ====================
Before repair, setup SS         -29.6 ps             -84.3 ps
After repair, setup SS / hold   +11.8 / +19.7 ps      -22.0 / +10.1 ps
Overflow                        0                    0
=============================== ==================== ====================

The slice's global route read the same figures with both scripts
(+11.8 ps setup and +19.7 ps hold after repair, 0 overflow).

The top's one remaining endpoint after repair is the scan input
``u_slice1/scan_in[1]``, a shift path that the flow times at the
functional clock because the scan enable is released there. Sign-off
holds the scan enable at 0 in ``func`` and times the path at 100 MHz in
``shift``.

Sign-off
========

``SIGNOFF PASS fm_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` and ``SIGNOFF FAIL flamenco_fm (not
signed off): 28 passed; failed: routing; not applicable: frozen,
antenna, rebuilt, faults, record``. The top's failing items are the
detailed router's 9 violations (section Detailed route of the top); its
``shorts`` item, DRC of the merged GDS (258 rules) and LVS pass. Lines of
the top's run::

    FAIL  routing      5 of 9 items passed, 1901 s
          fail rules/Short/M5: 4 in .../routing/violations.txt: obstruction: ... slice_ret_stamp[10] at 290.364 ...
          fail rules/Short/M6: 3 in .../routing/violations.txt: inst:u_slice1 and slice_ret_stamp[12] at 289.608 214.111 um ...
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed

The violations went into ``signoff/pending`` after this run (commit
``826d305``), and the top's run was made again with them listed, in a
folder of its own: ``SIGNOFF OPEN flamenco_fm (not signed off): 29 passed;
open: routing; not applicable: frozen, antenna, rebuilt, faults`` (the
``record`` check then compared the figures that the first run had
written to ``runs/signoff.csv``, and passed).

=============================== ==================== ====================
Figure (sign-off)               ``fm_slice``         ``flamenco_fm``
=============================== ==================== ====================
``func`` setup SS / FF          +10.1 / +143.4 ps    +48.0 / +247.2 ps
``func`` hold SS / FF           +27.7 / +10.1 ps     +17.3 / +4.7 ps
``shift`` setup SS / FF         +5,457.5 / +5,582.4  +540.2 / +827.7 ps
``shift`` hold SS / FF          +27.7 / +10.1 ps     +17.3 / +4.7 ps
Static IR drop VDD / VSS        0.51% / 0.70%        1.67% / 1.71%
Worst data slew                 270.2 ps (FF)        284.0 ps (SS)
Worst register clock slew (TT)  40.9 ps              58.2 ps
Power at the workload           60.4 mW              295.2 mW
Synthesized cells               63,444               50,353
Routed cells (fill, decap and   70,741               58,036
taps apart)
Hold cells, routed              4,028                5,313
Cells that drive nothing,       0 / 1                0 / 0
synthesized / routed
Outline                         199.176 x 148.500 um 485.352 x 363.960 um
Bench                           ``search_cycles`` 283, latency 18 on each slice
=============================== ==================== ====================

The routed cell counts come from ``make size-buffers`` and include the
SRAMs and, at the top, the four slices.

Own checks
==========

================================ ===========================================================
Check                            Result
================================ ===========================================================
Layout, both levels              ``FLOORPLAN PASS`` in the slice (51.5%, SLVT 10.2%);
                                 ``FLOORPLAN FAIL (1)`` at the top on ``keepout_routing``
                                 (8 M1 to M5 shapes inside the halo), every other item
                                 passes (channel 5.400 um, SLVT 6.5%, 8 chains complete)
Negative layout cases            ``BAD INPUTS PASS``
Scan shift, both levels          ``SCAN PASS`` at both (2 chains, 5,264 cycles; 8 chains,
                                 8,662 cycles); negative cases caught
Four-state reset simulation      ``fourstate: PASS`` (1,822 ``clk`` and 200 ``ring_clk``
                                 cycles); both negative cases caught
SRAM check derate                ``SRAM DERATE PASS``; the negative case caught
Clock measure                    ``clock tree: FAIL`` at both levels: slice insertion
                                 361.5 ps, skew 71.0 ps; top insertion 583.1 ps, skew
                                 135.2 ps; its negative cases caught
Cells that drive nothing         passes on both synthesized netlists and the routed top;
                                 fails on the routed slice (1 cell); negative cases caught
Flat timing                      ``FLAT TIMING PASS``; negative cases caught
Hand-off read-back               ``HANDOFF CHECK PASS``; every class within its margin
                                 (at the top ``func`` setup +48.0 ps and hold at FF +4.7
                                 ps with the models, as flat; across the slice
                                 boundaries setup +77.0 against +73.2 ps and hold
                                 +12.2 against +12.9 ps; inside the slices equal); the
                                 keep-out hole read back from the top abstract
================================ ===========================================================

Flat timing on the sign-off extractions, with the gated registers timed
in ``shift``::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS       10.1        0.0           0      17.3       0.0          0
     func      FF      242.2        0.0           0       4.7       0.0          0
    shift      SS      540.2        0.0           0      17.3       0.0          0
    shift      FF      827.6        0.0           0       4.7       0.0          0

     mode  corner  setup inside  setup crossing  setup top  hold inside  hold crossing  hold top
     func      SS          10.1            73.2       48.0         27.7           39.2      17.3
     func      FF         464.5           242.2      259.7         10.1           12.9       4.7

Hand-off read-back
==================

``make handoff-check`` gave ``HANDOFF CHECK PASS``. Its check script now
counts a slice's output pins as path starts (commit ``1c45eac``): a path
launched inside a slice names the slice's output pin as its startpoint,
and before the change such paths fell into the top's class. On the
previous build that put a crossing path (``u_slice1/ret_stamp[2]`` into
``u_xbar.channel[54]_reg``, +4.1 ps) in the top's class, whose own worst
path reads +9.6 ps with the models and in flat timing. Lines of this
run's ``func`` session::

    handoff: class func ff setup crossing 248.1
    handoff: class func ff hold crossing 12.2
    handoff: class func ff hold top 4.7

The read-back's negative cases take their flat figures from the
read-back's own classes, so they cannot show a path put in the wrong
class.

Detailed route of the top
=========================

The top's detailed route ended after its 64 iterations with 9
violations, all at return pins of ``u_slice1`` (``ret_stamp[9]`` to
``ret_stamp[15]``, ``ret_valid``), from ``5_2_route_drc.rpt``::

    violation type: Short
        srcs: obstruction: ... net:slice_ret_stamp\[10\]
        bbox = (290.3520, 213.9410) - (290.3760, 213.9800) on Layer M5
    violation type: Short
        srcs: net:slice_ret_stamp\[12\] inst:u_slice1
        bbox = (289.5730, 214.1100) - (289.6430, 214.1120) on Layer M6

The smaller slice made a smaller die (485.352 x 363.960 um against
491.076 x 368.280 um). The keep-out stays 40 um east and 24 um north of
the die centre, so it moved 2.75 um east against ``u_slice1``, and its
halo now ends 0.130 um below eight of the slice's return pins (x 288.05
to 290.68 um). Those pins face the spine on M5, the halo blocks M1 to M5
below them, and the slice abstract blocks M6 above them, so no legal
route reaches them. The router left 39 nm of M4 and M5 inside the halo
and M6 over the slice's edge. The layout check of the top fails on it::

    FAIL keepout_routing: 8 M1-M5 shapes inside (slice_ret_stamp\[10\] wire M5,
         slice_ret_stamp\[11\] wire M5, slice_ret_stamp\[13\] wire M5)

In the previous build the halo ended 0.130 um below ``u_slice1`` too,
but 0.19 um west of its first return pin, by chance. The floorplan rule
gave the keep-out no room for the pins beside it. The mend (commit
``00ffc93``) grows the spine so that 1.62 um (six rows) lie between the
halo and the slice pins, and adds a layout check (``keepout_pins``) that
fails on a slice pin within 1 um of the halo; it fails on this build's
top. Both levels were built with it in ``runs/layout_mends.rst``.

One cell of the routed slice drives nothing
===========================================

``make dead-cells`` passes on both synthesized netlists and on the
routed top, and fails on the routed slice with one cell::

    place9005    BUFx2_ASAP7_75t_L    net9005

The placement repair buffered the output of a flop for the scan input of
``g_lane[10].u_lane.query_elem[15]_reg``, and the scan stitching, which
orders the chains by location, then connected that scan input elsewhere
and left the buffer without a load (read from ``3_3_dplace.odb`` and
``3_place.odb``). The mend (commit ``00ffc93``) removes what fed only
the old scan input, back to the first net with another load; the slice
was built with it in ``runs/layout_mends.rst``.
