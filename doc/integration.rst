.. ==========================================================================
.. integration.rst : FLAMENCO-FM integration notes
.. ==========================================================================

==============================
FLAMENCO-FM integration notes
==============================

1. Design
=========

FLAMENCO-FM is delivered as one hard macro, ``flamenco_fm``, which holds
four placed copies of the hardened distance slice ``fm_slice``. The chip
places ``flamenco_fm`` from its abstract and streams it from the merged
GDS. The slice views are handed over as well, so that the chip can time
the top against the slice models and budget the slice ports.

These notes describe release 1.2, built by one ``make -k -j2 signoff``
on a clean checkout of commit ``2ebda73`` with an empty build folder
(run record ``runs/release_1_2.rst``). The slice passed the sign-off
command (SIGNOFF PASS, 28 checks passed, ``runs/fm_slice_signoff11.txt``).
The top did not: SIGNOFF FAIL, 28 checks passed and ``electrical`` failed (``runs/flamenco_fm_signoff12.txt``),
since one constant net, a single tie cell's output that runs to two
registers and two output ports, reaches 449 ps of slew at its far
register, over the 320 ps limit (section 11). In that run the project's
flat timing, layout, scan shift and four-state checks and the hand-off read-back pass; the clock skew measure fails at both levels (section 11).
The figures below come from the final databases of that run, which the
hand-off files were written from, and from its sign-off runs (run folders
``build/signoff/fm_slice`` and ``build/signoff/flamenco_fm``), except
where a section names release 1.1 or 1.0. The outlines, slice
placements, pins, keep-out, supply straps and bumps of sections 2 to 5.1
come from the floorplans of the build of the exact lanes
(``runs/exact_lanes.rst``) instead. The hand-off files and their
read-back are recorded in ``runs/handoff.rst``, section Release 1.2. The
SRAMs are the platform's fake SRAMs with a typical view only, so every
power, IR-drop and SRAM path figure below is an estimate.

2. Outline
==========

Both levels are rectangles. Their outlines are given below, with the
layers that each level uses.

=============== ======================= ================= ======================
Level           Outline (um)            Signal layers     Supply layers
=============== ======================= ================= ======================
``flamenco_fm`` 491.076 x 368.280 (4:3) M1 to M7          M1 and M2 rails, M5
                                                          to M7 straps, M8 and
                                                          M9 mesh, pins on M9
``fm_slice``    199.176 x 150.660       M1 to M6          M1 and M2 rails, M5
                                                          and M6 straps, pins
                                                          on M6
=============== ======================= ================= ======================

The top's abstract obstructs M1 to M9 over the whole die, except the
monitor keep-out on M1 to M5 (section 4), so the chip routes nothing
across the block. The slice abstract obstructs M1 to M6
and reaches its own north edge. The four slices are placed as listed
below (lower-left and upper-right corners, from the floorplan of the
build of the exact lanes, ``runs/exact_lanes.rst``). They stand
symmetric about the centre column, each 5.400 um from it.

============ ============= ========================================
Instance     Orientation   Box (um)
============ ============= ========================================
``u_slice0`` R0            (1.296, 216.270) to (200.472, 366.930)
``u_slice1`` MY            (290.304, 216.270) to (489.480, 366.930)
``u_slice2`` MX            (1.296, 1.350) to (200.472, 152.010)
``u_slice3`` R180          (290.304, 1.350) to (489.480, 152.010)
============ ============= ========================================

3. Pins
=======

3.1 Top level
-------------

The signal pins of ``flamenco_fm`` are grouped by edge as below. Each pin
is 0.024 um wide on a routing track. Positions run along the edge, from
the south-west corner, as placed in the floorplan of the build of the
exact lanes (``runs/exact_lanes.rst``).

======= ====== =============================================== =================
Edge    Layer  Ports, in order along the edge                  Span (um)
======= ====== =============================================== =================
West    M4     ``fill_tdata[255:0]``, ``fill_tlast``,          y 170.988 to
               ``fill_tready``, ``fill_tuser[15:0]``,          197.292
               ``fill_tvalid``
East    M4     ``res_tdata[63:0]``, ``res_tready``,            y 181.020 to
               ``res_tvalid``                                  187.260
South   M5     ``ring_clk``, ``ring_in_data[15:0]``,           x 241.980 to
               ``ring_in_valid``, ``ring_out_data[15:0]``,     247.260
               ``ring_out_valid``, ``ring_rst_n``, ``rst_n``,
               ``clk`` (x 245.532), ``scan_en``,
               ``scan_in[7:0]``, ``scan_mode``,
               ``scan_out[7:0]``
North   -      none
======= ====== =============================================== =================

The supplies ``VDD`` and ``VSS`` are pins on the M9 straps of the top's
mesh, 2 um straps at a 6.25 um pitch for each rail (77 pin shapes on
``VDD`` and 78 on ``VSS``), which the bumps of section 5 land on.

3.2 Slice
---------

Every slice signal pin is on M5 at the slice's south edge in its own
frame, which faces the spine in every placement. The groups are listed
below from west to east in the slice frame, from the floorplan of the
build of the exact lanes (``runs/exact_lanes.rst``). Each pin is 0.024 um
wide.

================= ===== ============== =====================================
Group             Pins  x (um)         Ports
================= ===== ============== =====================================
Writes            269   37.980 to      ``ld_addr[9:0]``, ``ld_credit``,
                        148.764        ``ld_data[255:0]``, ``ld_query``,
                                       ``ld_valid``
Scan              6     151.164 to     ``scan_en``, ``scan_in[1:0]``,
                        153.564        ``scan_mode``, ``scan_out[1:0]``
Clock and reset   2     155.964,       ``clk``, ``rst_n``
                        158.844
Requests          25    161.244 to     ``req_credit[1:0]``, ``req_engine``,
                        171.228        ``req_index[9:0]``, ``req_slot[2:0]``,
                                       ``req_stamp[7:0]``, ``req_valid``
Returns           55    173.628 to     ``ret_distance[31:0]``, ``ret_engine``,
                        195.756        ``ret_index[9:0]``, ``ret_slot[2:0]``,
                                       ``ret_stamp[7:0]``, ``ret_valid``
================= ===== ============== =====================================

The slice supply pins are its M6 straps, 0.288 um wide at a 5.4 um
pitch, 28 shapes for each rail, which the top's M7 straps join.

4. Monitor keep-out
===================

The process and thermal monitor of the chip needs a 12 x 12 um area
inside the block, clear of cells, macros and routing below M6. Its centre
is 40 um east and 24 um north of the die centre, at (285.538, 208.140) um
from the south-west corner of ``flamenco_fm``. With its 2 um halo the
area below is a placement blockage and a routing blockage on M1 to M5 in
the top's database, and the routed top is clear of it (layout check of
the top, README).

=================== ==========================================
Item                Box (um)
=================== ==========================================
Keep-out            (279.538, 202.140) to (291.538, 214.140)
Keep-out with halo  (277.538, 200.140) to (293.538, 216.140)
=================== ==========================================

The area lies at the north edge of the spine (y 152.010 to 216.270),
across the east edge of the centre column (x 205.872 to 284.904) and its
channel, and its halo ends 0.130 um below ``u_slice1`` (which starts at
x 290.304 and y 216.270). The top abstract leaves the
keep-out with its halo open on M1 to M5 and obstructs it on M6 to M9,
so the chip can place its monitor there and reach it from M6. The
hand-off read-back fails when the hole is missing or does not match the
keep-out of the final database.

5. Power
========

5.1 Bumps and rails
-------------------

The top is fed from the chip's bumps, 16 um pads on M9, 50 um apart for
each rail. Each bump lands on an M9 strap of its rail. The positions below
are the bump centres of the build of the exact lanes
(``runs/exact_lanes.rst``), written from its floorplan by
``flow/flamenco_fm/bumps.py`` into the feed points of the sign-off
configuration (``signoff/flamenco_fm.power.toml``), which take four points
4 um apart along the strap under each pad, 252 for each rail. Each rail's
columns are placed so that a column stands within 7.813 um (``VDD``) and
6.304 um (``VSS``) of the middle of every slice. A new grid rewrites
them.

====== ====== ================================ ================================
Rail   Bumps  x (um)                           y (um)
====== ====== ================================ ================================
VDD    63     47.705 + 50 k, k = 0 to 8        25 + 50 j, j = 0 to 6
VSS    63     44.580 + 50 k, k = 0 to 8        50 + 50 j, j = 0 to 6
====== ====== ================================ ================================

Inside the top, the M8 and M9 mesh (2 um straps every 6.25 um for each
rail) feeds M7 straps, which run in ``VSS`` and ``VDD`` pairs at a
10.704 um pitch with one pair over the middle of every slice, and which
join the slices' M6 pins. M5 and M6 straps with M1 and M2 rails feed the
top's logic regions.

5.2 Current
-----------

The current of each rail follows from the power of the sustained workload
at 0.70 V. The powers come from the sign-off ``power`` check of each
level, with the SRAM powers of the specification, and are estimates
(``runs/workload.rst``).

============== =============== ================= ============================
Level          Power (mW),     Current per rail  Run
               estimate        (estimate)
============== =============== ================= ============================
Whole block    267.4           382 mA            sign-off of the release
                                                 build
One slice      53.5            76 mA             sign-off of the release
                                                 build
============== =============== ================= ============================

5.3 IR drop
-----------

The specification allows 3% static drop per rail. The drops of the two
levels add, so 1.0% is given to the inside of a slice and 2.0% to the top.
The measured drops below are from the sign-off ``ir`` checks of the
release run, static, at 0.70 V, with ideal supplies at the slice pins or at
the bump feed points. The top's analysis draws each slice at its own
run's power. They rest on the SRAM powers and are estimates.

====== ================ ================ ================= ===============
Rail   Slice (limit 1%) Top (limit 2%)   Sum (limit 3%)    State
====== ================ ================ ================= ===============
VDD    0.45% (3.2 mV)   1.59% (11.1 mV)  2.04%             met
VSS    0.60% (4.2 mV)   1.49% (10.4 mV)  2.09%             met
====== ================ ================ ================= ===============

The top's worst points lie at the pin middles of ``u_slice0`` (``VDD``)
and ``u_slice2`` (``VSS``), where the solver joins each slice to the grid;
the breakdown by layer is in ``runs/flamenco_fm_ir.rst``.

6. Clocks
=========

The clocks at the ports are listed below. They are asynchronous to each
other, and every crossing passes a synchronizer or a held handshake,
bounded to 1.111 ns by ``set_max_delay``.

============ ===================== ======================= ====================
Port         Period                Uncertainty             Mode
============ ===================== ======================= ====================
``clk``      1.111 ns (900 MHz)    33 ps setup, 8 ps hold  ``func``
``clk``      10 ns                 33 ps setup, 8 ps hold  ``shift``
``ring_clk`` 10 ns (100 MHz)       33 ps setup, 8 ps hold  ``func``, ``shift``
============ ===================== ======================= ====================

Every port budget counts from the mean clock arrival at the level's
registers, not from the clock pin. The latencies from each clock pin to
that mean are given below. The top's come from the hand-off files of
release 1.0, timed with the slice models
(``flow/handoff/pin_latency.tcl``, which no make target runs), and the
slice's from the views of release 1.2, which were written without a
clock driver (release 1.1: 291.2, 221.0 and 181.3 ps). Run
by hand on the hand-off files of 1.1, whose top keeps 1.0's clock tree
and its wires, the script gives 515.3 ps at SS and 310.6 ps at FF for
``clk`` and the same as 1.0 for ``ring_clk``; TT was not run again. It
was not run on the files of 1.2, whose top has a tree of its own build
(its registers' mean at SS is 548.4 ps by the clock measure). The
top's tree leads each slice's ``clk`` pin by the slice's own latency, so
that the slices' registers are clocked with the top's. Measured with the
models in the hand-off run of 1.2, their mean arrival at SS is 518.0,
536.9, 535.0 and 540.5 ps for ``u_slice0`` to ``u_slice3`` (1.1: 503.6,
522.2, 521.8 and 525.5 ps), about 14 ps later than in 1.1, since the
top's tree leads each slice pin by the latency of the slice's
clock-tree views (285.5 ps at SS), which is 13.5 ps under the routed
slice's. The port budgets of the slice follow from the offsets of 1.1
(section 9.2).

============================== ============ ============ ============
Clock pin to mean register     SS (ps)      TT (ps)      FF (ps)
============================== ============ ============ ============
``flamenco_fm``, ``clk``       514.6        384.2        310.2
``flamenco_fm``, ``ring_clk``  131.2        96.3         77.3
``fm_slice``, ``clk``          299.0        227.7        187.4
============================== ============ ============ ============

An input of the fill stream, for example, must therefore settle within
400 ps of the mean arrival, which is 914.6 ps after the ``clk`` edge at
the pin at SS. The sign-off ``clocks`` check passes at both levels in
the release run; in its terms the slice's worst clock pin slew is 31.3
ps at TT and its port register skew 27.2 ps (the top's figures were not
kept, since make deleted that run's report). The project's own measure
of the register clock tree at SS (``make clock-tree``) gives an
insertion delay of 548.4 ps and a skew of 104.0 ps at the top, and 344.0
ps and 129.8 ps in the slice, against the specification's 555 ps, 370
ps and 55 ps: the skew is open at both levels (section 11).

7. Resets
=========

Both resets are asserted asynchronously and released through a
synchronizer on their own clock. Their minimum lengths follow from the
register stages that each must clear (specification, section Resets), and
the behaviour at the ports is specified in the interface document
(section Resets).

============== ===================================== ==========================================
Reset          Minimum length                        Ports while in reset
============== ===================================== ==========================================
``rst_n``      40 ``clk`` cycles and 4 ``ring_clk``  ``fill_tready`` and ``res_tvalid`` low no
               cycles                                later than 5 ``clk`` cycles after the fall;
                                                     ``fill_tready`` high again 4 to 8 cycles
                                                     after the rise
``ring_rst_n`` 8 ``ring_clk`` cycles and 8 ``clk``   ``ring_out_valid`` low; flits ignored up to
               cycles                                4 ``ring_clk`` cycles after the rise
============== ===================================== ==========================================

The resets may be asserted together or in any order. With ``scan_mode``
high every internal reset is held inactive.

8. Scan
=======

The top has eight chains, shifted at 100 MHz with ``scan_en`` and
``scan_mode`` at 1. Chain ``k`` enters at ``scan_in[k]``, runs first
through chain ``k mod 2`` of slice ``k / 2``, whose ``scan_in`` pin hangs
on that port as in the RTL, then through a segment of top-level
flip-flops, and leaves at ``scan_out[k]``. The table below is from the
chain lists of release 1.2, which come with the hand-off (section 10).

======= ============ ================= =========== ============ ===============
Chain   Slice chain  Slice flops       Top flops   Total        Lockup latches
======= ============ ================= =========== ============ ===============
0       u_slice0, 0  1,552             1,804       3,356        2
1       u_slice0, 1  1,551             1,443       2,994        0
2       u_slice1, 0  1,552             1,105       2,657        0
3       u_slice1, 1  1,551             1,104       2,655        0
4       u_slice2, 0  1,552             1,504       3,056        0
5       u_slice2, 1  1,551             1,504       3,055        0
6       u_slice3, 0  1,552             1,154       2,706        0
7       u_slice3, 1  1,551             1,153       2,704        0
======= ============ ================= =========== ============ ===============

In chain 0, the slice's chain is followed by the ``DLLx1`` lockup latch
``scan_lockup_0``, which is open while ``clk`` is low, then by the 361
``ring_clk`` flip-flops, the lockup latch ``scan_lockup_1``, which is open
while ``ring_clk`` is low, and the ``clk`` flip-flops. All other chains
are on ``clk`` alone. The longest chain takes 3,356 shift cycles, 33.6 us
at 100 MHz. The order of every flip-flop is in the chain lists, and the
project's shift simulation passed through all eight chains of the top
netlist of release 1.2 (``runs/release_1_2.rst``).

9. Port budgets
===============

9.1 Top level
-------------

The budgets of the top's ports are those of the specification, counted
from the mean register arrival of section 6.

============= ================== =================== =====================
Ports         ``func`` (ps)      ``shift`` (ps)      Clock
============= ================== =================== =====================
``fill_*``    0 to 400           0 to 4,000          ``clk``
``res_*``     0 to 550           0 to 4,000          ``clk``
``ring_*``    0 to 4,000         0 to 4,000          ``ring_clk``
``scan_*``    0 to 550           0 to 4,000          ``clk``
============= ================== =================== =====================

9.2 Slice
---------

The slice budgets are derived in the specification (section Port
budgets) from each slice's mean clock arrival against the top's mean,
with a margin of 25 ps for a top register clocked off that mean. They
are written as the budgeting SDC of each mode
(``fm_slice_budget_func.sdc``, ``fm_slice_budget_shift.sdc``), generated
from the slice's sign-off configuration, and the slice's own constraints
carry the same figures. The table below gives them with the top's use in
its final database: for inputs, the latest and earliest arrival at the
slice pin after the mean register clock of that slice, and for outputs,
the time that the top's path needs before the next mean clock and the
hold that it needs after the mean (within the budget when at most the
negative of the budget's earliest edge). Setup use is at SS and hold use
at FF, over all four slices, measured on the hand-off files of release
1.2 (``build/handoff/work/budgets_func.txt``, ``runs/handoff.rst``,
section Release 1.2).

============================ ====== ===== ============ ============ ========== ========
Group                        Dir    Pins  Budget (ps)  Latest (ps)  Hold (ps)  Within
============================ ====== ===== ============ ============ ========== ========
Writes (``ld_``)             in     268   0 to 640     260.5        **-4.6**   **no**
Writes (``ld_credit``)       out    1     -25 to 640   279.1        -48.1      yes
Requests (``req_``)          in     23    0 to 640     247.1        **-0.5**   **no**
Request credits              out    2     -25 to 640   221.2        -20.6      yes
Returns (``ret_``)           out    55    -25 to 640   232.8        -9.7       yes
Reset (``rst_n``)            in     1     0 to 640     250.7        59.3       yes
Scan inputs                  in     4     0 to 815     742.2        19.0       yes
Scan outputs                 out    2     -25 to 640   555.5        3.5        yes
============================ ====== ===== ============ ============ ========== ========

In ``shift`` the inputs have 0 to 4,040 ps, the scan inputs 0 to 4,265
ps, the outputs -25 to 4,040 ps and the scan outputs -25 to 5,040 ps. The
top's use is the same as above, except that the reset is held by
``scan_mode``, the scan inputs arrive at 4,191.2 ps (hold 24.1 ps) and
the scan outputs need 5,000.0 ps, since ``scan_out[0]`` of ``u_slice0``
feeds the lockup latch ``scan_lockup_0`` (section 8). The top of release
1.2 does not keep the hold budget of two input groups in either mode:
writes arrive up to 4.6 ps (``u_slice3/ld_data[63]``) and requests up to
0.5 ps (``u_slice1/req_index[9]``) before the slice's mean register
clock, against 0 ps. Every other port is within its budget. The cause is
the top's tree, which leads each slice pin by the latency of the slice's
clock-tree views, 13.5 ps under the routed slice's, so that the slices'
registers are clocked about 14 ps later than the top's repairs before
routing assumed (section 6). The top's hold at those inputs in its
sign-off, timed with the slice models, and flat timing are judged
separately (section 11).

The scan inputs hang on the top's ``scan_in`` ports with no top register
between (section 8), so their budget is the top port's own (550 ps in
``func``) plus the wire to the slice pin. The scan outputs need up to
3.5 ps of hold after the slice's mean and the returns none, against the
slice's 25 ps budget. A slice built against these budgets alone is
therefore safe for setup and hold at a top that keeps its channel
registers within 25 ps of its mean and its inputs within their budgets.
The slice of release 1.2 is built with them (its own constraints carry
them) and passes sign-off with +7.9 ps of setup at SS and +9.1 ps of
hold at FF (``runs/fm_slice_signoff11.txt``).

10. Hand-off files
==================

``make handoff`` builds the files below into ``build/handoff`` from the
final databases and views of both levels, after it has made sure they
are up to date, and writes them again only when one of those or a
script of the hand-off has changed. ``make handoff-files`` writes them
from the databases as they stand, and ``make handoff-check`` reads every
one back (record ``runs/handoff.rst``). ``MANIFEST.txt`` lists the files with their
SHA-256 sums and those of the two final databases.

================================================ ======================================== ==============================
File                                             Contents                                 Made by
================================================ ======================================== ==============================
``flamenco_fm/flamenco_fm.gds``                  Top layout with the four slices merged   ``make final-flamenco_fm``
``flamenco_fm/flamenco_fm.lef``                  Top abstract                             ``make views-flamenco_fm``
``flamenco_fm/flamenco_fm_{ss,tt,ff}.lib``       Top timing models                        ``make views-flamenco_fm``
``flamenco_fm/flamenco_fm.v``                    Top netlist, slices as instances         ``make final-flamenco_fm``
``flamenco_fm/flamenco_fm.spef``                 Top parasitics                           ``make final-flamenco_fm``
``flamenco_fm/flamenco_fm_{func,shift}.sdc``     Top constraints of each mode, plain SDC  ``flow/handoff/resolve_sdc.tcl``
``flamenco_fm/flamenco_fm_scan_chains.txt``      Top chain list                           ``flow/handoff/scan_chains.py``
``fm_slice/fm_slice.lef``                        Slice abstract                           ``make views-fm_slice``
``fm_slice/fm_slice_{ss,tt,ff}.lib``             Slice timing models, late (section 10.1) ``make views-fm_slice``
``fm_slice/fm_slice_{ss,tt,ff}_early.lib``       Slice timing models, early (10.2)        ``make views-fm_slice``
``fm_slice/fm_slice.v``                          Slice netlist                            ``make final-fm_slice``
``fm_slice/fm_slice.spef``                       Slice parasitics                         ``make final-fm_slice``
``fm_slice/fm_slice_{func,shift}.sdc``           Slice constraints of each mode           ``flow/handoff/resolve_sdc.tcl``
``fm_slice/fm_slice_budget_{func,shift}.sdc``    Slice port budgets                       ``flow/handoff/budgets.py``
``fm_slice/fm_slice_scan_chains.txt``            Slice chain list                         ``flow/handoff/scan_chains.py``
================================================ ======================================== ==============================

The read-back times each level from its hand-off files and compares each
class of paths with the same class in flat timing of both netlists on
their extractions. A class holds the endpoints whose worst path stays at
the top, crosses a slice boundary, or stays inside one slice, as flat
timing classes them. The top's own paths and the paths across a slice
boundary come from the top timed with the slice models. The paths inside
a slice are not in that timing, and are compared with the slice's own
read-back instead. The slice's port paths, timed against its budgets,
have no counterpart in flat timing. The margin is 20 ps for setup at SS
and 5 ps for hold at FF, for each class in each mode
(``HANDOFF_SETUP_MARGIN`` and ``HANDOFF_HOLD_MARGIN`` in
``flow/handoff/handoff.mk``). On the hand-off files of release 1.1 the
paths across the slice boundaries failed the comparison in both modes;
on those of release 1.2, every class of both modes is within its margin: across the slice boundaries ``func`` setup +82.2 ps with the models against +75.5 ps flat, ``shift`` setup +5,522.2 against +5,524.6 ps, and hold at FF +19.1 against +19.6 ps (``runs/handoff.rst``, section
Release 1.2).

Each level's SPEF is one extraction, the flow's final one, for every
corner. OpenSTA should read it once for each corner (``read_spef -corner``);
read once with several corners defined, it gave hold at FF 3.7 ps worse
at the top (``runs/handoff.rst``, section Release 1.1).

The constraints of each mode are those of ``flow/LEVEL/MODE.sdc``,
read on the final database with its parasitics at SS, TT and FF and
written out with every object named, so that they read no other file.
Each port budget then refers to the clock pin of one register, the one
nearest the mean clock arrival at all three corners. The layouts are
rebuilt with ``make final-LEVEL`` and ``make views-LEVEL``, and the
sign-off runs with ``make signoff``. ``HANDOFF_FROM`` names a copy of
the databases and views in place of ``build``, and ``HANDOFF`` and
``HANDOFF_CHECK`` name other folders for the files and the read-back. The files of release 1.2
were written by ``make handoff`` in its release run
(``runs/handoff.rst``, section Release 1.2).

10.1 Timing models
------------------

The Liberty models of both levels are written one corner per session,
from constraints without an input driver. The top's models, and the
slice's models handed off with release 1.1, are OpenSTA's
``write_timing_model`` output as written (section 11). From release 1.2
on, the flow builds the slice's models from that output and from a second
session that measures the slice at
the same corner (``flow/common/view_checks.tcl``, record
``runs/slice_model.rst``):

* Each input check is a table over the input slew, from 5 to 320 ps,
  taken with the slice's own derates (0.95 early, 1.05 late, and the
  SRAMs'). A slow edge at a slice input therefore costs setup in the
  model as it does in the netlist: at FF the setup check of
  ``scan_in[0]`` rises from -78.3 ps at 5 ps to -17.3 ps at 320 ps.
* Each input carries the kit's 320 ps slew limit (``max_transition``).
  The top's own models carry no limit: keep the slew at the block's
  inputs under 320 ps.
* Each clocked output arc of the late model equals the latest arrival at
  the pin, that of the early model the earliest, both without derates, so
  that the chip's derates apply once. At FF the two differ by 5 to 12 ps.

On the routed top of release 1.1, timed with these models, the paths
across the slice boundaries lie within 2.6 ps of flat timing of both
netlists in every mode and corner (``runs/slice_model.rst``). The models
of release 1.1 read up to 81 ps better in setup and 37 ps better in
hold.

10.2 Reading the slice models
-----------------------------

At each corner (``ss``, ``tt``, ``ff``) the slice comes with two models
of the same pins and input checks: ``fm_slice_CORNER.lib``, whose clocked
outputs carry their latest arrival, and ``fm_slice_CORNER_early.lib``,
whose clocked outputs carry their earliest. The late model times max
paths and the early model min paths, so both must be read at each
corner, the late one first:

.. code-block:: tcl

    define_corners ss ff
    read_liberty -corner ss fm_slice_ss.lib
    read_liberty -corner ss -min fm_slice_ss_early.lib
    read_liberty -corner ff fm_slice_ff.lib
    read_liberty -corner ff -min fm_slice_ff_early.lib

A session without ``define_corners`` reads ``fm_slice_CORNER.lib`` and
then ``read_liberty -min fm_slice_CORNER_early.lib``. A late model read
alone gives hold at the registers that slice outputs feed too much slack.
The hand-off scripts read the models this way and stop when a late model
has no early twin.

11. Open points
===============

The points below are open at hand-off of release 1.2.

* The top does not pass the sign-off command: SIGNOFF FAIL, 28 checks passed and ``electrical`` failed. One
  constant net, the output of the single ``TIELOx1`` cell to which
  synthesis maps the top's constant 0, runs to
  ``u_engine0.u_key.s3_product[1]_reg/D`` 144 um away, to
  ``u_engine1``'s twin beside the cell and to the ports
  ``res_tdata[31]`` and ``res_tdata[52]``; the far register input reads
  450.6 ps of slew at FF against 320 ps. The value is a constant, so no
  timing path depends on the edge, but the slew limit is not met. The
  flow after release 1.2 gives each constant load its own tie cell
  (``flow/common/resize.tcl``).
* The register clock skew, by the project's own measure at SS, is 129.8
  ps in the slice and 104.0 ps at the top against the specification's
  55 ps. The insertion delays, 344.0 and 548.4 ps, are within their 370
  and 555 ps limits. Four layouts of each level missed the skew
  (``runs/clock_skew.rst``).
* The top does not keep the slice's hold budget at two input groups
  (writes by up to 4.6 ps, requests by up to 0.5 ps, section 9.2),
  because its tree leads each slice pin by the latency of the slice's
  clock-tree views, 13.5 ps under the routed slice's at SS. Timing itself holds there: across the slice boundaries flat timing gives +19.6 ps of hold at FF, and the top timed with the slice models +19.1 ps.
* The slice's models of release 1.1 were not true at the boundary
  (``runs/handoff.rst``, section Path classes on the release 1.1
  hand-off). Release 1.2 hands off the models of section 10.1; a chip
  that kept the 1.1 models should take the 1.2 models.
* Hold at the top after routing: +8.7 ps at FF in sign-off, after
  swaps to a slower threshold on 43 cells; the flow's final report read
  +8.7 ps.
* The SRAM cells in the GDS are empty, since the platform's fake SRAMs
  have an abstract and a typical timing view only. The chip must provide
  their layouts, and every figure that rests on them is an estimate.
* The merged GDS holds every shape twice in the cells that both the
  top's and the slice's stream contain (library and via cells). The
  copies are identical, so the geometry is unchanged, but the file is
  larger than it needs to be.
* The slice budgets assume a top that clocks its channel registers
  within 25 ps of its mean (specification, section Port budgets). The
  top's register skew of 104.0 ps does not promise that, so the budgets
  are held by measurement (section 9.2).
* The budgeting SDC holds clocks, case analysis, drivers, loads and port
  delays only. The derates (5%, and 10% on the SRAMs) come from the
  slice's own SDC of the mode.
* In ``shift`` the registers behind clock gates are unclocked in OpenSTA
  (5,858 endpoints in the slice, 4,850 at the top), because the gates'
  test enable is held at 1 by ``scan_mode``. The hand-off SDC keeps the
  flow's SDC as written. The flow's own reports and flat timing release
  that case analysis to time them, and flat timing fails on any endpoint
  left without a timed setup path. The flat ``shift`` figures of release
  1.2 in this document leave these registers out.
* The top is implemented against the slice views of its clock-tree stage,
  whose abstract is identical to the routed slice's and whose latency is
  13.5 ps under it at SS and 12.0 ps at FF (285.5 against 299.0 ps, and
  175.4 against 187.4 ps). Sign-off, the hand-off and the top's second
  swap pass and faster drivers use the routed slice's views.
