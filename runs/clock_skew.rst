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
estimate misses what the leaves cost. The useful skew of the fifth layout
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
