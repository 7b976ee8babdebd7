.. ==========================================================================
.. flamenco_fm_route2.rst : second top layout, from synthesis to routing
.. ==========================================================================

=========================================
Run record: flamenco_fm second layout
=========================================

The top was built again from synthesis (48,223 cells) at commit
``9fbf3bf`` with ``make grt-flamenco_fm`` and then ``make
final-flamenco_fm`` at 8 threads, against the views that the slice's
clock-tree stage of the same commit wrote (``build/fm_slice/cts_views``).

.. image:: flamenco_fm_cts2.png

Clock tree
==========

In the first layout the ``clk`` port on the south edge fed the two root
buffers at the centre by one unbuffered wire of about 180 um, which
arrived at 207 to 219 ps, and the slices' clock pins could not be reached
earlier than 221 to 283 ps against a target of 157 ps. A trial of the new
tree script on that placement showed that a repeated trunk is no faster
than the wire at SS (45 to 50 ps per 40 um stage), so the top's register
tree now hangs three buffers behind the trunk's end, while the slices'
branches start from the trunk.

============================== ============ ============
Figure (SS)                    First layout This layout
============================== ============ ============
Register mean latency (ps)     442.8        563.9
Slice pin target (ps)          157.2        254.5
Slice pin arrivals (ps)        221 to 283   206.5 to 306.9
Top SRAM pin arrivals (ps)     -            521.0 to 570.0
Hold buffers after the tree    7,416        7,655
============================== ============ ============

The SRAM targets are 533.9 ps. Three of the four slice pins are within
48 ps of their target and one is 52 ps late. The hold buffers did not
drop with the slices' clocks, so they do not come from the slice
interface. They were not counted by path; the slice's own repair shows
the same pattern on its scan inputs.

Scan and routing
================

The eight chains hold between 2,662 and 3,304 flip-flops, slices included,
and chain 0 passes one lockup latch. Repair after the tree left setup at
+12.4 ps and hold at +10.0 ps. Global routing had no overflow (10.95% of
the resources used). Setup read -59.8 ps on the global routes and +1.3 ps
after repair, with hold at +14.3 ps; 58,588 cells were placed.

Detailed routing
================

Detailed routing ran 64 passes in 3 h 35 min. The violations fell from
19,827 after the first pass (56 minutes) to 2,533 (63 minutes), 1,253
(38 minutes), 26 (20 minutes) and then 1, which the remaining passes did
not clear. It is a metal spacing violation on M4 at a data pin of the
SRAM ``u_engine0.u_query.u_ram`` (net
``u_engine0.g_tree[1].u_leaf.rdata[0]``, at 189.712, 233.280 um), the
kind that the slice's floorplan avoids by moving its SRAMs onto the M4
track grid; the top's floorplan does not do that yet.

.. image:: flamenco_fm_route2.png

Timing at the end of routing
============================

The flow's report on the extracted parasitics at SS and FF
(``6_final_func.rpt``, ``6_final_shift.rpt``) gave the figures below.

============================ ============ ============
Figure                       func         shift
============================ ============ ============
Setup WNS (ps)               +29.8        +599.1
Hold WNS (ps)                -8.0         -8.0
Hold TNS (ps)                -9.5         -9.5
Standard cells               58,588       58,588
Utilization of free area     25.4%        25.4%
SLVT share                   4.7%         4.7%
============================ ============ ============

``check_floorplan.py`` on the final database (the project's layout check,
run directly on ``6_final.odb``) passed every item: outline 427.680 x
320.760 um (4:3), widest plain channel 5.832 um, keep-out clear of cells
and of M1 to M5 shapes, pins on their sides and layers, 8 chains of 10,771
scan flip-flops with one lockup latch, and SLVT 4.7%.

Flat timing
===========

``make flat-timing FLAT_SOURCE=flow`` timed the top's final netlist with
the four slice copies, each level on its own flow SPEF. The flow extracts
once, so SS and FF read the same parasitics here; the sign-off runs'
corner extractions are the default source of the script. The summary is
in ``flat_timing_flow.txt``.

====== ====== ========== ========== ==========================================
Mode   Corner Setup WNS  Hold WNS   Worst class
====== ====== ========== ========== ==========================================
func   SS     -36.0      +0.9       setup inside a slice (lane 14)
func   FF     +232.2     -12.3      hold inside a slice (scan inputs)
shift  SS     +599.1     +11.7      -
shift  FF     +861.0     -6.0       hold on a path across a slice boundary
====== ====== ========== ========== ==========================================

Paths across a slice boundary have +39.1 ps of setup at SS and -6.0 ps of
hold at FF; the stand-in of the first layout had -27.1 ps of hold into the
slices. The misses inside a slice are the slice's own, and the top's worst
hold (-7.5 ps at FF) runs from ``res_tready`` into the result registers.

The scan shift simulation of the final netlists (``tests/scan/scan_sim.py``
as ``make scan-sim-flamenco_fm`` calls it, run directly) shifted through
all eight chains, 23,183 flip-flops and one lockup latch in 6,864 cycles,
and passed.

Sign-off
========

``signoff run signoff/flamenco_fm.toml --record`` ran on a clean checkout
of commit ``93e2ea1``, before any pending row of the top existed, and
took 48 minutes. Its verdict and items are in ``flamenco_fm_signoff1.txt``::

    SIGNOFF FAIL flamenco_fm (not signed off): 21 passed; failed: equiv,
    rtl, macros, routing, ir, slack, electrical; open: levels

Lock, size, placement, design, grid, structure, bench, crossings,
parasitics, corners, coverage, gate-level simulation, power, exceptions,
constrained, clocks, sdc, mutants, LVS, DRC (on 284 of 1,419 windows, the
SRAMs as their LEF pins) and goals passed. The levels check is open
because the slice's own run is OPEN. These failed, and each now has a
pending row:

============ ===============================================================
Check        Finding
============ ===============================================================
macros       the slice LEF of the clock-tree views, with which the top was
             built, differs from the routed slice's in its obstructions
electrical   one pin at 442 ps slew (limit 320 ps)
slack        hold -6.9 ps at FF at 4 endpoints; setup met
equiv        the 8 slice ``scan_in`` pins, fed by the stitching (pending as
             a limit of the command, which lets only ports be inserted)
ir           4.5% on VDD and 5.2% on VSS against 2%
routing      one M4 spacing marker at an engine SRAM pin
rtl          156 engine registers differ from the RTL and 700 RTL
             registers have no partner; the cause is not found yet
============ ===============================================================
