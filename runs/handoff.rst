.. ==========================================================================
.. handoff.rst : hand-off views and their read-back
.. ==========================================================================

==================================
Run record: hand-off views
==================================

Path classes on the release 1.1 hand-off
========================================

The comparison with flat timing took the worst slack over the top's own
paths and the paths across a slice boundary (section Release 1.1), so it
passed while the boundary class alone was 85.1 ps apart. It now compares
each class on its own, classed as flat timing classes its endpoints: an
endpoint belongs to the class of its own worst path, which stays at the
top, crosses a slice boundary, or stays inside one slice copy. In the top
timed with the slice models a path crosses when it ends at a slice pin or
starts at a slice's clock pin. The paths inside a slice are not in that
timing, so the slice's own read-back gives them; its paths to and from
its ports are timed against the budgets and have no counterpart in flat
timing. Each class is held to 20 ps in setup at SS and 5 ps in hold at
FF, in both modes.

Flat timing's class figures leave the scan lockup latches out in effect.
Its boundary class in ``shift`` reads +5,481.3 ps, above the +4,703.9 ps
of the path from ``u_slice0`` into ``scan_lockup_0``, which the models
time against the latch's opening edge. A first run that counted latch
checks read the ``shift`` boundary class 777.4 ps apart for that reason
alone, so latch checks are left out of the classes on the models' side
too (commit ``dd58969``). The level's worst slack still holds them. Why
flat timing's walk over the endpoints passes them by was not found.

``make handoff-check -j2`` ran at commit ``dd58969`` on the release 1.1
hand-off in a copy of the release build, whose SDCs and budgets had just
been written again with the slice budgets of the section below, against
the flat timing of the release run (``runs/flat_timing_release_1_1.txt``).
It fails, as it should on these models (6 min 14 s)::

    FAIL func ss setup crossing against flat timing: with the slice models 121.4 ps, flat 36.3 ps, difference +85.1 ps, allowed 20
    FAIL func ff hold crossing against flat timing: with the slice models 28.1 ps, flat 9.7 ps, difference +18.4 ps, allowed 5
    FAIL shift ss setup crossing against flat timing: with the slice models 5556.2 ps, flat 5481.3 ps, difference +74.9 ps, allowed 20
    FAIL shift ff hold crossing against flat timing: with the slice models 28.1 ps, flat 9.7 ps, difference +18.4 ps, allowed 5
    HANDOFF CHECK FAIL, logs in build/handoff_check/good

Every class is given below (ps). The top's own paths and the paths inside
the slices agree exactly, since the slice models touch the top's own
paths only through the slice pins' loads, and the slice's read-back is
the netlist and extraction of flat timing.

====== ============ ============== ============= ========== =========== ========
Mode   Check        Class          Models or     Flat       Difference  Verdict
                                   slice alone
====== ============ ============== ============= ========== =========== ========
func   setup at SS  top            +44.8         +44.8      0.0         PASS
func   setup at SS  crossing       +121.4        +36.3      +85.1       FAIL
func   setup at SS  inside         +9.5          +9.5       0.0         PASS
func   hold at FF   top            +3.1          +3.1       0.0         PASS
func   hold at FF   crossing       +28.1         +9.7       +18.4       FAIL
func   hold at FF   inside         +14.0         +14.0      0.0         PASS
shift  setup at SS  top            +561.1        +561.1     0.0         PASS
shift  setup at SS  crossing       +5,556.2      +5,481.3   +74.9       FAIL
shift  setup at SS  inside         +8,932.3      +8,932.3   0.0         PASS
shift  hold at FF   top            +3.1          +3.1       0.0         PASS
shift  hold at FF   crossing       +28.1         +9.7       +18.4       FAIL
shift  hold at FF   inside         +19.1         +19.1      0.0         PASS
====== ============ ============== ============= ========== =========== ========

Both setup misses are the model's scalar check at an ideal input slew:
flat timing's worst crossing path runs from ``scan_in[0]`` into
``u_slice0`` through a hold buffer whose delay grows with the slow edge
at the pin, which the model's check does not see. Both hold misses are
the clocked outputs' latest arrival, to which the early derate applies.
The check stays failing until the slice models are replaced
(``signoff/pending``, row ``handoff-check``). The views, the merged GDS,
the four SDCs against the flow's SDC and the budgets read on the slice
alone pass.

``make handoff-check-bad -j2 -k`` caught all seven cases. The three
comparison cases each read a flat summary that holds the read-backs' own
class figures but for one class set to 5 ns, so that the models' real
gap stays out of the case, and each failed on its broken class alone::

    handoff-check-bad: timing: FAIL build/handoff_check/bad/timing/flamenco_fm_func.sdc line 1: source is not a plain SDC command
    handoff-check-bad: compare: FAIL func ss setup top against flat timing: with the slice models 44.8 ps, flat 5000.0 ps, difference -4955.2 ps, allowed 20
    handoff-check-bad: boundary: FAIL func ff hold crossing against flat timing: with the slice models 28.1 ps, flat 5000.0 ps, difference -4971.9 ps, allowed 5
    handoff-check-bad: inside: FAIL func ss setup inside against flat timing: in the slice's own timing 9.5 ps, flat 5000.0 ps, difference -4990.5 ps, allowed 20
    handoff-check-bad: views: FAIL abstract fm_slice pin names: 358 pins, not in the abstract ['ret_valid']
    handoff-check-bad: gds: FAIL fm_slice instances: 0 instances of 0 cells, database 82914; counts differ [('AND2x2_ASAP7_75t_L', 0, 14), ('AND2x2_ASAP7_75t_R', 0, 2335), (' ...
    handoff-check-bad: budget: FAIL 120 port delays missing in fm_slice_budget_func.sdc, the first {ld_credit (max)} {ld_credit (min)} {ret_engine (max)} {ret_engine (min)} { ...

The recipe of ``make handoff-check`` ran under ``bash -e``, so a failing
read-back ended it before it printed its FAIL lines and verdict. It now
catches the status of the read-back and prints them.

Early slice models, read with stand-ins
=======================================

The hand-off now carries an early twin of each slice model
(``fm_slice_CORNER_early.lib``, the earliest clock-to-output with the
same checks), which ``make handoff-files`` copies and lists in
``MANIFEST.txt``. Every script that reads the slice models reads the twin
with ``-min`` at its corner after the late model: ``check_timing.tcl``,
``resolve_sdc.tcl`` and ``budget_use.tcl`` through
``flow/handoff/block_models.tcl``, ``pin_latency.tcl``, and
``check_views.py``, which also holds each twin's pins to the abstract. A
late model without its twin stops each of them. The views of release
1.1 have no early models, so its hand-off can no longer be written as it
stands.

A hand-run session on the top's final database read a late model at FF
and then, after the design was linked, an early model in which the
clock-to-output arc of ``ret_valid`` was 100 ps shorter at its smallest
load, once under its own library name and once under the late model's.
In both the min path through ``u_slice0/ret_valid`` took the shorter arc
(183.1 ps against 248.3 ps on the max path, derates included), so the
twin can be read after ``flow/common/open.tcl`` has loaded the
database.

The hand-off scripts were then run on a stand-in: a folder of links to
the 1.1 databases and views in which the early twins are copies of the
three late models (``build/standin``). ``make handoff-files
HANDOFF_FROM=build/standin HANDOFF=build/standin_handoff
HANDOFF_CHECK=build/standin_check`` wrote 24 files (the 21 of 1.1 and
the three twins), and ``make handoff-check`` and ``make
handoff-check-bad`` read them back in the same folders. Since the twins
are copies, this run shows that the files are copied, listed and read,
not what true early models give, and its figures are not results.
``make handoff-check`` read the twins (``views`` now checks the six
slice models against the abstract) and failed on the same four
comparisons across the slice boundaries as the 1.1 hand-off, passing
every other check. ``make handoff-check-bad`` caught all eight cases, the
new one a late model without its twin::

    handoff-check-bad: early: FAIL missing input build/standin_check/bad/early/fm_slice/fm_slice_ss_early.lib

On the 1.1 hand-off itself ``pin_latency.tcl`` now stops at once::

    Error: pin_latency.tcl, 30 pin_latency: build/handoff/fm_slice/fm_slice_ss.lib has no early model build/handoff/fm_slice/fm_slice_ss_early.lib

The stand-in twins keep the late models' library names, which draws a
warning (``STA-1140``, library already exists) in every session.

Slice budgets from the clock offsets
====================================

The slice budgets of release 1.1 (0 to 600 ps in ``func``, 0 to 4,000 ps
in ``shift``) were not kept by the 1.1 top at the scan inputs (755.5 and
4,209.7 ps), at the scan outputs in ``shift`` (4,971.6 ps) and in hold at
the return and scan outputs (15.7 and 20.9 ps after the mean). The
specification (section Port budgets) now derives each edge from the
slices' mean clock arrival against the top's, with a margin of 25 ps for
a top register clocked off the top's mean, and allows for the scan
inputs that hang on the top's ports and the lockup latch that takes
``scan_out[0]`` of ``u_slice0`` on the falling edge. The offsets came from
the release 1.1 hand-off: the slices' means from the budget use session
and the top's from ``flow/handoff/pin_latency.tcl``, run by hand with
``sta`` at SS and FF (515.3 and 310.6 ps; 1.0 gave 514.6 and 310.2).

The windows changed as below (ps). They are written in the slice's
sign-off configuration (``signoff/fm_slice.toml``, tighter named entries
after the ``*`` entry of each mode) and in its constraints of each mode,
and ``flow/handoff/budgets.py`` now takes the widest window of the
entries that match a port.

=================== ============= ============== ============= ==============
Ports               ``func`` 1.1  ``func`` now   ``shift`` 1.1 ``shift`` now
=================== ============= ============== ============= ==============
Inputs              0 to 600      0 to 640       0 to 4,000    0 to 4,040
Scan inputs         0 to 600      0 to 815       0 to 4,000    0 to 4,265
Outputs             0 to 600      -25 to 640     0 to 4,000    -25 to 4,040
Scan outputs        0 to 600      -25 to 640     0 to 4,000    -25 to 5,040
=================== ============= ============== ============= ==============

``make handoff-derived -j2`` wrote the hand-off SDCs and budgets again
from the 1.1 databases (7 min 19 s). The reference registers are those
of 1.1, and the top's timing and its use of the budgets are unchanged.
Every port group is now within its budget in both modes::

    Distance returns           output    55    -25 to  640        169.9       15.7    yes  u_slice1/ret_distance[17]; u_slice0/ret_distance[12]
    Scan                       input      4      0 to  815        755.5       25.0    yes  u_slice0/scan_in[0]; u_slice2/scan_in[1]
    Scan                       output     2    -25 to  640        527.1       20.9    yes  u_slice0/scan_out[0]; u_slice1/scan_out[1]
    Scan                       input      4      0 to 4265       4209.7       29.8    yes  u_slice0/scan_in[0]; u_slice2/scan_in[1]
    Scan                       output     2    -25 to 5040       4971.6       20.9    yes  u_slice0/scan_out[0]; u_slice1/scan_out[1]

The slice meets the new budgets. Before they were chosen, the worst port
path of each group was timed by hand on the slice's hand-off files with
the 1.1 budgets (``sta``, both modes): 153.9 ps of setup at SS on the
inputs, 234.5 ps on the scan inputs and 24.1 ps of hold at FF on the
inputs in ``func`` (5.3 ps in ``shift``, on ``ld_valid``), and 27.4 ps
of hold at FF on the outputs (``req_credit[1]``). That bounds the output
hold budget between the top's 20.9 ps and 27.4 ps and keeps the inputs'
earliest edge at 0. ``signoff run signoff/fm_slice.toml --only timing
--out build/signoff_budget`` on the 1.1 slice layout then passed its
eight checks (``runs/fm_slice_signoff_budget.txt``, 13 min 21 s on two
cores); the ``sdc`` check accepts the tighter named entries::

    PASS  slack        36 of 36 items passed, 328 s
    PASS  sdc          22 of 22 items passed, 799 s
    figures: period_ns=1.111 setup_slack_ns=0.009526 hold_slack_ns=0.003515 timed_endpoints=15276 exceptions=4 excepted_endpoints=0

The sign-off figures of the slice with the 1.1 budgets come from the
release run (``build/signoff/fm_slice/report.json``), those with the new
budgets from this run.

====================================== ======================= ==========================
Slice, sign-off timing                 1.1 budgets             Budgets above
====================================== ======================= ==========================
Setup at SS, ``func``                  +9.5 (inside)           +9.5 (inside)
Hold at FF                             +14.0 (inside)          +3.5 (``req_credit[1]``)
Output hold at FF, ``req_credit[1]``   +28.5                   +3.5
Output setup at SS, ``func``           +253.7                  +213.7
Setup at FF, ``func``                  +291.9 (``ld_valid``)   +135.9 (``scan_in[0]``)
====================================== ======================= ==========================

The slice's worst hold is now the output ``req_credit[1]``, +3.5 ps at
FF against its -25 ps budget. The flow's own repair stages read these
constraints, so a slice built against them will repair that output's
hold. The whole sign-off of the slice (``make signoff``) was not run, and
its ``record`` check compares the hold figure with the 1.1 record.

Release 1.2
===========

``make handoff`` ran within the release run of 1.2 (``runs/release_1_2.rst``,
``make -k -j2 signoff`` on a clean checkout of commit ``2ebda73`` with an
empty build folder) and wrote 24 files with ``MANIFEST.txt``: the 21 of
1.1 and the slice's three early models. The read-back reads the top's
sign-off run, which failed (``electrical``), so make held it back; it ran
in a second call on the same build, ``make -o
build/signoff/flamenco_fm/report.json -k -j2 flat-timing flat-timing-bad
handoff-check`` (9 min 36 s), against the flat timing of that call
(``runs/flat_timing_release_1_2.txt``), and passed every check (views,
merged GDS, the four SDCs, both budget read-backs, each path class)::

    PASS func ss setup crossing against flat timing: with the slice models 82.2 ps, flat 75.5 ps, difference +6.7 ps, allowed 20
    PASS func ff hold crossing against flat timing: with the slice models 19.1 ps, flat 19.6 ps, difference -0.5 ps, allowed 5
    PASS shift ss setup crossing against flat timing: with the slice models 5522.2 ps, flat 5524.6 ps, difference -2.4 ps, allowed 20
    HANDOFF CHECK PASS, logs in build/handoff_check/good

====== ============ ============== ========== ========== =========== ========
Mode   Check        Class          Models     Flat       Difference  Verdict
====== ============ ============== ========== ========== =========== ========
func   setup at SS  top            +25.4      +25.4      0.0         PASS
func   setup at SS  crossing       +82.2      +75.5      +6.7        PASS
func   setup at SS  inside         +7.9       +7.8       +0.1        PASS
func   hold at FF   top            +8.7       +8.7       0.0         PASS
func   hold at FF   crossing       +19.1      +19.6      -0.5        PASS
func   hold at FF   inside         +9.2       +9.2       0.0         PASS
shift  setup at SS  top            +558.3     +558.3     0.0         PASS
shift  setup at SS  crossing       +5,522.2   +5,524.6   -2.4        PASS
shift  setup at SS  inside         +8,955.7   +8,955.7   0.0         PASS
shift  hold at FF   top            +8.7       +8.7       0.0         PASS
shift  hold at FF   crossing       +19.1      +19.6      -0.5        PASS
shift  hold at FF   inside         +18.6      +18.6      0.0         PASS
====== ============ ============== ========== ========== =========== ========

The inside class is the slice's own read-back (its worst path that stays
inside, timed with its hand-off files against its budgets) against flat
timing's inside class. The reference registers: ``clk`` budgets of the
slice count from ``g_lane[6].u_lane.difference_q[8]_reg`` (``func``)
and ``u_seq.fifo_q[6][20]_reg`` (``shift``), of the top from
``u_engine0.g_query_row[12].row_data[40]_reg`` and
``u_engine0.u_queue.entry[322]_reg``, and ``ring_clk`` budgets from
``u_ring.entry_rdata[4]_reg``.

The top's use of the slice budgets (``build/handoff/work/budgets_func.txt``)
is in ``doc/integration.rst``, section 9.2: the writes and the requests
arrive up to 4.6 and 0.5 ps before the slice's mean register clock, out
of their hold budget of 0 in both modes; every other group is within its
budget. The slices' registers are clocked at 518.0, 536.9, 535.0 and
540.5 ps at SS and 324.0, 335.7, 331.8 and 336.7 ps at FF (``u_slice0``
to ``u_slice3``), about 14 ps later than in 1.1.

``make handoff-check-bad`` ran in a third call on the same build:
it ran flat timing and the read-back again first (same figures,
``HANDOFF CHECK PASS``) and caught all eight cases, each failing with
its expected line (10 min 48 s)::

    handoff-check-bad: compare: FAIL func ss setup top against flat timing: with the slice models 25.4 ps, flat 5000.0 ps, difference -4974.6 ps, allowed 20
    handoff-check-bad: boundary: FAIL func ff hold crossing against flat timing: with the slice models 19.1 ps, flat 5000.0 ps, difference -4980.9 ps, allowed 5
    handoff-check-bad: inside: FAIL func ss setup inside against flat timing: in the slice's own timing 7.9 ps, flat 5000.0 ps, difference -4992.1 ps, allowed 20
    handoff-check-bad: views: FAIL abstract fm_slice pin names: 358 pins, not in the abstract ['ret_valid']
    handoff-check-bad: timing: FAIL build/handoff_check/bad/timing/flamenco_fm_func.sdc line 1: source is not a plain SDC command
    handoff-check-bad: early: FAIL missing input build/handoff_check/bad/early/fm_slice/fm_slice_ss_early.lib
    handoff-check-bad: gds: FAIL fm_slice instances: 0 instances of 0 cells, database 83212; ...
    handoff-check-bad: budget: FAIL 120 port delays missing in fm_slice_budget_func.sdc, ...

Release 1.1
===========

``make handoff`` and ``make handoff-check`` ran at the end of the
release run of 1.1 (``runs/release_1_1.rst``, ``make -k signoff`` on a
clean checkout of commit ``5e64f06``), and ``make handoff-check-bad``
after it on the same checkout. From that commit on, every hand-off
session (``resolve_sdc.tcl``, ``budget_use.tcl``, ``check_timing.tcl``)
and the flow's report read the extraction once for each corner. Read once,
as in 1.0, the corners were annotated together, and hold at FF came out
3.7 ps worse than in the repair stages and sign-off, which read each
corner: the top's final report gave -0.6 ps on 4 endpoints on run E's
layout, and +3.1 ps with the reading for each corner. The hand-off SPEF
itself is the same file, the flow's final extraction.

``make handoff`` wrote the 21 files with ``MANIFEST.txt`` (20:31 to
20:48); the top's views were written again first, one corner a session.
The reference registers: ``clk`` budgets of the slice count from
``g_lane[6].u_lane.align_square_q[8]_reg`` (``func``) and
``u_seq.tag_rd_ptr_q[0]_reg`` (``shift``), of the top from
``u_xbar.channel[57]_reg`` and ``u_merge.second_key[62]_reg``, and
``ring_clk`` budgets from ``u_ring.stage_role[19]_reg``. With the
reading for each corner, the slice's ``func`` reference moved from
``u_seq.cur_slot_q[2]_reg``, since the mean arrival at FF changed.

``make handoff-check`` passed every check (views, merged GDS, the four
SDCs against the flow's SDC, the budgets read on the slice alone, and the
top with the slice models against the flat timing of the same call,
``runs/flat_timing_release_1_1.txt``)::

    PASS func ss setup against flat timing: with the slice models 44.8 ps, flat 36.3 ps over the top and the boundary (inside the slices 9.5), difference +8.5 ps, allowed 20; across a slice boundary 121.4 ps with the models
    PASS func ff hold against flat timing: with the slice models 3.1 ps, flat 3.1 ps over the top and the boundary (inside the slices 14.0), difference +0.0 ps, allowed 5; across a slice boundary 28.1 ps with the models
    HANDOFF CHECK PASS, logs in build/handoff_check/good

====== ================= ================= ================= ============ ========
Mode   Check             Slice models      Flat timing       Difference   Allowed
====== ================= ================= ================= ============ ========
func   setup at SS       +44.8             +36.3             +8.5         20
func   hold at FF        +3.1              +3.1              0.0          5
shift  setup at SS       +561.1            +561.1            0.0          20
shift  hold at FF        +3.1              +3.1              0.0          5
====== ================= ================= ================= ============ ========

The comparison takes the worst slack over the top's own paths and the
paths across a slice boundary: +44.8 ps with the models, the figure of
flat timing's worst path at the top (a clock gate enable in
``u_engine0``), and +36.3 ps in flat timing, across a boundary
(``scan_in[0]`` into ``u_slice0``). Across the
slice boundaries alone the models read +121.4 ps and flat timing +36.3
ps in ``func`` setup at SS, 85.1 ps apart; the check does not compare
that class on its own. The gap is the model's scalar check at an ideal
input slew (``runs/flamenco_fm_eco_drive.rst``): a chip that times the
block with the models must keep that margin at the slice inputs that
feed hold cells, the scan inputs above all.

Timing of each level with its hand-off files (ps, flow SPEF read for
each corner, SS for setup and FF for hold; the flow's SDC gave the same
figures):

=============== ====== ============= ============ ============ =============
Level           Mode   Setup SS      Hold SS      Setup FF     Hold FF
=============== ====== ============= ============ ============ =============
fm_slice        func   +9.5          +29.0        +291.3       +14.0
fm_slice        shift  +5671.1       +36.9        +5801.9      +5.3
flamenco_fm     func   +44.8         +15.8        +250.0       +3.1
flamenco_fm     shift  +561.1        +28.8        +840.5       +3.1
=============== ====== ============= ============ ============ =============

The top's use of the slice budgets in ``func``
(``build/handoff/work/budgets_func.txt``):

============================ ====== ===== ============ ============ ========== ========
Group                        Dir    Pins  Budget (ps)  Latest (ps)  Hold (ps)  Within
============================ ====== ===== ============ ============ ========== ========
Writes                       in     268   0 to 600     263.7        6.5        yes
Write credit                 out    1     0 to 600     207.1        -27.2      yes
Requests                     in     23    0 to 600     224.3        11.8       yes
Request credits              out    2     0 to 600     200.3        -6.8       yes
Returns                      out    55    0 to 600     169.9        15.7       no
Reset                        in     1     0 to 600     238.6        49.4       yes
Scan inputs                  in     4     0 to 600     755.5        25.0       no
Scan outputs                 out    2     0 to 600     527.1        20.9       no
============================ ====== ===== ============ ============ ========== ========

The slices' registers are clocked at 503.6, 522.2, 521.8 and 525.5 ps at
SS and 313.0, 324.2, 321.5 and 325.7 ps at FF (``u_slice0`` to
``u_slice3``). In ``shift`` the scan inputs arrive at 4,209.7 ps and the
scan outputs need 4,971.6 ps, against 4,000.

``make handoff-check-bad`` caught all five of its cases (21:00 to
21:02)::

    handoff-check-bad: views: FAIL abstract fm_slice pin names: 358 pins, not in the abstract ['ret_valid']
    handoff-check-bad: timing: FAIL build/handoff_check/bad/timing/flamenco_fm_func.sdc line 1: source is not a plain SDC command
    handoff-check-bad: compare: FAIL func ss setup against flat timing: with the slice models 44.8 ps, flat 5000.0 ps over the top and the boundary (inside the slices 9.5), difference -4955.2 ps, allowed 20; ...
    handoff-check-bad: gds: FAIL fm_slice instances: 0 instances of 0 cells, database 82914; ...
    handoff-check-bad: budget: FAIL 120 port delays missing in fm_slice_budget_func.sdc, ...

Release 1.0 build
=================

``make handoff`` and ``make handoff-check`` ran in the second call of the
release run (``runs/release.rst``, clean checkout of commit ``aa03a09``),
on the final databases of that build, and ``make handoff-check-bad``
after them. ``make handoff`` wrote the 21 files into ``build/handoff``
with ``MANIFEST.txt``; it first wrote the top's views again from the
final database with the threshold swaps, one corner a session. The
reference registers of the top changed with its layout: ``clk`` budgets
count from ``u_merge.best_key[287]_reg`` (``func``) and
``u_xbar.waiting[174]_reg`` (``shift``), ``ring_clk`` budgets from
``u_ring.stage_role[18]_reg``; the slice's are as below.

``make handoff-check`` failed on one comparison and passed every other
check (views, merged GDS, the four SDCs against the flow's SDC, the
budgets read on the slice alone)::

    FAIL func ss setup against flat timing: with the slice models 41.9 ps, flat -6.6 ps over the top and the boundary (inside the slices 9.5), difference +48.5 ps, allowed 20; across a slice boundary 111.5 ps with the models
    PASS func ff hold against flat timing: with the slice models -0.6 ps, flat -4.3 ps over the top and the boundary (inside the slices 14.0), difference +3.7 ps, allowed 5; across a slice boundary 18.5 ps with the models

=============== ====== ============= ============ ============ =============
Level           Mode   Setup SS      Hold SS      Setup FF     Hold FF
=============== ====== ============= ============ ============ =============
fm_slice        func   +9.5          +29.0        +297.4       +9.9
fm_slice        shift  +5671.1       +36.9        +5805.8      +4.2
flamenco_fm     func   +41.9         +15.2        +270.1       -0.6 (4)
flamenco_fm     shift  +555.2        +25.1        +850.1       -0.6 (4)
=============== ====== ============= ============ ============ =============

The figures are on the flow's extraction (the hand-off SPEF), with the
flow's SDC and the hand-off SDC alike. The top's hold at FF misses by
0.6 ps on 4 endpoints there, where sign-off, on its own extraction with
the same slice models, gives +3.0 ps. The flat timing that the top is
compared with is that of the same call (``runs/flat_timing_release.txt``),
which fails.

====== ================= ================= ================= ============ ========
Mode   Check             Slice models      Flat timing       Difference   Allowed
====== ================= ================= ================= ============ ========
func   setup at SS       +41.9             -6.6              +48.5        20
func   hold at FF        -0.6              -4.3              +3.7         5
shift  setup at SS       +555.2            +555.2            0.0          20
shift  hold at FF        -0.6              -4.3              +3.7         5
====== ================= ================= ================= ============ ========

The top's use of the slice budgets in ``func``
(``build/handoff/work/budget_use_func.tsv``):

============================ ====== ===== ============ ============ ========== ========
Group                        Dir    Pins  Budget (ps)  Latest (ps)  Hold (ps)  Within
============================ ====== ===== ============ ============ ========== ========
Writes                       in     268   0 to 600     264.1        2.0        yes
Write credit                 out    1     0 to 600     207.3        -30.6      yes
Requests                     in     23    0 to 600     247.6        6.1        yes
Request credits              out    2     0 to 600     202.6        -8.3       yes
Returns                      out    55    0 to 600     166.5        19.2       no
Reset                        in     1     0 to 600     238.3        44.0       yes
Scan inputs                  in     4     0 to 600     765.3        20.0       no
Scan outputs                 out    2     0 to 600     528.6        16.1       no
============================ ====== ===== ============ ============ ========== ========

The slices' registers are clocked at 505.4, 521.5, 521.2 and 525.2 ps at
SS and 311.8, 321.2, 317.9 and 322.2 ps at FF (``u_slice0`` to
``u_slice3``). The return outputs need 19.2 ps of hold after the mean,
which is the class of the flat hold misses. In ``shift`` the scan inputs
arrive at 4,219.9 ps and the scan outputs need 4,973.1 ps, against 4,000.

``make handoff-check-bad`` caught four of its five cases (views, timing,
gds, budget). The case ``compare`` adds 50 ps to the flat setup figures
of ``func`` at SS and expects the comparison to fail; on this run the
base comparison already failed by 48.5 ps, and the added 50 ps brought
the flat figure within the margin, so the broken input passed. The case
depended on a passing base. After 1.0 (commit ``809f387``) it sets the
flat figures to 5 ns instead; ``make handoff-check-bad-compare`` on the
release build then failed as meant::

    handoff-check-bad: compare: FAIL func ss setup against flat timing: with the slice models 41.9 ps, flat 5000.0 ps over the top and the boundary (inside the slices 9.5), difference -4958.1 ps, allowed 20

Fifth layouts
=============

The hand-off files were written with ``make handoff-files -j3`` and read
back with ``make handoff-check -j3`` and ``make handoff-check-bad -j3``,
on a clean checkout of commit ``3941379``, from the final databases and
views of the fifth slice layout and the fifth top layout in ``build``,
which the sign-off runs of ``runs/fm_slice_signoff7.txt`` and
``runs/flamenco_fm_signoff6.txt`` judged (both SIGNOFF PASS). The top's
views had last been written from its fourth layout, so they were written
again first from the fifth layout's final database and SPEF, one corner a
session (``flow/common/views.tcl`` with ``FLOW_CORNER`` SS, TT and FF).
``make handoff`` itself was not run: its prerequisites would have rerun
both levels' repair stage, whose script changed after the slice's stage
was run (README), and so rebuilt the layouts. The flat timing that the top
is compared with is the fifth layouts' run on the sign-off extractions
(``HANDOFF_FLAT`` set to its summary, figures in
``runs/flamenco_fm_route5.rst``).

Build
=====

``make handoff-files`` took about 6 min and wrote 21 files into
``build/handoff``, listed with their sums in ``MANIFEST.txt``. The
netlists, parasitics, abstracts, models and GDS are copies. The other
files are written as follows.

* The SDC of each mode and level: the flow's SDC read on the final
  database with its parasitics at SS, TT and FF, and written out by
  ``write_sdc`` (``flow/handoff/resolve_sdc.tcl``). The register whose
  clock pin stands for the mean clock arrival is the one nearest the mean
  at all three corners.
* The slice port budgets of each mode: ``flow/handoff/budgets.py`` from
  ``signoff/fm_slice.toml`` and the top's use measured by
  ``flow/handoff/budget_use.tcl`` on the top's database with its own
  hand-off SDC.
* The scan chain lists, traced in the final databases by
  ``flow/handoff/scan_chains.py``.

The reference registers chosen are listed below.

============= ======== ============ ===============================================
Level         Mode     Clock        Reference register
============= ======== ============ ===============================================
fm_slice      func     ``clk``      ``u_seq.cur_slot_q[2]_reg``
fm_slice      shift    ``clk``      ``u_seq.tag_rd_ptr_q[0]_reg``
flamenco_fm   func     ``clk``      ``ld_data[703]_reg``
flamenco_fm   shift    ``clk``      ``u_engine0.u_queue.entry[29]_reg``
flamenco_fm   both     ``ring_clk`` ``u_ring.stage_data[174]_reg``
============= ======== ============ ===============================================

The top's SDC of each mode has 44,376 lines (2.7 MB, since the crossing
bounds name all 10,771 registers by clock) and the slice's 1,100.

The first versions measured the budgets in the session that reads the
flow's SDC, and three of them ran for minutes without a result. ``gdb``
showed the interpreter in ``Tcl_FindCommand``: the budget helper's latency
search and the register collections leave tens of thousands of timing
objects as Tcl commands, and every later query slows down. A path query
through one pin also took about 0.5 s. The measurement now runs in a
session of its own on the hand-off SDC, with one query per slice and
direction. There, a walk back along a path to the slice's clock pin did
not end at first. The walk is now bounded, and the slice's clock is taken
as the capture clock of its ``req_valid`` input, so the measurement takes
under a minute. A first read-back session of the top crashed (signal 11)
when it read path objects after the next query had freed them, and now
reads each query's result at once.

Read-back
=========

Each check reads the hand-off files in a fresh session. ``make
handoff-check`` took about 4 min and ended with ``HANDOFF CHECK PASS``. Its
results are listed below.

================================ ================================================ ========
Check                            What is compared                                 Result
================================ ================================================ ========
Abstracts, models, netlists      Both LEFs against the final databases (outline,  PASS
(``check_views.py``)             class, pin names, directions, layers and
                                 shapes, obstructions); the top netlist linked
                                 to the slice LEF (202,389 instances, as in the
                                 database, 4 slices, no pin unconnected); both
                                 netlists' ports against the LEFs; the six
                                 Liberty models' pins against the LEFs; both
                                 chain lists against the netlist and the scan
                                 flops of the databases (3,103 and 10,771)
Merged GDS (``check_gds.py``)    Cells and layers against both databases, the     PASS
                                 outlines, instance counts, the 14 macro places
                                 and orientations, the slice's own stream within
                                 the merged one
SDC, slice ``func``              Timing with the hand-off SDC against the flow's  PASS
                                 SDC, and the same constraint checks
SDC, slice ``shift``             As above                                         PASS
SDC, top ``func``                As above, and against the flat timing            PASS
SDC, top ``shift``               As above, and against the flat timing            PASS
Budgets, ``func`` and ``shift``  Read on the slice netlist alone, every port      PASS
                                 with both delays, the same constraint checks as
                                 the slice's own SDC
================================ ================================================ ========

Every SDC passed the text check (plain SDC commands, no variable,
expression, file or helper), was read with warnings raised as errors,
and timed exactly as the flow's SDC had in the session that wrote it. The
figures are listed below (ps, flow SPEF, SS for setup and FF for hold).

=============== ====== ============= ============ ============ ============= =====================
Level           Mode   Setup SS      Hold SS      Setup FF     Hold FF       Constraint checks
=============== ====== ============= ============ ============ ============= =====================
fm_slice        func   +9.5          +29.0        +297.4       +9.9          clean
fm_slice        shift  +5671.1       +36.9        +5805.8      +4.2          5,858 unconstrained
flamenco_fm     func   +45.8         +9.7         +269.8       -1.3 (2)      clean
flamenco_fm     shift  +561.4        +11.1        +854.4       +0.3          4,850 unconstrained
=============== ====== ============= ============ ============ ============= =====================

The top's ``func`` hold at FF misses by 1.3 ps on two endpoints (1.4 ps in
all) on the flow's extraction, with the flow's SDC and the hand-off SDC
alike. The sign-off run, on its own extraction with the same slice
models, gave +0.8 ps, and flat timing on the sign-off extractions +0.5 ps.

The unconstrained endpoints in ``shift`` are the registers behind clock
gates. OpenSTA passes no clock through a gate whose test enable is held at
1 by ``scan_mode``, so the flow's own shift SDC leaves them unclocked in
the same way, and the flow's reports release that case analysis. The
hand-off SDC keeps the SDC as written.

Top with the slice models against flat timing
=============================================

The top was timed with the slices' Liberty models and its own SPEF, and
compared with the flat timing of both levels on the sign-off extractions.
The flat figure is the worst slack over the top's own paths and the paths
across a slice boundary, since the models cannot show the paths inside a
slice. The allowed difference was set before the comparison at 20 ps for
setup (1.8% of the period) and 5 ps for hold. It covers the two
extractions (the flow's SPEF here, the sign-off command's in the flat run)
and the model's arcs in place of the slice's first and last stages.

====== ================= ================= ================= ============ ========
Mode   Check             Slice models      Flat timing       Difference   Allowed
====== ================= ================= ================= ============ ========
func   setup at SS       +45.8             +31.3             +14.5        20
func   hold at FF        -1.3              +0.5              -1.8         5
shift  setup at SS       +561.4            +561.4            0.0          20
shift  hold at FF        +0.3              +0.5              -0.2         5
====== ================= ================= ================= ============ ========

With the models, the worst ``func`` setup path across a slice boundary
has 118.8 ps, and the worst hold path across one 24.5 ps. The flat setup
figure over the top and the boundary, 31.3 ps, is a boundary path, which
the models read 14.5 ps more optimistic; the worst flat path of all
(+9.5 ps) lies inside a slice, where the models do not reach.

Port budgets
============

The top's use of the slice budgets in ``func`` is listed below, over all
four slices (``build/handoff/work/budget_use_func.tsv``). The integration
notes give the reading of each column.

============================ ====== ===== ============ ============ ========== ========
Group                        Dir    Pins  Budget (ps)  Latest (ps)  Hold (ps)  Within
============================ ====== ===== ============ ============ ========== ========
Writes                       in     268   0 to 600     278.5        -16.4      no
Write credit                 out    1     0 to 600     234.7        -15.3      yes
Requests                     in     23    0 to 600     265.5        -8.0       no
Request credits              out    2     0 to 600     191.8        -5.2       yes
Returns                      out    55    0 to 600     235.0        11.4       no
Reset                        in     1     0 to 600     249.1        41.4       yes
Scan inputs                  in     4     0 to 600     758.5        32.1       no
Scan outputs                 out    2     0 to 600     527.7        28.1       no
============================ ====== ===== ============ ============ ========== ========

The slices' registers are clocked at 496.4, 559.6, 506.7 and 526.5 ps at
SS against the top's mean of 519.7 ps; ``u_slice1``'s branch ends late,
as the fifth top layout recorded, which gives most of the hold misses.
Each slice chain starts at a top ``scan_in`` port with no register
between, so the scan inputs' path carries both the top port's and the
slice's budget. The budgeting SDC read on the slice netlist alone timed
clean: ``func`` setup +68.3 ps and hold +46.1 ps at SS, +314.4 and +19.3
ps at FF.

Negative tests
==============

``make handoff-check-bad`` (56 s) breaks one input of each
read-back and passes only when the check fails with the expected line.
All five cases passed.

========= ============================================ ==================================================
Case      Broken input                                 Failing line
========= ============================================ ==================================================
views     slice LEF without the pin ``ret_valid``      ``FAIL abstract fm_slice pin names: 358 pins, not
                                                       in the abstract ['ret_valid']``
timing    top ``func`` SDC that sources the budget     ``FAIL ... line 1: source is not a plain SDC
          helper                                       command``
compare   flat summary 50 ps better at the top         ``FAIL func ss setup against flat timing: ...
                                                       difference -35.5 ps, allowed 20``
gds       merged GDS with the slice cell emptied       ``FAIL fm_slice instances: 0 instances of 0 cells,
                                                       database 82914``
budget    ``func`` budgets without the output delays   ``FAIL 120 port delays missing in
                                                       fm_slice_budget_func.sdc``
========= ============================================ ==================================================

A first form of the GDS case, with the slice's cells left in the file as
top cells, failed on the top cell check instead, before the slice checks.
The case now removes them, and the slice checks fail in seven ways. The
two database readers, ``db_facts.py`` and ``scan_chains.py``, were also
given a database that does not exist, and both stopped with ``FAIL
missing input``.

Path classes with the new slice models
======================================

The slice models were then replaced (``runs/slice_model.rst``). A hand-off
written by ``make handoff-files`` at commit ``1bd480e`` from the release
1.1 layouts, with routed slice views written again by the new views
session, was read back by ``make handoff-check -j2`` against the same flat
timing of the release run. It passes (``HANDOFF CHECK PASS``); the views,
the merged GDS, the SDCs and both budget read-backs pass too. The top's
classes with the slice models (ps):

====== ============ ============== ========== ========== =========== ========
Mode   Check        Class          Models     Flat       Difference  Verdict
====== ============ ============== ========== ========== =========== ========
func   setup at SS  top            +44.8      +44.8      0.0         PASS
func   setup at SS  crossing       +38.4      +36.3      +2.1        PASS
func   hold at FF   top            +3.1       +3.1       0.0         PASS
func   hold at FF   crossing       +9.3       +9.7       -0.4        PASS
shift  setup at SS  top            +561.1     +561.1     0.0         PASS
shift  setup at SS  crossing       +5,473.2   +5,481.3   -8.1        PASS
shift  hold at FF   top            +3.1       +3.1       0.0         PASS
shift  hold at FF   crossing       +9.3       +9.7       -0.4        PASS
====== ============ ============== ========== ========== =========== ========

The layouts are those of release 1.1, so these figures show the models,
not a new build. ``make handoff-check-bad -k -j2`` on this hand-off
caught all eight cases (``views``, ``timing``, ``compare``, ``boundary``,
``inside``, ``early``, ``gds`` and ``budget``), each failing with its
expected line.

Not checked
===========

The rule ``make handoff`` with its layout prerequisites was not run (see
above), nor the read-back against ``build/flat/summary.txt`` from ``make
flat-timing``, whose summary of the same extractions was named instead.
The merged GDS holds 194 cells with every shape twice (identical copies,
see the integration notes), which the GDS check reports as a note. The
SRAM cells are empty in the GDS, so no check covers their layout.

Exact lanes
===========

``make handoff`` ran within the build of the exact lanes
(``runs/exact_lanes.rst``) and wrote 24 files with ``MANIFEST.txt``. The
read-back reads flat timing, which failed on the top's ``func`` setup at
SS, so it ran in calls of its own with ``-o`` on both sign-off reports
and on the flat summary. The first failed on the slice's ``shift``
comparison against the flow's SDC::

    FAIL shift ff hold against the flow's SDC: WNS 5.0 ps, TNS 0.0 ps, 0 failing endpoints; flow's SDC 14.6, 0.0, 0

The read-back releases the clock gates' test enable, and the timing
summary that ``flow/handoff/resolve_sdc.tcl`` writes beside each SDC did
not. Commit ``93b87c7`` releases it there too, and the second read-back
passed every check, the keep-out hole of the top abstract among them::

    keepout: KEEPOUT PASS
    PASS func ss setup crossing against flat timing: with the slice models 20.7 ps, flat 19.0 ps, difference +1.7 ps, allowed 20
    PASS func ss setup top against flat timing: with the slice models -34.7 ps, flat -39.6 ps, difference +4.9 ps, allowed 20
    PASS func ff hold top against flat timing: with the slice models 5.2 ps, flat 9.9 ps, difference -4.7 ps, allowed 5
    HANDOFF CHECK PASS, logs in build/handoff_check/good

====== ============ ============== ========== ========== =========== ========
Mode   Check        Class          Models     Flat       Difference  Verdict
====== ============ ============== ========== ========== =========== ========
func   setup at SS  top            -34.7      -39.6      +4.9        PASS
func   setup at SS  crossing       +20.7      +19.0      +1.7        PASS
func   setup at SS  inside         +21.6      +21.6      0.0         PASS
func   hold at FF   top            +5.2       +9.9       -4.7        PASS
func   hold at FF   crossing       +5.2       +6.3       -1.1        PASS
func   hold at FF   inside         +5.0       +5.0       0.0         PASS
shift  setup at SS  top            +553.2     +553.2     0.0         PASS
shift  setup at SS  crossing       +4,685.9   +4,684.8   +1.1        PASS
shift  setup at SS  inside         +8,910.6   +8,910.6   0.0         PASS
shift  hold at FF   top            +5.2       +9.9       -4.7        PASS
shift  hold at FF   crossing       +5.2       +6.3       -1.1        PASS
shift  hold at FF   inside         +5.0       +5.0       0.0         PASS
====== ============ ============== ========== ========== =========== ========

The negative cases (``make handoff-check-bad``, with the new
``keepout`` case) were not run on these files; the keep-out case was run
on small abstracts only.

After the repairs on the routed databases
------------------------------------------

``make handoff handoff-check`` ran again within the call that signed off
the repaired databases (``runs/exact_lanes.rst``, section Repairs on the
routed databases), after flat timing had passed, and wrote the 24 files
again. The read-back passed every check::

    keepout: KEEPOUT PASS
    HANDOFF CHECK PASS, logs in build/handoff_check/good

====== ============ ============== ========== ========== =========== ========
Mode   Check        Class          Models     Flat       Difference  Verdict
====== ============ ============== ========== ========== =========== ========
func   setup at SS  top            +9.5       +4.7       +4.8        PASS
func   setup at SS  crossing       +20.7      +19.0      +1.7        PASS
func   setup at SS  inside         +21.6      +21.6      0.0         PASS
func   hold at FF   top            +5.2       +9.9       -4.7        PASS
func   hold at FF   crossing       +5.2       +6.3       -1.1        PASS
func   hold at FF   inside         +11.0      +11.0      0.0         PASS
shift  setup at SS  top            +553.2     +553.2     0.0         PASS
shift  setup at SS  crossing       +4,685.9   +4,684.8   +1.1        PASS
shift  setup at SS  inside         +8,910.6   +8,910.6   0.0         PASS
shift  hold at FF   top            +5.2       +9.9       -4.7        PASS
shift  hold at FF   crossing       +5.2       +6.3       -1.1        PASS
shift  hold at FF   inside         +11.0      +11.0      0.0         PASS
====== ============ ============== ========== ========== =========== ========

The negative cases (``make handoff-check-bad``) were not run on these
files either.
