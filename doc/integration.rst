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

These notes describe the build of ``runs/layout_mends.rst``, in which the
slice was built again from its scan stitching and the top from its
floorplan, at commit ``00ffc93`` (bump feed points of commit
``ef67db4``), on the synthesized netlists of the build without unread
cells (``runs/dead_cells.rst``), each level with its repairs on the
routed database. The slice passes the sign-off command (``SIGNOFF
PASS``, 28 checks passed). The top does not: its first full run gave
``SIGNOFF FAIL`` on ``slack`` (one hold miss of 8.2 ps at FF between two
top registers), ``rtl`` (a fault of the command, see section 11) and
``routing`` (only the previous build's pending rows), with DRC and LVS of
its merged GDS passing and no router violation; with the hold miss and the rtl fault listed as open, the run made
again gives ``SIGNOFF OPEN`` (27 checks passed; open: ``rtl``, ``slack``). In
that build the project's scan shift, four-state, layout and dead-cell
checks pass at both levels, and the clock tree measure fails at both.
Flat timing fails on the same hold miss and meets every other figure,
and the hand-off read-back fails one class, whose two sides compare
different endpoints (section 10). The figures below come from the final
databases of that build, which the hand-off files were written from,
and from its sign-off runs, except
where a section names an earlier release. The outlines, slice
placements, pins, keep-out, supply straps and bumps of sections 2 to 5.1
come from the floorplans of the same build. The SRAMs are the platform's
fake SRAMs with a typical view only, so every power, IR-drop and SRAM
path figure below is an estimate.

2. Outline
==========

Both levels are rectangles. Their outlines are given below, with the
layers that each level uses.

=============== ======================= ================= ======================
Level           Outline (um)            Signal layers     Supply layers
=============== ======================= ================= ======================
``flamenco_fm`` 489.672 x 367.200 (4:3) M1 to M7          M1 and M2 rails, M5
                                                          to M7 straps, M8 and
                                                          M9 mesh, pins on M9
``fm_slice``    199.176 x 148.500       M1 to M6          M1 and M2 rails, M5
                                                          and M6 straps, pins
                                                          on M6
=============== ======================= ================= ======================

The top's abstract obstructs M1 to M9 over the whole die, except the
monitor keep-out on M1 to M5 (section 4), so the chip routes nothing
across the block. The slice abstract obstructs M1 to M6
and reaches its own north edge. The four slices are placed as listed
below (lower-left and upper-right corners, from the floorplan of the
build of ``runs/layout_mends.rst``). They stand
symmetric about the centre column, each 5.400 um from it.

============ ============= ========================================
Instance     Orientation   Box (um)
============ ============= ========================================
``u_slice0`` R0            (1.296, 217.350) to (200.472, 365.850)
``u_slice1`` MY            (289.008, 217.350) to (488.184, 365.850)
``u_slice2`` MX            (1.296, 1.350) to (200.472, 149.850)
``u_slice3`` R180          (289.008, 1.350) to (488.184, 149.850)
============ ============= ========================================

3. Pins
=======

3.1 Top level
-------------

The signal pins of ``flamenco_fm`` are grouped by edge as below. Each pin
is 0.024 um wide on a routing track. Positions run along the edge, from
the south-west corner, as placed in the floorplan of the build of
``runs/layout_mends.rst``.

======= ====== =============================================== =================
Edge    Layer  Ports, in order along the edge                  Span (um)
======= ====== =============================================== =================
West    M4     ``fill_tdata[255:0]``, ``fill_tlast``,          y 170.460 to
               ``fill_tready``, ``fill_tuser[15:0]``,          196.764
               ``fill_tvalid``
East    M4     ``res_tdata[63:0]``, ``res_tready``,            y 180.492 to
               ``res_tvalid``                                  186.732
South   M5     ``ring_clk``, ``ring_in_data[15:0]``,           x 241.308 to
               ``ring_in_valid``, ``ring_out_data[15:0]``,     246.588
               ``ring_out_valid``, ``ring_rst_n``, ``rst_n``,
               ``clk`` (x 244.860), ``scan_en``,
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
build of ``runs/layout_mends.rst``. Each pin is 0.024 um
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
pitch, 27 shapes for each rail, which the top's M7 straps join.

4. Monitor keep-out
===================

The process and thermal monitor of the chip needs a 12 x 12 um area
inside the block, clear of cells, macros and routing below M6. Its centre
is 40 um east and 24 um north of the die centre, at (284.836, 207.600) um
from the south-west corner of ``flamenco_fm``. With its 2 um halo the
area below is a placement blockage and a routing blockage on M1 to M5 in
the top's database. In the build of ``runs/layout_mends.rst`` the top's
layout check finds no instance and no M1 to M5 shape inside the keep-out
with its halo, and no slice pin within 1 um of the halo.

=================== ==========================================
Item                Box (um)
=================== ==========================================
Keep-out            (278.836, 201.600) to (290.836, 213.600)
Keep-out with halo  (276.836, 199.600) to (292.836, 215.600)
=================== ==========================================

The area lies at the north edge of the spine (y 149.850 to 217.350),
across the east edge of the centre column (x 205.872 to 283.608) and its
channel, and its halo ends 1.75 um below ``u_slice1`` (which starts at
x 289.008 and y 217.350), so that routes reach the slice's return pins
above it. The top abstract leaves the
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
are the bump centres of the build of ``runs/layout_mends.rst``, derived
from its floorplan by
``flow/flamenco_fm/bumps.py``, which ``make power-sources`` runs to write
the feed points of the sign-off configuration
(``signoff/flamenco_fm.power.toml``), four points 4 um apart along the
strap under each pad, 252 for each rail. Each rail's
columns are placed so that a column stands within 9.109 um (``VDD``) and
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
10.900 um pitch with one pair over the middle of every slice, and which
join the slices' M6 pins. M5 and M6 straps with M1 and M2 rails feed the
top's logic regions.

5.2 Current
-----------

The current of each rail follows from the power of the sustained workload
at 0.70 V. The powers come from the sign-off ``power`` check of each
level at TT, with the SRAM powers of the specification, and are
estimates. The top counts each slice at the power of the slice's own run.

============== =============== ================= ============================
Level          Power (mW),     Current per rail  Run
               estimate        (estimate)
============== =============== ================= ============================
Whole block    295.1           422 mA            sign-off of the build
                                                 of layout_mends.rst
One slice      60.4            86 mA             sign-off of the build
                                                 of layout_mends.rst
============== =============== ================= ============================

5.3 IR drop
-----------

The specification allows 3% static drop per rail. The drops of the two
levels add, so 1.0% is given to the inside of a slice and 2.0% to the top.
The measured drops below are from the sign-off ``ir`` checks of the
build of ``runs/layout_mends.rst``, static, at 0.70 V, with ideal supplies at the
slice pins or at the bump feed points. The top's analysis draws each
slice at its own run's power. They rest on the SRAM powers and are
estimates.

====== ================ ================ ================= ===============
Rail   Slice (limit 1%) Top (limit 2%)   Sum (limit 3%)    State
====== ================ ================ ================= ===============
VDD    0.51% (3.6 mV)   1.70% (11.9 mV)  2.21%             met
VSS    0.70% (4.9 mV)   1.61% (11.3 mV)  2.31%             met
====== ================ ================ ================= ===============

The top's worst points lie at the middles of ``u_slice1`` (``VDD``) and
``u_slice3`` (``VSS``), where the solver joins each slice to the grid.
The slice's worst points lie at the clock buffers ``clkbuf_macro_1_3``
(``VDD``) and ``clkbuf_trim_6_0`` (``VSS``) near its north edge.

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
that mean are given below. The top's come from its sign-off, timed with
the slice models, and match the latency written with its views for
``clk``. The slice's come from its views, which are written without a
clock driver. The slice's sign-off, whose constraints drive the clock
pin, gives 337.5, 251.0 and 202.9 ps. The top's tree leads each slice's
``clk`` pin by the slice's own latency, so that the slices' registers are
clocked with the top's. Timed with the models in the hand-off run, their
mean arrival at SS is 570.6, 567.6, 547.6 and 544.5 ps for ``u_slice0``
to ``u_slice3``, against the top's 554.9 ps, and at FF 353.5, 351.6,
338.0 and 335.3 ps, against 338.1 ps. The port budgets of the slice
follow from the offsets of release 1.1 (section 9.2).

============================== ============ ============ ============
Clock pin to mean register     SS (ps)      TT (ps)      FF (ps)
============================== ============ ============ ============
``flamenco_fm``, ``clk``       554.9        416.6        338.1
``flamenco_fm``, ``ring_clk``  138.1        103.2        84.4
``fm_slice``, ``clk``          319.6        240.3        195.8
============================== ============ ============ ============

An input of the fill stream, for example, must therefore settle within
400 ps of the mean arrival, which is 954.9 ps after the ``clk`` edge at
the pin at SS. The sign-off ``clocks`` check passes in the slice, whose
worst clock pin slew is 42.4 ps at TT and whose port register skew is
40.2 ps at SS. It passes at the top, whose worst clock pin slew is 45.2
ps at TT and whose port register skew for ``clk`` is 20.1 ps at SS. The
core reset synchronizer's first stage, which stands at the south edge
beside its port, has a clock buffer of its own for that. The project's
own measure of the register clock tree at SS (``make clock-tree``) gives
an insertion delay of 591.3 ps and a skew of 90.0 ps at the top, and
360.5 ps and 68.6 ps in the slice, against the specification's 555 ps,
370 ps and 55 ps. The skew is open at both levels and the insertion delay
at the top (section 11).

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
chain lists of the build of ``runs/layout_mends.rst``, which come with the
hand-off (section 10).

======= ============ ================= =========== ============ ===============
Chain   Slice chain  Slice flops       Top flops   Total        Lockup latches
======= ============ ================= =========== ============ ===============
0       u_slice0, 0  2,504             1,714       4,218        2
1       u_slice0, 1  2,503             1,353       3,856        0
2       u_slice1, 0  2,504             1,100       3,604        0
3       u_slice1, 1  2,503             1,100       3,603        0
4       u_slice2, 0  2,504             1,427       3,931        0
5       u_slice2, 1  2,503             1,426       3,929        0
6       u_slice3, 0  2,504             1,326       3,830        0
7       u_slice3, 1  2,503             1,325       3,828        0
======= ============ ================= =========== ============ ===============

In chain 0, the slice's chain is followed by the ``DLLx1`` lockup latch
``scan_lockup_0``, which is open while ``clk`` is low, then by the 361
``ring_clk`` flip-flops, the lockup latch ``scan_lockup_1``, which is open
while ``ring_clk`` is low, and the ``clk`` flip-flops. All other chains
are on ``clk`` alone. The longest chain takes 4,218 shift cycles, 42.2 us
at 100 MHz. The order of every flip-flop is in the chain lists, and the
project's shift simulation passed through all eight chains of the top
netlist of the build of ``runs/layout_mends.rst``.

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
at FF, over all four slices, measured on the hand-off files of the build
of ``runs/layout_mends.rst`` (``build/handoff/work/budgets_func.txt``).

============================ ====== ===== ============ ============ ========== ========
Group                        Dir    Pins  Budget (ps)  Latest (ps)  Hold (ps)  Within
============================ ====== ===== ============ ============ ========== ========
Writes (``ld_``)             in     268   0 to 640     264.5        0.1        yes
Writes (``ld_credit``)       out    1     -25 to 640   243.4        -45.0      yes
Requests (``req_``)          in     23    0 to 640     188.6        8.8        yes
Request credits              out    2     -25 to 640   170.7        6.7        yes
Returns (``ret_``)           out    55    -25 to 640   168.8        **47.7**   **no**
Reset (``rst_n``)            in     1     0 to 640     282.0        56.3       yes
Scan inputs                  in     4     0 to 815     774.4        42.7       yes
Scan outputs                 out    2     -25 to 640   607.8        **44.8**   **no**
============================ ====== ===== ============ ============ ========== ========

In ``shift`` the inputs have 0 to 4,040 ps, the scan inputs 0 to 4,265
ps, the outputs -25 to 4,040 ps and the scan outputs -25 to 5,040 ps. The
top's use is the same as above, except that the reset is held by
``scan_mode``, the scan inputs arrive at 4,233.9 ps (hold 50.2 ps) and
the scan outputs need up to 5,052.3 ps, **12.3 ps over** their budget of
5,040 ps (``u_slice0/scan_out[0]``, which feeds the lockup latch
``scan_lockup_0``, section 8).

The top of the build of ``runs/layout_mends.rst`` does not keep the hold
budget of two groups in either mode. The returns need up to 47.7 ps of
hold after the slice's mean register clock (``u_slice3/ret_distance[21]``)
and the scan outputs up to 44.8 ps (``u_slice3/scan_out[1]``) against 25
ps. Every other port is within its hold budget; the writes, 5.7 ps early
in the previous build, now arrive 0.1 ps after the mean. In ``shift`` the
scan outputs' setup use is over its budget as given above. The top's
sign-off, timed with the slice models, meets hold at every slice pin; its
one hold miss (-8.2 ps at FF) lies between two top registers. Flat timing
meets hold with +11.1 ps at FF across the slice boundaries (section 11).

The scan inputs hang on the top's ``scan_in`` ports with no top register
between (section 8), so their budget is the top port's own (550 ps in
``func``) plus the wire to the slice pin. A slice built against these
budgets alone is not sure to meet hold at this top, since the top needs
more hold at the returns and scan outputs than the slice's 25 ps budget
gives. The slice of this build is built with them (its own constraints
carry them). In its sign-off it meets setup with +15.4 ps at SS and hold
with +10.3 ps at FF.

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
``flow/handoff/handoff.mk``). On the hand-off files of the build of
``runs/layout_mends.rst`` the read-back fails one class: ``shift`` setup
at SS across the slice boundaries reads +4,948.7 ps with the models
against +4,719.6 ps flat, because flat timing's worst endpoint of that
class is the lockup latch ``scan_lockup_0``, whose latch check the
read-back leaves out (section 11). Every other class is within its
margin. At the top ``func`` setup at SS reads +28.1 ps with the slice
models as flat, and hold at FF -8.2 ps in both (section 11). Across the
slice boundaries ``func`` setup at SS reads +50.6 ps with the models
against +46.4 ps flat, and hold at FF +10.2 against +11.1 ps in both
modes. Inside the slices setup reads the same alone and flat, and hold at
FF +11.2 ps alone against +10.3 ps flat (``build/handoff_check/good``).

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
``HANDOFF_CHECK`` name other folders for the files and the read-back. The
24 files of the build of ``runs/layout_mends.rst`` were written from its final
databases and views, and are listed in its ``MANIFEST.txt``.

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

The points below are open in the build of ``runs/layout_mends.rst``.

* The top misses hold at FF by 8.2 ps at one endpoint, the scan input of
  ``u_xbar.arbitrated[41]_reg``, wired straight from
  ``u_engine0.u_key.s1_larger[4]_reg``, which is clocked 82 ps earlier.
  It lies between two top registers, so the slice boundary is not
  involved. The delay-cell stage written for it did not finish its
  detailed route.
* The sign-off command's ``rtl`` check fails on the top's netlist, while
  its ``equiv`` check proves that netlist equal to the synthesized one,
  which is unchanged from the previous build whose final netlist passes
  ``rtl``; it stands in ``signoff/pending`` as a fault of the command.
* The register clock skew, by the project's own measure at SS, is 68.6
  ps in the slice and 90.0 ps at the top against the specification's 55
  ps. The top's insertion delay, 591.3 ps, is over its 555 ps limit. The
  slice's, 360.5 ps, is within its 370 ps limit.
* The hand-off read-back fails one class, ``shift`` setup at SS across
  the slice boundaries (+4,948.7 ps with the models, +4,719.6 ps flat),
  because flat timing counts the lockup latch ``scan_lockup_0`` there
  and the read-back leaves latch checks out of its classes (section 10).
* The top does not keep the slice's hold budget at two groups (section
  9.2): the returns and the scan outputs need up to 47.7 and 44.8 ps of
  hold against 25 ps. In ``shift`` the scan outputs' setup use is 12.3 ps
  over its budget. The top's sign-off, timed with the slice models, meets
  hold at every slice pin, and flat timing meets it with +11.1 ps at FF
  across the slice boundaries.
* The slice's models of release 1.1 were not true at the boundary
  (``runs/handoff.rst``, section Path classes on the release 1.1
  hand-off). A chip that kept them should take the models of section
  10.1.
* The SRAM cells in the GDS are empty, since the platform's fake SRAMs
  have an abstract and a typical timing view only. The chip must provide
  their layouts, and every figure that rests on them is an estimate.
* The merged GDS holds every shape twice in the cells that both the
  top's and the slice's stream contain (178 library cells and 9 via
  cells). The copies are identical, so the geometry is unchanged, but the
  file is larger than it needs to be.
* The slice budgets assume a top that clocks its channel registers
  within 25 ps of its mean (specification, section Port budgets). The
  top's register skew of 90.0 ps does not promise that, so the budgets
  are held by measurement (section 9.2).
* The budgeting SDC holds clocks, case analysis, drivers, loads and port
  delays only. The derates (5%, and 10% on the SRAMs) come from the
  slice's own SDC of the mode.
* In ``shift`` the registers behind clock gates are unclocked in OpenSTA
  (9,666 unconstrained endpoints in the slice and 4,850 at the top, in
  the hand-off sessions), because the gates' test enable is held at 1 by
  ``scan_mode``. The hand-off SDC keeps the flow's SDC as written. The
  flow's own reports and flat timing release that case analysis to time
  them, and flat timing fails on any endpoint left without a timed setup
  path.
* The top is implemented against the slice views of its clock-tree stage,
  whose abstract is identical to the routed slice's and whose latency is
  4.1 ps over the routed slice's at SS and 0.7 ps over at FF (323.7
  against 319.6 ps, and 196.5 against 195.8 ps). Sign-off, the hand-off and the top's
  second swap pass and faster drivers use the routed slice's views.
