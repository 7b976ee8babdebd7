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
