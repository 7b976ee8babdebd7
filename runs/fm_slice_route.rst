.. ==========================================================================
.. fm_slice_route.rst : slice from placement to GDS and its first sign-off
.. ==========================================================================

======================================
Run record: fm_slice routing and GDS
======================================

The slice was taken through scan stitching, clock tree, global and
detailed routing, filler cells and GDS with
``make final-fm_slice`` at 8 threads, and then judged whole by ``signoff
run signoff/fm_slice.toml``. The RTL is that of commit ``1a72464``.

Stitching and tree
==================

The stitching made two chains of 1,552 and 1,551 flip-flops. The tree
builder, left alone, put the nine SRAMs on a macro tree that clocked them
up to 130 ps after the registers. With their clock pins taken off the net
and each fed by its own buffer from the register tree, they arrive between
280 and 342 ps, against a register mean of 338 ps and a target of 308 ps.
Repair after the tree at SS and FF left setup at +18.0 ps and hold at
+14.9 ps, with 4,100 hold buffers, mostly on the scan paths into SI.

Routing
=======

Global routing had no overflow with adjustments of 0.20 on M2, 0.15 on M3
and 0.10 above. Setup read -284.7 ps on the global routes before repair and
-31.3 ps after it.

The first detailed route stopped after 10 minutes with DRT-0255 on 45 SRAM
pins. The SRAM pins are 24 nm squares on M4, 0.288 um apart, and the
floorplan had placed the SRAM row 0.024 um off the M4 track grid, so every
pin centre lay between two tracks. The floorplan now moves each SRAM
inward by less than a track pitch until its pins sit on the tracks. The
second route reached zero violations after 52 minutes (11,326 violations
after the first pass, 1,786, 1,276, then 7 and 0) and stopped at filler
placement (DPL-0050, no LVT fillers), before the database was written.
Fillers of all three Vts now go in at the final stage, after the routed
database is written. The third route repeated the second exactly and
ended with zero violations and no antenna violations.

Repair on the routed database
=============================

The repair stage (``make eco-fm_slice``) reads the routed database,
extracts it, repairs setup and hold at SS and FF, and routes the changed
nets again. Three attempts failed in the repair itself: with the router's
incremental mode, buffering stopped on RSZ-0074 (a net whose guides reach
4 of its 5 pins), and without it a pin swap and then a rebuffering crashed
in the global router. With sizing and Vt swaps only, setup improved from
-71.3 to -64.6 ps and 71 hold buffers cleared hold in the repair's view,
but the detailed route of the 1,975 touched nets then counted 416,135
violations at 30% of its first pass and was stopped. The final stage
therefore still takes the routed database unrepaired.

Timing at the end of routing
============================

The table below gives the flow's report on the extracted parasitics at SS
and FF (``build/fm_slice/reports/6_final_func.rpt`` and
``6_final_shift.rpt``) before the repair on the routed database.

============================ ============ ============
Figure                       func         shift
============================ ============ ============
Setup WNS (ps)               -71.3        0 (+5,226.6)
Setup TNS (ps)               -931.8       0
Hold WNS (ps)                -8.8         -46.6
Standard cells               40,339       40,339
Utilization of free area     64.2%        64.2%
SLVT share                   12.5%        12.5%
============================ ============ ============

The 33 failing setup endpoints are the lane difference registers, worst
in lane 14, where a BUFx12f on the query element's fanout takes 158 ps
over a long route. The worst hold path runs from ``scan_in[0]`` to the SI
pin of a lane register on a late clock branch.

First sign-off run
==================

``signoff run signoff/fm_slice.toml --out build/signoff/fm_slice_first``
on this database gave SIGNOFF FAIL, with 21 checks passed. These failed:

================ ==========================================================
Check            Finding
================ ==========================================================
slack            setup -71.3 ps at SS in func (33 endpoints); hold -44.6 ps
                 (SS) to -59.8 ps (FF), ``scan_in[0]`` to a lane SI pin
clocks           port skew 83 ps at SS against 55.6 ps, at that lane
                 register; clock slew at TT
electrical       10 pins over the 320 ps slew limit at SS; ``scan_out``
                 ports without a buffer
structure        ``ret_distance[31]`` is a constant output (the sign of a
                 squared distance); now listed under ``[[allow]]``
gatesim          every run from the first random start stops at 2 ns on the
                 check at ``fm_xbar.sv`` line 230, before reset has acted
mutants          25 of 30 caught, 83.3% against the bar of 85%
record           no row yet in ``runs/signoff.csv``
================ ==========================================================

These passed: lock, placement, grid, size, macros, design, crossings,
equiv, parasitics, corners, bench, lvs, constrained, exceptions, sdc,
coverage, rtl, power (52.8 mW), drc, routing and ir.

The gate-level failure is not a fault of the netlist. The same runs pass
from all ones and from the other random starts, and the synthesized
netlist passes. The check in the crossbar reads registers that have no
value before the reset, as the engine's did before its checks were gated.
The same gate is needed in ``fm_xbar``, ``fm_slice`` and ``fm_slice_seq``.
It was not made in this pass, because any RTL change restarts both
layouts.

Recorded sign-off run
=====================

``make signoff-fm_slice`` then ran the command whole with ``--record`` on
the same layout, with the constant sign bit listed. It gave SIGNOFF FAIL
with 22 checks passed and five failed: slack, clocks, electrical, gatesim
and mutants, with the figures above. Its figures are in
``runs/signoff.csv``:

====================== ==============
Figure                 Value
====================== ==============
synth_cells            32,479
cell_area_um2          4,774.5
die_area_um2           22,608
wire_length_um         310,770
power_mw               52.8
setup_slack_ns         -0.0713
hold_slack_ns          -0.0598
bench_search_cycles    283
====================== ==============

Each failure stands in ``signoff/pending`` with its figure. The five
surviving mutants are a clock gate's test enable, a bit of the rounding's
leading-zero count, two lane bits and one bit of the returned index.

The port skew and the scan hold miss have one cause. Chain 0 starts on a
lane register at the end of a deep gated branch, 83 ps after the mean,
which makes it a port register with a late clock. The stitching should
start each chain on a register with an early clock near the scan port.
The slew misses are on long nets of the lane fanout that repair after
global routing left, and ``scan_out`` has no port buffer because the
chains are stitched after the port buffers are inserted.

Own checks on the routed slice
==============================

``make check-layout-fm_slice`` on ``6_final.odb`` passed every check::

    PASS utilization: 51.8% of 7440 um2 against 52% +/- 2
    PASS pin_layers: 357 pins, south M5
    PASS slvt: 5051 of 40339 standard cells (12.5%), at most 32%
    PASS scan_chains: 2 of 2 chains complete, 3103 of 3103 scan flops
    FLOORPLAN PASS

``make scan-sim-fm_slice`` shifted a random pattern through both chains of
``6_final.v``::

    PASS chain 0: 1552 flops expected, 1552 measured, non-inverting
    PASS chain 1: 1551 flops expected, 1551 measured, inverting
    scan_sim: 2 chains, 3360 cycles, build 64 s 666 MB, run 0.4 s 35 MB
    SCAN PASS

Flat timing was not run, since it needs the routed top.

Run after the reset gate in the checks
======================================

Once the checks of ``fm_xbar``, ``fm_slice`` and ``fm_slice_seq`` waited
for a settled reset (commit ``aac46c9``), ``signoff run
signoff/fm_slice.toml --record`` on the same layout passed every
gate-level run, 24 of 24, from all four starts. The synthesis of those
modules is unchanged, and the rtl and equiv checks passed again. That run
ended SIGNOFF FAIL only because the pending row for gatesim no longer had
anything to cover, and the row is now removed. Its other failures, slack,
clocks, electrical and mutants, are all pending, so the same layout now
stands at SIGNOFF OPEN. That verdict was not confirmed by a further run.
