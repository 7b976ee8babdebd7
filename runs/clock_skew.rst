.. ==========================================================================
.. clock_skew.rst : register clock skew of both levels, attempts and state
.. ==========================================================================

==================================
Run record: register clock skew
==================================

The specification (section Clock tree targets) holds the register clock
skew of each level to 55 ps at SS, measured on the routed database and
its extraction as the spread between the earliest and the latest register
clock arrival (``make clock-tree``, ``flow/checks/clock_tree.tcl``). The
limit is not met at either level. This record gathers the figures of the
layouts in which the measure was taken, the change that each layout made
to the tree, and what the measure showed. The figures are the measure's
own lines on each layout's final database, as the layout's record gives
them; nothing was measured again for this record.

The sign-off command's ``clocks`` check, which bounds the skew of the
port registers to 5% of the period, passes at both levels on the fifth
layouts: 32.5 ps in the slice and 25.8 ps at the top, against 55.6 ps.

Slice
=====

========== ====================================================== ========= =============== ==========
Layout     Tree                                                   Skew (ps) 5th to 95th     Insertion
                                                                            percentile (ps) delay (ps)
========== ====================================================== ========= =============== ==========
Third      The tree builder's own tree, with a step that split    156.0     317.7-405.8     345.1
           wide clock nets
Fourth     Tree laid out from the floorplan: trunk to the         128.7     304.7-398.0     335.5
           registers' centroid, clock gates there, one tree a
           group, delay buffers on early groups
Fifth      Fourth layout's routed tree through the repair stage:  129.1     305.4-396.9     336.2
           clock-slew buffers and useful-skew delay buffers on
           registers that missed setup
========== ====================================================== ========= =============== ==========

Best figure: 128.7 ps (fourth layout). The fifth layout's extremes are
``g_lane[14].u_lane.align_square_q[23]_reg`` at 289.0 ps and
``g_lane[0].u_lane.query_elem[11]_reg`` at 418.1 ps.

On the placement estimate the fourth layout's tree spread its register
latencies over 27 ps between the 5th and 95th percentiles; routed, the
same tree spreads them over 93 ps. The group means meet after routing as
they did before, so the spread lies inside the groups, on the leaf nets.
The tree is balanced with clock wires estimated on M5, and the router
puts the leaf nets on M4 to M6 with detours around the lane array, so the
estimate misses what the leaves cost. (This reading was not borne out by the probe of release 1.1 below,
which found the leaf nets adding at most 6 ps and the spread between and
inside the clock-gate groups' trees.) The useful skew of the fifth layout
delays a few registers on purpose and widens the spread slightly.

Top
===

========== ====================================================== ========= ==========
Layout     Tree                                                   Skew (ps) Insertion
                                                                            delay (ps)
========== ====================================================== ========= ==========
Third      Trunk of 7 buffers from the ``clk`` port, register     94.1      541.8
           tree, memory and slice clock branches rebuilt toward
           their targets; ``u_slice3``'s pin 61 ps late
Fourth     Three rebuild rounds, delay buffers beside a branch    93.9      548.1
           that stays early; ``u_slice1`` 47.7 ps late
Fifth      Six rounds of the branch step, new grid                108.6     554.3
Empty-      As the fifth, from a new global placement; slice pins  97.6      549.1
folder     within 10.5 ps, one engine memory 27.9 ps late
build
========== ====================================================== ========= ==========

Best figure: 93.9 ps (fourth layout); the build from an empty folder
(``runs/clean_run.rst``) gave 97.6 ps, and is the layout of release 1.0
(``runs/release.rst``), where ``make clock-tree`` measured 97.6 ps and
549.1 ps again after the top's threshold swaps, which touch no clock
cell. The slice of release 1.0 is the fifth slice layout (129.1 ps). At the top a slice counts as its
pin's arrival plus its own latency. In both the fourth and the fifth
layout the latest registers are those of ``u_slice1``, whose branch ended
late (54.5 ps over its target after the sixth round of the fifth layout,
``runs/flamenco_fm_route5.rst``). The branch step rebuilds a branch with
its estimate corrected by the miss of the previous build, and a build may
take another tap, so the correction does not carry over and more rounds
did not help. Keeping the best build of each branch over the rounds is the
next change to the step. It was not made: it changes the top's layout,
and the clean run of the flow that was under way kept the flow's files
as they were.

State
=====

The skew is open at both levels, with the best figures above. The slice
has three layouts whose trees missed the limit for the reasons given; the
top has three, whose changes were all to the branch step. Both
levels meet setup and hold at sign-off with these trees (fifth layouts,
README).

Release 1.1
===========

The release run of 1.1 (``runs/release_1_1.rst``) measured the slice's
layout of 1.0 and the top's layout after the boundary repair, whose
routing kept the clock nets' wires. ``make clock-tree`` gave::

    fm_slice     3103 register clock pins, insertion 336.2 ps (limit 370),
                 earliest 289.0 ps, latest 418.1 ps, skew 129.1 ps (limit 55)
    flamenco_fm  10415 register clock pins, insertion 549.8 ps (limit 555),
                 earliest 489.6 ps, latest 586.9 ps, skew 97.3 ps (limit 55)

No change to either tree was made for 1.1; the skew stays open with
these figures and the attempts above.

Where the skew lies in release 1.1
----------------------------------

A probe after the release run of 1.1, run by hand and not a make target: a copy of the first lines of
``flow/checks/clock_tree.tcl`` (the same database, SPEF, SDC and SS
corner as ``make clock-tree``) that lists, for every clock buffer that
drives register clock pins, its output arrival and the earliest and
latest arrival at its sinks, grouped by the clock net's name. The
figures below are its own (``arrival_max_rise``, ps).

Slice (3,103 registers, 321 driving buffers). The leaf nets add 0.1 to
6 ps; the spread is above the leaves:

============ ======== ========= ============================ ==============
Group        Leaves   Registers Leaf buffer output, mean     Sinks
============ ======== ========= ============================ ==============
free         42       415       307.2                        299.5 - 335.5
``gate_4``   4        43        325.2                        325.2 - 327.4
``gate_1``   27       267       326.7                        320.5 - 332.5
``gate_0``   165      1,604     327.6                        289.0 - 361.0
``gate_2``   26       256       331.6                        325.5 - 339.6
``gate_3``   54       512       389.1                        353.4 - 418.1
============ ======== ========= ============================ ==============

``gate_3`` is the tree of ``u_beat_gate``: the beat registers
``desc_beat[*]`` and the lanes' ``query_elem`` registers, spread over
the whole lane array. Its gate is clocked at 173.9 ps, behind the delay
buffers ``clkdelay_8`` and ``clkdelay_19`` (``u_tree_gate`` at 128.9 ps,
behind one), and below the gate two
branch stages take 79.1 and 79.5 ps each on 38.1 and 11.1 fF, so its
leaves end 60 ps after the other groups' on average and spread over 63
ps among themselves. ``gate_0``'s leaves lie within 322.3 and 334.0 ps
from the 5th to the 95th percentile; its extremes are one register
driven alone by a branch buffer (``clkbuf_4_15__f_clknet_gate_0``, 289.0
ps, the level's earliest register) and three small leaves at 356 to 358
ps. Shifting ``gate_3`` by arithmetic on these figures: 30 ps earlier
gives 99.1 ps of skew, 60 ps earlier 72.0 ps, which is then the spread of
the other groups (289.0 to 361.0 ps). The next change in the slice is
therefore the beat group's tree: shorter branches with more leaf buffers,
and its gate's delay set against the routed arrival of the others.

Top (10,415 register clock pins). The main register tree (``clk_regs``,
6,041 registers) spans 534.4 to 586.9 ps, 52.5 ps. The early registers
are the engines' pipeline groups (``pipe_clk``, 325 registers each):
489.6 to 503.8 ps in ``u_engine1`` and 501.6 to 518.3 ps in
``u_engine0``; the other gated groups of ``u_engine1`` start at 516.2
ps, those of ``u_engine0`` at 546.4 ps. The top's skew of 97.3 ps is
thus the engines' gated groups, about 45 ps early for the pipeline
groups and about 18 ps earlier in ``u_engine1`` than in ``u_engine0``,
against the main tree. Delay ahead of those gates, set against the
routed arrivals, is the next change at the top.

Neither change was made: both move clock nets of routed layouts, and a
top whose slice or own tree changes is routed again (about five hours
with the boundary repair), which was not done for 1.1.

Fourth attempt: delay set from routed arrivals
==============================================

This attempt acts on the probe's findings at both levels. It changes the
slice's tree stage and adds a stage that sets clock delays from the
arrivals of the routed database at each level. The slice was built again
from its tree stage, on the release 1.1 placement, with the flow of
commit ``1f343b2`` (the swap stage's last change came after its tree and
routing had run, which it does not touch), and the sign-off command was
run on it. The top's new stage was run on a copy of the release 1.1 top
after its threshold swaps (``5_3_eco.odb``), and its detailed route was
not finished (below). All figures are at SS, from
``flow/checks/clock_tree.tcl`` unless a table says otherwise.

Changes to the flow
-------------------

The tree stage of the slice (``flow/common/cts_gates.tcl``) now moves
registers that the tree builder leaves on branch nets, and the registers
of leaves under six registers, to the nearest leaf of their own group
(28 registers, 8 buffers removed). The beat gate's tree
(``cts_wide_gates``) has its leaves split in two (51 leaves) and a
repeater every 40 um along its branches (100 repeaters), since the
builder takes one set of clusters a run and stops on its delay tables
when it is run a second time (CTS-0065). The memory branches of both
levels keep the best of their builds over the rounds of the branch step,
and a branch with no L-shaped path clear of the macros takes one whose
points are pushed out of them (``flow/common/cts.tcl``).

The new stage (``flow/common/clock_balance.tcl``) reads the routed
database and its extraction, groups the register clock pins by leaf
driver and clock gate, and sets a target: the 90th percentile of the
group in which the median register lies, lowered until the predicted mean
insertion delay stays within ``balance_insertion_ps``. A late gate moves
up the delay buffers ahead of it, and an early gate gets delay cells
ahead of its clock pin. A leaf more than 4 ps early gets up to four delay
cells ahead of its driver, each measured in place on one leaf (BUFx2 in
three thresholds and BUFx4 RVT, 7 to 30 ps in the slice). The driver of a
leaf more than 4 ps late takes its SLVT twin, which needs no routing. The
stage then legalizes only its new cells, destroys the wires of the nets
that it changed and routes them globally. Only the top routes them in
detail in the stage, since the slice's routed repair routes every signal
net again after it.

Extraction re-encodes the wires of the database that it reads. On a trial
of the stage that extracted its own input and then routed the changed
nets, the detailed router reported 465,480 violations after its first
pass, against 221 with the extraction taken in a session of its own
(``flow/common/extract.tcl``), which the stage now does.

The slice's routed repair (``flow/common/eco.tcl``) routes again when nets
come without wires, and its useful skew keeps a register within 50 ps of
the earliest or no later than the latest register. A new slice stage
after it (``5_4_swap``, ``flow/common/eco_swap.tcl``) mends setup by swaps
to lower thresholds on failing paths and on the launching register's
clock branch, and then hold by the top's swaps to higher thresholds,
without routing.

Slice
-----

The table below compares release 1.1 with the slice built here.

=================================== ==================== ====================
Figure                              Release 1.1          This attempt
=================================== ==================== ====================
Skew                                129.1 ps             136.1 ps
Earliest, latest register           289.0, 418.1 ps      324.4, 460.5 ps
5th to 95th percentile              305.4 to 396.9 ps    327.6 to 372.4 ps
Insertion delay (limit 370)         336.2 ps             344.8 ps
Hold cells after the tree           1,780                1,799
Hold cells routed                   3,474                3,219
Routed cells (fill, decap and taps  40,580               40,714
apart)
Setup / hold WNS, ``func``, flow    +9.5 / +14.0 ps      +0.8 / +1.4 ps
report
Sign-off                            PASS (28)            FAIL (electrical)
=================================== ==================== ====================

The sign-off command fails the slice on the slew of one repair buffer's
net (``wire15709``, 78 loads), 346 ps at FF and 324 ps at TT against
320 ps on a first run. The swap stage then gave the buffer its SLVT twin,
the largest cell of its footprint, which brought TT within the limit and
FF to 343.9 ps only; splitting the net needs routing, which was not done.
Every other check passes, with setup at +0.8 ps and hold at +1.4 ps:

    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 29 pins over; worst _46780_/A1 0.3439 ns (at most 0.32)

The cell counts are from ``flow/checks/buffer_counts.py``. The tree stage
left 1,799 hold cells, and 3,219 remain routed, 255 fewer than in release
1.1, with the 5th to 95th percentile spread at 44.8 ps against 91.5 ps.
On which hold paths the difference lies (the scan shift paths, for
example) was not traced.

Routed before the new stage, the tree spread from 302.1 to 457.4 ps
(5th to 95th percentile 307.3 to 349.7 ps). The stage took 20.7 ps of
delay out ahead of the beat gate and 12.6 ps ahead of the hold gate, put
a BUFx2 ahead of the load gate, delayed 210 leaves and gave 90 late leaf
drivers their SLVT twins (331 cells added, 2 removed, 394 clock nets
routed again):

    balance: routed   3103 registers, mean 330.6, 302.1 to 457.4 ps (skew 155.2), 5th to 95th 307.3 to 349.7 ps
    balance: target 337.4 ps, predicted mean 337.9 ps

Routed, the groups lie as follows.

==================== ========= ============ ============ ========= =============
Group                Registers Earliest     95th         Latest    Over 380 ps
                               (ps)         percentile   (ps)
==================== ========= ============ ============ ========= =============
free                 415       329.5        362.7        363.6     0
``u_acc_gate``       43        330.9        332.9        333.1     0
``u_ld_in_gate``     267       331.5        337.5        341.2     0
``u_hold_gate``      256       336.6        349.7        350.5     0
``u_tree_gate``      1,610     324.4        343.6        460.5     26
``u_beat_gate``      512       337.0        396.6        454.8     94
==================== ========= ============ ============ ========= =============

The early tail is gone (the earliest register is 35 ps later than in
release 1.1) and the four small groups lie within 40 ps. The skew is set
by two things. The beat gate's repeaters gave some branch stages of the
routed tree 70 ps on 24 um of wire (``clknet_split_70``, 212 ps of slew at
``clkbuf_split_71``), so about 90 beat registers end 30 to 110 ps after
the rest; why that wire is so slow was not traced. The routed repair
then clocked 26 registers of the tree gate later by useful skew, up to
460.5 ps: it timed the stage's changed clock nets, which had no wires
yet, on estimates, so its picture differed from the routed result (setup
-26.4 ps and hold -11.6 ps routed, mended by the swap stage). Moving a
late leaf up its branch's repeaters was tried in the stage and dropped:
the wire to the new tap, estimated at 1 ps/um, made the leaf 40 ps later
than before on the estimate.

Top
---

The stage was run on a copy of the release 1.1 top after its threshold
swaps, against the routed slice views of release 1.1. It put two delay
cells ahead of each engine's pipeline gate (``u_engine1`` 42.4 ps early,
``u_engine0`` 32.0 ps), delayed 37 leaves and gave 672 late leaf drivers
their SLVT twins (41 cells, 47 clock nets). Its target is 540.2 ps, below
the registers' 90th percentile (564.2 ps), because the mean insertion
delay must stay within 552 ps.

Its detailed route of the 47 nets had reached 60% of its first pass
over the top after about 40 minutes at four threads (2,973 violations),
and was stopped. The stage was then run again without its detailed
route, and the figures after it are those of the placed cells:
``clock_tree.tcl`` read the input's extraction, in which the 41 new nets
have no parasitics and the six nets whose loads changed keep their
routed ones, and the stage's own figure adds placement estimates for the
new nets. The table below compares them with the
input.

=================================== ==================== ====================
Figure                              Input (``5_3_eco``)  After the stage,
                                                         unrouted
=================================== ==================== ====================
Skew, ``clock_tree.tcl``            97.6 ps              61.2 ps
Earliest                            488.7 ps             518.5 ps
                                    (``u_engine1``)      (``u_slice0`` clock
                                                         pin with its latency)
Latest                              586.3 ps             579.7 ps
5th to 95th percentile              505.9 to 575.6 ps    536.3 to 571.9 ps
Insertion delay (limit 555)         549.1 ps             547.4 ps
Registers alone (stage's figure)    488.7 to 586.3 ps    531.9 to 579.7 ps
                                                         (47.8 ps)
Setup / hold WNS, ``func``          +41.9 / +3.0 ps      +21.0 / +0.8 ps
Setup / hold WNS, ``shift``         +555.2 / +3.0 ps     +554.8 / +0.8 ps
Hold cells                          5,482                5,482
Routed cells (fill, decap and taps  58,260               58,301
apart)
=================================== ==================== ====================

The timing is from ``flow/common/report.tcl`` on the same parasitics.
Release 1.1's own measure on its final database was 97.3 ps. The hold
cells are those of the input, since the stage adds none; the boundary
repair and the stages after it were not run on the result.

With the engines' groups moved, the top's registers span 47.8 ps, and
the earliest clock is that of ``u_slice0`` (518.5 ps), whose branch the
tree stage sets; the stage leaves block and memory branches alone. The
registers' span is bounded by the insertion limit: the main tree reaches
579.7 ps, and moving every register up to it would take the mean well
over 555 ps.

State after this attempt
------------------------

The attempt's flow (the tree changes, the balance stages at both levels,
the slice's swap stage and the changes to the routed repair) stands at
commit ``e2443a6`` and was not taken into the default flow, which keeps
the trees of release 1.1. The slice it built fails sign-off: the
``electrical`` check finds one repair net (``wire15709``, a buffer with
78 loads) at 343.9 ps of slew at FF against 320 ps, and its setup and
hold in the flow's report (+0.8 and +1.4 ps) are thinner than release
1.1's. The top's stage has no routed figure, and its detailed route of 47
nets had not finished its first pass after 40 minutes. The one change
kept is the tree stage's stamp, which now names ``cts_gates.tcl``, the
script that builds the slice's gated trees.

The skew is still open at both levels. The slice's best figure stays
128.7 ps (fourth layout); this attempt gave 136.1 ps, limited by the beat
gate's routed repeater stages and the routed repair's useful skew, and
its layout does not pass sign-off (data slew), so release 1.1's slice
stays the signed-off one. The top's stage gave 61.2 ps before its
detailed route, limited by ``u_slice0``'s branch and by the insertion
limit; the routed figure was not measured.

Open: a tree for the beat gate whose routed stages match their estimates
(the split leaves without repeaters were not routed); the detailed route
of the top's stage, whose first pass alone takes over an hour at four
threads; the slice and memory branches at the top, which the stage
leaves to the tree stage; the top's tree stage with the best build of
each branch kept, which was not run, since it would route the top again;
and a routed repair of the slice that times the changed clock nets on
their routes.

Release 1.2
===========

The release run of 1.2 (``runs/release_1_2.rst``, ``make -k -j2
signoff`` from an empty folder at commit ``2ebda73``) built both levels
anew with the trees of release 1.1 (the fourth attempt is not in the
default flow). ``make clock-tree`` gave::

    fm_slice     3103 register clock pins, insertion 344.0 ps (limit 370),
                 earliest 313.3 ps (diff_valid_q_reg), latest 443.0 ps
                 (desc_beat[159]_reg), skew 129.8 ps (limit 55)
    flamenco_fm  10415 register clock pins, insertion 548.4 ps (limit 555),
                 earliest 482.7 ps (u_engine1.u_key.s4_key[11]_reg), latest
                 586.6 ps (u_engine1.g_slice[1].u_cand.g_entry[6].entry_data[10]_reg),
                 skew 104.0 ps (limit 55)

Before (release 1.1) and after (release 1.2), with the hold cells counted
by ``flow/checks/buffer_counts.py`` on the database after the tree's
repair (``4_cts.odb``, run by hand with the script's own command line) and
on the final database (``make size-buffers``):

=================================== ================= ================= ================= =================
Figure                              Slice 1.1         Slice 1.2         Top 1.1           Top 1.2
=================================== ================= ================= ================= =================
Skew (ps)                           129.1             129.8             97.3              104.0
5th to 95th percentile (ps)         305.4 to 396.9    320.6 to 399.7    506.4 to 576.5    502.9 to 582.4
Insertion delay (ps)                336.2             344.0             549.8             548.4
Hold cells after the tree           1,780             1,769             5,468             5,765
Hold cells, routed                  3,474             3,335             5,573             5,778
Cells routed (fill, decap, taps     40,580            40,398            58,352            58,497
apart)
=================================== ================= ================= ================= =================

The top's 1.1 figures after the tree are those of its build from an
empty folder (release 1.0's placement and tree, which 1.1 kept; its percentiles from the clock measure's log of the 1.1 run); its
routed 1.1 count includes 91 boundary delay cells of the stage that 1.2
leaves out. No change to either tree was made, so the figures move only
with the new slice budgets and models: the slice's registers are clocked
7.8 ps later on the mean, and its latest register (the beat group's
``desc_beat[159]_reg``) 24.9 ps later than 1.1's latest. The skew stays
open at both levels with the best figures and limits of the sections
above.

Build of the exact lanes
========================

The build of the exact lanes (``runs/exact_lanes.rst``) changed neither
tree's scripts. Its slice is larger (72,939 routed cells, 5,007 registers,
199.176 x 150.660 um) and its top die too (491.076 x 368.280 um). The
clock measure (``make clock-tree``)::

    fm_slice     5007 register clock pins, insertion 372.6 ps (limit 370),
                 earliest 342.7 ps (g_lane[14].u_lane.query_elem[8]_reg),
                 latest 418.6 ps (u_seq.hold_addr_q[1]_reg),
                 5th to 95th percentile 358.1 to 393.4 ps, skew 75.9 ps (limit 55)
    flamenco_fm  10415 register clock pins, insertion 596.1 ps (limit 555),
                 earliest 539.5 ps (u_engine0.u_key.double_exp[2]_reg),
                 latest 642.8 ps (u_engine1.g_slice[0].u_cand.g_entry[0].entry_data[2]_reg),
                 5th to 95th percentile 551.9 to 623.0 ps, skew 103.3 ps (limit 55)

=================================== ================= ================= ================= =================
Figure                              Slice 1.2         Slice, exact      Top 1.2           Top, exact
=================================== ================= ================= ================= =================
Skew (ps)                           129.8             75.9              104.0             103.3
5th to 95th percentile (ps)         320.6 to 399.7    358.1 to 393.4    502.9 to 582.4    551.9 to 623.0
Insertion delay (ps)                344.0             372.6             548.4             596.1
Hold cells, routed                  3,335             3,998             5,778             5,803
Cells routed (fill, decap, taps     40,398            72,939            58,497            58,992
apart)
=================================== ================= ================= ================= =================

The hold cells after the tree were not counted for this build. The
slice's skew fell by 54 ps, for causes that were not examined, and its
insertion delay is 2.6 ps over its limit. The top's
insertion delay grows with the die, 47.7 ps over the limit that was
derived for the smaller die's 260 um of branch to the farthest slice pin.
The skew stays open at both levels (``signoff/pending``, row
``clock-tree``).
