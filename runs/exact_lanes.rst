.. ==========================================================================
.. exact_lanes.rst : both levels built again with the exact lane squares
.. ==========================================================================

=============================================
Run record: both levels with exact lane squares
=============================================

What was run
============

Both levels were built from an empty build folder (a new folder under
``/var/cache``, linked as ``build`` in a clean clone) at the flow's fixed
8 threads, with the lanes that build each square from exact products of
the FP16 significands (specification, section Distance arithmetic), the
late check derate on the top's engine SRAMs, flat timing that releases the
clock gates' test enable in ``shift``, and a top abstract open over the
monitor keep-out. The build started as ``make -k -j2 signoff`` at commit
``608fc83`` at 18:30:12 on 2026-12-26. It did not run as one call, for
the reasons below, and the commits that it took in on the way change only
the top's floorplan script, the top's bump list and records:

* The top's floorplan stopped in its grid check (PSM-0069, section
  Top floorplan). Commits ``67217c9`` and ``e186681`` mended the
  floorplan script, and the top went on from its floorplan in a call of
  its own, ``make -k build/flamenco_fm/5_route.odb``, from 19:02:52,
  while the first call went on with the slice.
* ``make power-sources`` wrote the new bump list from the top's
  floorplan (commit ``2dbce80``), and the outline goals went into
  ``signoff/pending`` (commit ``1606eb8``).
* The kernel ended the slice's detailed route at 19:43:53 for want of
  memory, beside the top's detailed route and a mutation check run by
  hand. The slice's route went on from its global route in a third call,
  ``make -k signoff-fm_slice``, from 19:45:16, and a 24 GB swap file was
  added to the machine at 20:01.

* The slice's sign-off run failed on 0.12 ps of hold (below), which
  went into ``signoff/pending``, and the run was made again in a call
  of its own from 21:39 (``SIGNOFF OPEN``). The top's chain after its
  routing went on in a fourth call from 21:52, ``make -k -j2 signoff -o
  build/signoff/fm_slice/report.json``, which ended at 22:38.
* Flat timing ran in a fifth call, ``make -o build/signoff/flamenco_fm/report.json
  -o build/signoff/fm_slice/report.json -k -j2 flat-timing flat-timing-bad
  handoff-check`` (22:43 to 22:51), and the hand-off read-back, which
  waits for a passing flat timing, in a sixth with ``-o build/flat/summary.txt``
  (22:54 to 23:05). It failed on the slice's ``shift`` comparison: the
  read-back releases the gates' test enable, and the timing summary
  written beside each handed-off SDC did not. Commit ``93b87c7`` releases
  it there too, and a seventh call (23:05 to 23:28) wrote the hand-off
  files again and gave ``HANDOFF CHECK PASS``.
* The layout checks' negative case ``die_square`` failed as written: it
  squared the new die by 227.4 rows and moved the slices off the
  placement grid. Commit ``d66302a`` grows the die by whole rows, and
  ``make check-bad-inputs`` then gave ``BAD INPUTS PASS``. ``make
  size-buffers`` stopped on two kinds of added cell that it did not know
  (the tie cells ``tie_N``, and ``max_length`` buffers of the larger top),
  which commits ``79144f5`` and ``efec643`` name.

Stages (end times from the databases' dates):

=============================== ============== ==============
Stage (end time)                ``fm_slice``   ``flamenco_fm``
=============================== ============== ==============
Synthesis                       18:31          18:31
Floorplan, scan, grid           18:32          19:02
Placement and scan stitching    18:45          19:22
Tree and its repair             18:49          19:29
Global route                    19:04          19:33
Detailed route                  20:28          21:15
Repair on the routed database   21:14          21:37
Final, GDS                      21:15          21:57
Sign-off run                    21:51          22:38
=============================== ============== ==============

The slice's detailed route took 43 minutes from its restart (after the
kernel ended the first at 19:43) and its repair on the routed database
46 minutes; the top's detailed route took 1 h 42 min at 8 threads.

Flow figures (setup at SS / hold at FF, the flow's own):

=============================== ==================== ====================
Step                            ``fm_slice``         ``flamenco_fm``
=============================== ==================== ====================
Placement, after its repair     +32.0 ps             +21.0 ps
Global route, after its repair  +0.8 / +8.0 ps       +10.1 / +10.1 ps
Overflow                        0                    0
Detailed route                  +3.9 / +13.4 ps      -22.7 / +0.8 ps
Repair on the routed database   +12.8 / -2.5 ps      -22.7 / +5.2 ps
Final report, ``func``          +10.7 / -4.7 ps      -22.7 / +5.2 ps
=============================== ==================== ====================

Sign-off
========

``SIGNOFF OPEN fm_slice (not signed off): 26 passed; open: slack, goals``
and ``SIGNOFF FAIL flamenco_fm (not signed off): 23 passed; failed:
design, clocks, electrical; open: slack, levels, goals``. Lines of the
runs::

    fm_slice     slack hold/func/FF fail -0.000118 ns (at least 0), scan_in[1] to reset_q_reg/SI;
                 1 of 11387 endpoints miss [open]
    fm_slice     goals die_area_um2 fail 30008 (at most 22609) [open]
    flamenco_fm  design bench/runs fail 13 runs (at most 12)
    flamenco_fm  slack setup/func/SS fail -0.03489 ns (at least 0), res_tready to res_tdata[29]_reg/D;
                 41 of 23622 endpoints miss, by 1.228 ns in all [open]
    flamenco_fm  electrical slew/func/SS fail 23 pins over; worst _81989_/A2 0.329 ns (at most 0.32)
    flamenco_fm  electrical slew/func/FF fail 26 pins over; worst _81989_/A2 0.3427 ns (at most 0.32)
    flamenco_fm  clocks slew/func/TT fail 151.34 ps (at most 60), u_core_reset.u_sync.stage_reg/CLK
    flamenco_fm  levels fm_slice fail build/signoff/fm_slice/report.json says OPEN [open]
    flamenco_fm  goals die_area_um2 fail 1.8085e+05 (at most 1.3718e+05) [open]

=============================== ==================== ====================
Figure (sign-off)               ``fm_slice``         ``flamenco_fm``
=============================== ==================== ====================
``func`` setup SS / FF          +4.0 / +144.6 ps     **-34.9** / +180.7 ps
``func`` hold SS / FF           +22.9 / **-0.1** ps  +18.7 / +5.2 ps
``shift`` setup SS / FF         +4,724.0 / +4,817.1  +553.2 / +831.4 ps
``shift`` hold SS / FF          +22.9 / **-0.1** ps  +18.7 / +5.2 ps
Static IR drop VDD / VSS        0.45% / 0.65%        1.59% / 1.56%
Worst data slew                 259.0 ps (SS)        **342.7** ps (FF)
Power at the workload           60.7 mW              296.6 mW
Synthesized cells               65,811               50,353
Routed cells (fill, decap and   72,939               58,992
taps apart)
Hold cells, routed              3,998                5,803
Outline                         199.176 x 150.660 um 491.076 x 368.280 um
Bench                           ``search_cycles`` 283, latency 18 on each slice
=============================== ==================== ====================

The top's electrical miss is one net, ``net7049``, which one BUFx10 at
the low threshold (``place7050``) drives to 94 loads of the result
stream. Its clock miss is the core reset synchronizer's first stage,
which stands at the south edge beside the reset port, 121 um from the
leaf buffer of its group. Its setup miss is the result stream's ready
input ``res_tready``, at its 550 ps budget, into the ``res_tdata``
registers, which the top's tree clocks about 48 ps before the mean
latency that the budgets take; about 470 ps of logic follow the input,
through one buffer of 41 loads. The slice's hold miss follows from its
repair on the routed database, which gave ``reset_q_reg`` a clock buffer
of its own as a register over 60 ps from its group; that clocks it about
51 ps after the slice's mean at FF, and the hold repair stopped within its
margin. Section Repairs on the routed databases gives the mends.

Own checks
==========

================================ ===========================================================
Check                            Result
================================ ===========================================================
Layout, both levels              ``FLOORPLAN PASS`` at both; slice 51.4%, SLVT 10.7%; top
                                 channel 5.400 um, keep-out clear of cells and M1 to M5
                                 shapes, SLVT 6.5%, 8 chains complete
Negative layout cases            ``BAD INPUTS PASS`` after the mend above
Scan shift, both levels          ``SCAN PASS`` at both; negative cases caught
Four-state reset simulation      ``fourstate: PASS`` (1,822 ``clk`` and 200 ``ring_clk``
                                 cycles); both negative cases caught
SRAM check derate                ``SRAM DERATE PASS`` (55.00 ps against the library's 50.00);
                                 the negative case caught
Clock measure                    ``clock tree: FAIL`` at both levels (``runs/clock_skew.rst``);
                                 its negative cases caught
Flat timing                      ``FLAT TIMING FAIL`` on ``func`` setup at SS; negative cases
                                 caught, the new ``unclocked`` case among them
Hand-off read-back               ``HANDOFF CHECK PASS`` in a
                                 second read-back after commit ``93b87c7``; every class
                                 within its margin (``runs/handoff.rst``)
================================ ===========================================================

Flat timing on the sign-off extractions, with the gated registers timed
in ``shift``::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS      -39.6    -1421.5          41      18.7       0.0          0
     func      FF      177.0        0.0           0       5.0       0.0          0
    shift      SS      553.2        0.0           0      18.7       0.0          0
    shift      FF      831.4        0.0           0       5.0       0.0          0

     mode  corner  setup inside  setup crossing  setup top  hold inside  hold crossing  hold top
     func      SS          21.6            19.0      -39.6         22.9           39.0      18.7
     func      FF         467.4           228.7      177.0          5.0            6.3       9.9

Repairs on the routed databases
===============================

Two misses of the first sign-off were mended on the routed databases of
this build, without routing, by stages that the flow now runs after its
repair on the routed database (commits ``96997fb`` and ``e5c32b8``), and
a third stage was tried on the other two:

* ``fm_slice``, stage ``5_4_eco_swap``: the threshold swaps of
  ``eco_swap.tcl`` for hold, as the top already had them. It swapped the
  scan input's hold buffer ``hold11046`` (BUFx4) from SLVT to LVT and then
  to RVT, and ``g_lane[6].u_lane.desc_square_q[3]_reg`` from LVT to RVT.
  The flow's hold at FF went from -4.7 to -1.1 ps; the flow reads this
  path about 4.6 ps worse than sign-off.
* ``flamenco_fm``, stage ``5_7_eco_setup``: ``eco_setup.tcl`` swaps cells
  on paths under a 20 ps setup margin, and the drivers of nets with a load
  over 290 ps, for their faster threshold twins where hold, setup and slew
  keep their margins. Four swaps on the ready path (``_78318_`` AND2x2 and
  ``_71293_`` NOR2x1 from RVT to LVT, ``place6927`` BUFx3 from LVT to
  SLVT, ``wire2094`` BUFx16f from RVT to LVT) took the flow's ``func``
  setup from -22.7 to +21.6 ps. Four drivers were swapped for slew, among
  them ``place7050``, but ``net7049`` only went from 342.7 to 340.1 ps at
  FF: its 92 AO21x1 loads are already at RVT, and its far end is slow
  through the wire whatever drives it.
* The clock pin and ``net7049`` need a buffer, and so routing. The stage
  ``5_8_eco_buffer`` (``eco_buffer.tcl``) buffers the clock pin and the
  slow loads of each such net and routes only the nets that it splits.
  Its detailed route stopped twice with DRT-1231 on a pin of a net that it
  did not touch: first with the clock buffer alone, on the database
  before the setup swaps, at 10% of its first pass after 12 minutes; then
  with both buffers and that pin's net routed again, at 30% with 452
  violations after 15 minutes (``flow/flamenco_fm/eco_buffer_pins.txt``).
  Each run was made by hand in a scratch folder. It stays outside
  the default flow (``make eco-buffer-flamenco_fm``).

The stages ran in the build folder of the first build, at the flow's 8
threads: ``make build/fm_slice/6_final.odb views-fm_slice
build/fm_slice/6_final.gds`` (23:57 to 00:05 on 2026-12-27), ``make
build/flamenco_fm/5_7_eco_setup.odb`` (00:10 to 00:27), and, at commit
``e5c32b8``, ``make -k -j3 signoff-fm_slice build/signoff/flamenco_fm/report.json
views-flamenco_fm own-checks handoff handoff-check sram-derate-handoff``
from 00:30. The stages before them did not run again, since their stamps
were unchanged. The slice's sign-off took the bench of commit
``e5c32b8``; the top's took that of commit ``b11b960``, whose smoke run
also drives the rounding carry of ``runs/mutants.rst`` (section Top run
with the exact lanes).

``SIGNOFF OPEN fm_slice (not signed off): 27 passed; open: goals`` and
``SIGNOFF OPEN flamenco_fm (not signed off): 25 passed; open: clocks,
electrical, levels, goals``. Lines of the runs::

    fm_slice     goals die_area_um2 fail 30008 (at most 22609) [open]
    flamenco_fm  electrical slew/func/SS fail 4 pins over; worst _81989_/A2 0.3211 ns (at most 0.32)
    flamenco_fm  electrical slew/func/TT fail 12 pins over; worst _81989_/A2 0.3236 ns (at most 0.32)
    flamenco_fm  electrical slew/func/FF fail 26 pins over; worst _81989_/A2 0.3401 ns (at most 0.32)
    flamenco_fm  clocks slew/func/TT fail 151.34 ps (at most 60), u_core_reset.u_sync.stage_reg/CLK
    flamenco_fm  levels fm_slice fail build/signoff/fm_slice/report.json says OPEN [open]
    flamenco_fm  goals die_area_um2 fail 1.8085e+05 (at most 1.3718e+05) [open]

Each ``shift`` line of ``electrical`` and ``clocks`` repeats its ``func``
line.

=============================== ==================== ====================
Figure (sign-off)               ``fm_slice``         ``flamenco_fm``
=============================== ==================== ====================
``func`` setup SS / FF          +4.0 / +144.6 ps     +9.4 / +198.1 ps
``func`` hold SS / FF           +30.9 / +3.5 ps      +18.7 / +5.2 ps
``shift`` setup SS / FF         +4,724.0 / +4,817.1  +553.2 / +831.4 ps
``shift`` hold SS / FF          +30.9 / +3.5 ps      +18.7 / +5.2 ps
Static IR drop VDD / VSS        0.45% / 0.65%        1.59% / 1.56%
Worst data slew                 259.0 ps (SS)        **340.1** ps (FF)
Worst clock slew at a register  30.4 ps (TT)         **151.3** ps (TT)
Power at the workload           60.7 mW              296.6 mW
Synthesized cells               65,811               50,353
Routed cells (fill, decap and   72,939               58,992
taps apart)
Hold cells, routed              3,998                5,803
Outline                         199.176 x 150.660 um 491.076 x 368.280 um
Bench                           ``search_cycles`` 283, latency 18 on each slice
=============================== ==================== ====================

The own checks ran again in the same call. Flat timing on the new
sign-off extractions passes (``FLAT TIMING PASS``)::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS        4.7        0.0           0      18.7       0.0          0
     func      FF      194.4        0.0           0       6.3       0.0          0
    shift      SS      553.2        0.0           0      18.7       0.0          0
    shift      FF      831.4        0.0           0       6.3       0.0          0

     mode  corner  setup inside  setup crossing  setup top  hold inside  hold crossing  hold top
     func      SS          21.6            19.0        4.7         30.9           39.0      18.7
     func      FF         467.4           228.7      194.4         11.0            6.3       9.9
    shift      SS        8910.6          4684.8      553.2         30.9           39.0      18.7
    shift      FF        9356.4          4794.4      831.4         11.0            6.3       9.9

The layout checks (``FLOORPLAN PASS`` at both levels), their negative
cases (``BAD INPUTS PASS``), the scan shift simulation (``SCAN PASS``),
the four-state reset simulation, the SRAM derate check (``SRAM DERATE
PASS``) and the hand-off read-back (``HANDOFF CHECK PASS``,
``runs/handoff.rst``, section After the repairs on the routed databases)
pass. The clock measure fails at both levels with the figures of the
first sign-off, since the trees did not change. The call ended at 02:09
with exit status 2 from the clock measure alone.

Top rebuilt from its tree with repairs before routing
====================================================

The top's two remaining misses need buffers, which the routed database
could not take (section Repairs on the routed databases). Both were
visible before routing. On the global route of this build the far loads
of ``net7049`` read 250 ps, under the repair's target of 256 ps (a 20%
margin on 320 ps), against 343 ps in the sign-off extraction, and the
synchronizer's clock pin read 146 ps on the same estimate and 143 ps on
the tree's estimate. Commit ``2338c7a`` adds two repairs before routing:

* Stage ``4_1_sinks`` (``flow/common/clock_sinks.tcl``), between the
  tree and its repair: a register whose clock slew on the tree's
  estimate exceeds 60 ps gets a BUFx12 of its own at its centre. It gave
  ``u_core_reset.u_sync.stage_reg`` one buffer (143.2 to 17.4 ps
  estimated) and no other register.
* The global route's electrical repair at a 30% slew margin (224 ps)
  instead of 20%. It inserted 143 buffers in 88 nets; the former
  ``net7049``'s far loads then read 110 ps and the clock pin 15 ps on the
  global route's estimate.

The top was built again from its tree in a new clone at that commit,
with a build folder copied from the first build's (the slice's routed
files and views, and the top's stages up to its tree), at the flow's 8
threads: ``make build/flamenco_fm/5_1_grt.odb`` from 01:11 (the tree's
repair +18.6 / +14.9 ps and the global route +12.6 / +10.1 ps in the
flow's own figures, as before, with no overflow), then ``make
build/flamenco_fm/6_final.odb build/flamenco_fm/6_final.gds
views-flamenco_fm`` and ``make -o build/signoff/fm_slice/report.json
build/signoff/flamenco_fm/report.json`` from 01:37. Detailed routing ran
from 01:37 to 03:29 and ended with no violation. The repair on the routed
database swapped 18 cells for hold (setup -25.1 ps and hold +9.6 ps in
the flow's figures), and the setup and slew swaps five cells on the
ready path, ``place6926`` among them, to +27.3 ps; no net was over 290
ps. The final stage ended at 03:41 and the sign-off run started at
03:49. The slice was not built again, and its sign-off run of section
Repairs on the routed databases stands (``-o``). Before the run the
pending rows of the top's data and clock slew were removed (commit
``97c6bf0``).

The first sign-off run of the rebuilt top ended at 04:32 with ``SIGNOFF
FAIL flamenco_fm (not signed off): 27 passed; failed: levels; open:
goals``, on ``fm_slice: no run of its own has judged this GDS``. On the
fresh clone make had written the slice's GDS again from its unchanged
DEF, since the script's file date was new; the shapes are the same, and
1,236 bytes of time stamps in the structure headers differ. The GDS that
the slice's sign-off judged was put back in place, and the top's sign-off
ran again in a folder of its own, ``signoff run signoff/flamenco_fm.toml
--record --out build/signoff/flamenco_fm_rerun``, from 04:38. The files
that the top's run reads were not changed otherwise; make also wrote the
top's merged GDS again during that run, from the same shapes.

It gave ``SIGNOFF OPEN flamenco_fm (not signed off): 27 passed; open:
levels, goals`` at 05:27, with ``levels`` open on the slice's OPEN
verdict and ``goals`` on the outline.

=============================== ====================
Figure (sign-off)               ``flamenco_fm``
=============================== ====================
``func`` setup SS / FF          +15.5 / +196.9 ps
``func`` hold SS / FF           +20.0 / +4.1 ps
``shift`` setup SS / FF         +554.6 / +831.9 ps
``shift`` hold SS / FF          +20.0 / +4.1 ps
Static IR drop VDD / VSS        1.59% / 1.56%
Worst data slew                 276.1 ps (FF)
Worst clock slew at a register  52.4 ps (TT)
Power at the workload           296.6 mW
Routed cells (fill, decap and   59,052
taps apart)
Hold cells, routed              5,805
Outline                         491.076 x 368.280 um
Bench                           ``search_cycles`` 283, latency 18 on each slice
=============================== ====================

The top's own checks ran again on the rebuilt top: ``make -k -j2
check-layout-flamenco_fm clock-tree-flamenco_fm size-buffers-flamenco_fm
scan-sim-flamenco_fm`` beside the sign-off run, then ``make -k -j2 -o
build/signoff/fm_slice/report.json -o build/signoff/flamenco_fm/report.json
flat-timing flat-timing-bad handoff-check`` after it. The layout check
gives ``FLOORPLAN PASS`` (SLVT 6.6%, 8 chains complete), the scan shift
simulation ``SCAN PASS``, and the clock measure fails with an insertion
delay of 597.0 ps and a skew of 104.1 ps. The buffer count first stopped
on the new clock sink buffer, ``clksink_010118``, as a cell of no known
kind; commit ``9de36ee`` names the kind, and the count gives
59,052 cells (fill, decap and taps apart), 5,805 of them hold cells.
Flat timing passes on the new extractions (``FLAT TIMING PASS``)::

     mode  corner  setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol
     func      SS       11.6        0.0           0      20.0       0.0          0
     func      FF      193.3        0.0           0       5.1       0.0          0
    shift      SS      554.6        0.0           0      20.0       0.0          0
    shift      FF      831.9        0.0           0       5.1       0.0          0

     mode  corner  setup inside  setup crossing  setup top  hold inside  hold crossing  hold top
     func      SS          21.6            26.8       11.6         30.9           37.4      20.0
     func      FF         467.4           234.9      193.3         11.0            5.1       9.6
    shift      SS        8910.6          4673.5      554.6         30.9           37.4      20.0
    shift      FF        9356.4          4780.2      831.9         11.0            5.1       9.6

The hand-off read-back fails on the top's class of hold at FF, which the
slice models read at 4.1 ps against 9.6 ps flat (-5.5 ps against the 5
ps margin, ``runs/handoff.rst``, section Top rebuilt from its tree); in
the first build's read-back the same class differed by -4.7 ps. Every
other class and check passes. The after-call ended with exit status 2
from that check.

Before the build
================

Four builds of the slice were stopped at or before placement, each for a
cause that the next mended. Each figure is the flow's own, at placement
on its estimated parasitics (setup at SS).

============ ======================================= ================ =====================================
Commit       Lanes                                   Setup at place   Cause
============ ======================================= ================ =====================================
``c6a60a6``  products in the difference stage;       -93.0 ps         shifters, carry-save sum and 36-bit
             square in one stage                                      adder in one cycle
``4e7aebb``  square in carry-save form, its adder    -105.6 ps        ABC mapped the 36-bit adder as a
             in the alignment stage                                   chain of about 30 gates
``dc8dba3``  ABC target 850 ps, products written     -86.4 ps         the tree's 38-bit and the products'
             as products                                              22-bit adders as majority chains
``608fc83``  prefix levels kept through ABC          +32.0 ps         (this build)
============ ======================================= ================ =====================================

ABC maps the whole flat netlist of a level to one delay target, the
slowest path's, so an adder in a stage that looks slack against that path
is given a ripple carry. The old lanes' widest adder (34 bits) still fit a
cycle so; the new 36 to 40-bit adders did not. The ``keep`` attribute on
each prefix level's generate and propagate vectors holds the depth. The
first call at ``4e7aebb`` lost its two job slots to the four-state
simulations, whose Icarus compile of the top took over ten minutes (past
the check's 600 s limit) with the bit-level prefix adders; written as
vectors, the top compiles in 3 s, and ``make signoff`` now starts the
four-state simulations after synthesis.

Top floorplan
=============

With the larger slice the floorplan's rule chose the spine outline
(491.076 x 368.280 um, against 497.556 x 373.140 um for the column). The
plain channels between the east slices and the centre column then held
rows that stood alone between an engine SRAM's halo and the slice, 3.1 um
wide, which no strap reached::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_318_se_sw_5_Left_3974/VDD at location (284.958um, 87.210um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The channels now keep no rows, up to the core's edge.

Weaknesses found in this run
============================

* The ``keep`` attribute also keeps the prefix bits that no later level
  reads: 1,422 nets of the placed slice drive no load, so the slice
  carries cells that serve no function. Dropping the attribute after ABC
  removes them (branch ``dead-cells``, commit ``e781a7d``): 63,525
  standard cells and 7,400 um2 in synthesis, against 65,811 and 7,594
  um2. That change was not built to layout.
* Two detailed routes side by side need about 44 GB at this size, against
  the machine's 47 GB and no swap, so one was ended by the kernel. The
  flow has no guard of its own against it.
