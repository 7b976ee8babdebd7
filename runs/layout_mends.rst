.. ==========================================================================
.. layout_mends.rst : both levels with the keep-out clearance and the
..                    scan-input clean-up
.. ==========================================================================

===============================================================================
Run record: both levels with the keep-out clearance and the scan-input clean-up
===============================================================================

What was run
============

This build takes the two mends that the build without unread cells
(``runs/dead_cells.rst``) left open, at commit ``00ffc93``:

* The top floorplan leaves 1.62 um (six rows) between the monitor
  keep-out's halo and the nearest slice pin (``fp_keepout_pin_clearance``
  in ``flow/flamenco_fm/settings.tcl``), and the layout check has an item
  ``keepout_pins`` that fails on a slice pin within 1 um of the halo.
* The scan stitching removes what drove a scan input before it and drives
  nothing after (``connect_input`` in ``flow/common/scan_stitch.py``), as
  it already did at the scan outputs.

Commit ``ef67db4`` wrote the top's bump feed points from the new
floorplan (``make power-sources``). The build ran in a clean clone whose
``build`` folder was a copy of the previous build's folder, so that only
the stages whose inputs changed ran again (the stamps hash the inputs'
contents): the slice from its scan stitching, the top from its
floorplan. The flow's thread count was 8. Calls, on 2026-12-27:

* 12:40, ``make cts-views-fm_slice``: the slice from its stitching to the
  views of its built tree, from which the top is implemented.
* 12:51, ``make build/flamenco_fm/5_route.odb`` and ``make -k
  signoff-fm_slice`` side by side: the top to its detailed route, and the
  slice to its sign-off run (``SIGNOFF PASS`` at 14:53).
* 15:06, ``make -k build/flamenco_fm/6_final.gds views-flamenco_fm``
  beside the slice's layout check and scan simulation; then the top's
  sign-off run (``make signoff-flamenco_fm``) beside the layout, scan,
  four-state, clock and dead-cell checks with their negative cases.
* 15:44, the top's sign-off run was stopped once its ``slack`` check had
  failed on one hold miss, to try the delay-cell stage
  (``make build/flamenco_fm/5_9_eco_hold.odb``, section Hold at the top).
  That stage was stopped at 16:46; the final database is the one that
  the run above judged.
* 16:02, the top's sign-off run on that final database in a folder of its
  own (``build/signoff/flamenco_fm_pre``), to its end (``SIGNOFF FAIL``:
  ``rtl``, ``routing``, ``slack``).
* 16:45, the rtl check alone (``signoff run --only rtl``) on the previous
  build's final top, in a worktree of commit ``e6c820b`` (section The rtl
  check at the top).
* 16:47, ``make -k -j2 flat-timing flat-timing-bad handoff handoff-check
  sram-derate sram-derate-bad sram-derate-handoff size`` on the run of
  16:02, and the top's sign-off run again with the pending rows of commit
  ``a06f040`` (``build/signoff/flamenco_fm_rerun``, with ``--record``).
  The first call's pass of the four-state, scan and layout checks had
  already run at 15:20; ``make picture-gds-flamenco_fm`` at 16:58; and
  ``make -o build/flat/summary.txt handoff-check`` at 17:01, since ``make
  -k`` does not start the read-back once flat timing has failed.
* For the call of 16:47 the folder of the run of 16:02 was copied to
  ``build/signoff/flamenco_fm``, whose own run had been stopped, and the
  call named ``-o build/signoff/flamenco_fm/report.json``.

Stages (end times from the logs):

=============================== ============== ==============
Stage (end time)                ``fm_slice``   ``flamenco_fm``
=============================== ============== ==============
Synthesis (previous build)      06:13          06:12
Floorplan, scan, grid           (previous)     12:56
Placement and scan stitching    12:41          13:16
Tree and its repair             12:46          13:24
Global route                    13:08          13:28
Detailed route                  13:48          15:03
Repairs on the routed database  14:33          15:12
Final, GDS                      14:34          15:13
Sign-off run                    14:53          16:45, 17:21 (again)
=============================== ============== ==============

The top's detailed route ran beside the slice's detailed route and its
routed repairs from 13:28 to 14:33; it took 1 h 35 min (18,878, 2,181, 1,459, 32 and 0
violations after its five passes).

Keep-out clearance
==================

The floorplan script now adds the clearance to the keep-out's reach, so
the spine that clears the keep-out grows by two clearances::

    floorplan: keep-out cleared by the column: die 501.120 x 375.840 um, column 88.944, spine 76.140
    floorplan: keep-out cleared by the spine : die 489.672 x 367.200 um, column 77.496, spine 67.500
    floorplan: chosen spine
    floorplan: die 489.672 x 367.200 um, spine 1.080 149.850 488.592 217.350, column 205.872 1.080 283.608 366.120, keep-out 276.836 199.600 292.836 215.600

The die is 179,807 um2 (176,650 before), within the outline goal of
180,854 um2. The halo ends at y 215.600, 1.75 um below ``u_slice1`` (y
217.350). The layout check's new item, run on the previous build's
placed top and on this build's routed top::

    FAIL keepout_pins: 10 slice pins closer than 1.00 um to the keep-out's halo (nearest u_slice1/ret_stamp[1] at 0.130 um)
    PASS keepout_pins: 0 slice pins closer than 1.00 um to the keep-out's halo

The top's detailed route ended with no violation, and its layout check
passes ``keepout_routing`` (no M1 to M5 shape inside the keep-out with
its halo) and every other item.

Scan-input clean-up
===================

The slice's stitching now removes the placement repair buffer that fed a
moved scan input. ``make dead-cells`` passes on all four netlists::

    dead_cells fm_slice: 63444 standard cells, 63444 with outputs, 0 driving nothing (report build/fm_slice/reports/dead_cells_1_synth.txt)
    dead_cells fm_slice: 70714 standard cells, 70714 with outputs, 0 driving nothing (report build/fm_slice/reports/dead_cells_6_final.txt)
    PASS dead_cells flamenco_fm: no standard cell drives nothing

At the top the stitching removed 23 cells, all on the paths from the
slices' scan outputs to the top's scan output ports that the RTL wires
and the chains replace, as before the change.

Hold at the top
===============

The top's global route met hold (+10.2 ps after repair at the flow's
margin). After detailed routing one endpoint misses hold at FF, in both
modes, by sign-off and by the flow alike::

    Startpoint: u_engine0.u_key.s1_larger[4]_reg
    Endpoint: u_xbar.arbitrated[41]_reg
     289.5  289.5   clock network delay (propagated)
      55.0  344.5 v u_engine0.u_key.s1_larger[4]_reg/QN (SDFHx2_ASAP7_75t_R)
      13.3  357.7 v u_xbar.arbitrated[41]_reg/SI (SDFHx1_ASAP7_75t_L)
     371.3  371.3   clock network delay (propagated)
       8.0  379.3   clock uncertainty
     -17.3  362.0   clock reconvergence pessimism
       3.9  365.9   library hold time
              -8.2   slack (VIOLATED)

The scan chain runs from an engine register straight into a crossbar
register clocked 82 ps later, over 13.3 ps of wire. The routed-database
swaps found no cell on the path to swap (the launching flop is already
RVT). A session of the final database at FF alone read the same -8.16
ps; the capturing flop swapped to RVT would read -5.50 ps.

A new stage, ``flow/common/eco_hold.tcl`` (``make eco-hold-flamenco_fm``),
puts a delay cell ahead of each endpoint still under the hold margin and
routes only the nets that it splits. It chose an ``HB4xp67_ASAP7_75t_R``
(+11.0 ps estimated; the smaller delay cells did not reach the 10 ps
margin) and placed it at (310.932, 212.760) um. Its detailed route read
954 violations after its first pass and again after its second, each
pass taking about 20 minutes, and was stopped. The stage stays outside
the default flow, and the miss stands in ``signoff/pending``.

Threshold swaps on the clock side need no routing. In a session of the
final database at FF alone (not a flow stage), the launching register's
leaf buffer ``clkbuf_leaf_3_u_engine0.pipe_clk`` swapped from LVT to RVT
read -4.7 ps, the capturing register's leaf buffer
``clkbuf_leaf_164_clk_regs`` from LVT to SLVT -6.0 ps, both -2.5 ps, and
both with the capturing flop in RVT +0.2 ps, with the worst setup
unchanged at SS (+28.1 ps) and FF. That leaves none of the flow's 10 ps
margin, so it was not made a stage; a delay cell whose route converges,
or a chain order that does not link those two registers, is the mend
still to be built.

The rtl check at the top
========================

The top's ``rtl`` check failed in both runs on this layout with the same
figures::

    fail registers: 5644 of 10645 registers' next states differ from the RTL: error_broken, error_type, fill_tready, ld_addr[0], ld_addr[10] and 5639 more
    fail macros: 79 of 1944 macro inputs differ from the RTL: u_slice3/rst_n, u_slice2/rst_n, u_slice1/rst_n, ...
    note: 168 registers of the RTL have no partner: u_core_reset.copy_q[2], u_core_reset.copy_q[1], u_engine0.branch_delay[4][9], ...
    note: 155 registers of the final netlist have no partner: _86801_, _86802_, u_engine0.branch_delay[0][10]_reg, ...

Its folder shows that it read the RTL a third way (an optimised reading),
which the previous build's run did not. In the same runs the ``equiv``
check proves the final netlist equal to the synthesized netlist: 10,771
of 10,771 registers' next states, 1,944 of 1,944 macro inputs and 83 of
83 outputs. The synthesized netlist has the same SHA-256 as the previous
build's (``db80403e...``), and so have the RTL files and models. The rtl
check run alone on the previous build's final top that day passed::

    PASS  rtl          7 of 7 items passed, 237 s

The final netlists of both builds have the same 10,939 register names,
and the slices' resets hang on the same merged gate in both. The failure
stands in ``signoff/pending`` as a fault of the check (rows
``flamenco_fm:rtl:*``), with the equiv proof and that run in its place.
The cause inside the check was not looked for.

Sign-off
========

``SIGNOFF PASS fm_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``.

The top's run of 16:02 (``build/signoff/flamenco_fm_pre``): ``SIGNOFF
FAIL flamenco_fm (not signed off): 27 passed; failed: rtl, routing,
slack``. Its ``routing`` check found no violation and failed only on the
four pending rows of the previous build's routing misses, which were
then removed. The run made again with the
pending rows of commit ``a06f040``, in its own folder with
``--record``: ``SIGNOFF OPEN flamenco_fm (not signed off): 27 passed;
open: rtl, slack; not applicable: frozen, antenna, rebuilt, faults,
record``. Its figures equal the first run's.

=============================== ==================== ====================
Figure (sign-off)               ``fm_slice``         ``flamenco_fm``
=============================== ==================== ====================
``func`` setup SS / FF          +15.4 / +144.1 ps    +28.1 / +225.9 ps
``func`` hold SS / FF           +36.8 / +10.3 ps     +18.5 / **-8.2** ps
``shift`` setup SS / FF         +5,457.1 / +5,583.1  +557.8 / +834.7 ps
``shift`` hold SS / FF          +36.8 / +10.3 ps     +18.5 / **-8.2** ps
Static IR drop VDD / VSS        0.51% / 0.70%        1.70% / 1.61%
Worst data slew                 280.3 ps (FF)        289.8 ps (SS)
Worst register clock slew (TT)  42.4 ps              45.2 ps
Power at the workload           60.4 mW              295.1 mW
Synthesized cells               63,444               50,353
Routed cells (fill, decap and   70,723               57,946
taps apart)
Hold cells, routed              4,015                5,306
Cells that drive nothing,       0 / 0                0 / 0
synthesized / routed
Outline                         199.176 x 148.500 um 489.672 x 367.200 um
Router violations, DRC, LVS     0, pass, pass        0, pass, pass
``search_cycles``; latency      283; 18 each         283; 18 each
=============================== ==================== ====================

The routed cell counts come from ``make size-buffers`` and include the
SRAMs and, at the top, the four slices.

Own checks
==========

================================ ===========================================================
Check                            Result
================================ ===========================================================
Layout, both levels              ``FLOORPLAN PASS`` in the slice (51.5%, SLVT 10.2%, 2
                                 chains complete) and at the top (SLVT 6.4%, channel 5.400
                                 um, keep-out items including ``keepout_pins``, 8 chains
                                 complete)
Negative layout cases            ``BAD INPUTS PASS``
Scan shift, both levels          ``SCAN PASS`` at both (2 chains, 5,264 cycles; 8 chains,
                                 8,692 cycles); both negative cases caught
Four-state reset simulation      ``fourstate: PASS`` (1,822 ``clk`` and 200 ``ring_clk``
                                 cycles); both negative cases caught
SRAM check derate                ``SRAM DERATE PASS`` on the flow's and the hand-off's
                                 constraints; the negative case caught
Clock measure                    ``clock tree: FAIL`` at both levels: slice insertion
                                 360.5 ps, skew 68.6 ps; top insertion 591.3 ps, skew
                                 90.0 ps; its negative cases caught
Cells that drive nothing         passes on all four netlists; negative cases caught
Flat timing                      ``FLAT TIMING FAIL`` on the top's hold miss at FF (-8.2
                                 ps, both modes); negative cases caught
Hand-off read-back               ``HANDOFF CHECK FAIL`` on one class (section Hand-off
                                 read-back); views, keep-out hole, GDS and every other
                                 class pass
Size                             ``make size``: 4,015 and 5,306 hold cells; every added
                                 cell of a known kind at both levels
================================ ===========================================================

Flat timing on the sign-off extractions of the run of 16:02, with the
gated registers timed in ``shift``::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS       15.4        0.0           0      18.5       0.0          0
     func      FF      220.9        0.0           0      -8.2      -8.2          1
    shift      SS      557.8        0.0           0      18.5       0.0          0
    shift      FF      834.7        0.0           0      -8.2      -8.2          1

     mode  corner  setup inside  setup crossing  setup top  hold inside  hold crossing  hold top
     func      SS          15.4            46.4       28.1         36.8           36.6      18.5
     func      FF         457.4           220.9      231.0         10.3           11.1      -8.2

Hand-off read-back
==================

``make handoff-check`` (run with ``-o build/flat/summary.txt``, since
``make -k`` does not run it after the flat timing fails) gave ``HANDOFF
CHECK FAIL`` on one class::

    FAIL shift ss setup crossing against flat timing: with the slice models 4948.7 ps, flat 4719.6 ps, difference +229.1 ps, allowed 20

Flat timing's worst crossing endpoint in ``shift`` at SS is the lockup
latch ``scan_lockup_0``, fed by ``u_slice0/scan_out[0]`` (4,719.6 ps,
from ``build/flat/shift_SS.rpt``). The read-back leaves latch checks out
of its classes (``flow/handoff/check_timing.tcl``), and flat timing does
not, so on this layout the two compare different endpoints. The slice
model's arc to ``scan_out[0]`` is the same as in the previous build
(468.1 against 467.7 ps at the smallest load), where flat timing's worst
crossing path in ``shift`` was not a latch check and the class passed.
Every other class is within its margin: at the top ``func`` setup at SS
reads +28.1 ps with the models and flat, and hold at FF -8.2 ps in both;
across the slice boundaries ``func`` setup at SS reads +50.6 against
+46.4 ps, and hold at FF +10.2 against +11.1 ps in both modes. The miss stands in
``signoff/pending`` (row ``handoff-check``) until the two checks class
latch checks alike.
