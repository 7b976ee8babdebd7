.. ==========================================================================
.. clean_run.rst : both levels built by make from an empty build folder
.. ==========================================================================

======================================
Run record: build from an empty folder
======================================

Both levels were built by make from an empty build folder, on a clean
checkout of commit ``3941379``, at the flow's fixed 8 threads. The
targets of ``make signoff`` were run in their dependency order, by hand in
three steps, so that the two levels could run side by side:

1. ``make cts-views-fm_slice`` (the slice through its tree and its
   clock-tree views) beside ``make build/flamenco_fm/1_synth.v``.
2. ``make signoff-fm_slice`` (the slice to GDS, its views and its
   sign-off run) beside ``make build/flamenco_fm/6_final.odb`` with the
   slice's stages of step 1 taken as built (``make -o``).
3. ``make final-flamenco_fm views-flamenco_fm check-power-sources``, then
   ``make signoff-flamenco_fm`` (with the slice's run of step 2 taken as
   made) beside the project's own checks and ``make handoff``, and after
   the top's sign-off run ``make flat-timing flat-timing-bad
   handoff-check``, which read its extraction.

Slice
=====

Stage start times (stamps) and the sign-off run's end:

=========================== ========
Stage                       Start
=========================== ========
Synthesis                   17:54
Floorplan, scan, grid       17:56
Placement                   17:57
Scan stitching, tree        18:04
Global routing              18:13
Detailed routing            18:40
Repair on the routed        19:29
database
Final, GDS, reports, views  20:21
Sign-off run                20:25
Sign-off verdict            20:42
=========================== ========

Every slice database up to the final one, the final netlist, the LEF
and the SS model are byte for byte those of the fifth slice layout, whose
repair stage had been run outside make at 5 threads: the stage gives the
same database at 8. The SPEF differs only in its date line; the GDS has
the same size, and 1,194 of its bytes differ, all in its first 2.1 MB
(not decoded; the structure headers there carry dates). The sign-off run
(``runs/fm_slice_signoff8.txt``) gave the same verdict and figures as
that layout's (``runs/fm_slice_signoff7.txt``)::

    SIGNOFF PASS fm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +9.5 ps at SS and hold +14.0 ps at FF in ``func``; power 53.53 mW.

Top
===

The top's synthesis and floorplan databases are byte for byte those of
the fifth top layout. Its global placement is not: the timing-driven
step inserted 1,979 buffers where the fifth layout's had 1,978, and the
layouts part from there. A second run of the stage on the same floorplan
database, at 8 threads, gave a database byte for byte equal to this
run's, so the stage repeats. The inputs that its stamp covers are the same
as the fifth layout's, so the input that differed then is not found.

The tree step brought every slice clock pin within 10.5 ps of its target
after six rounds (``u_slice1`` 265.3 ps against 263.2 ps), where the
fifth layout left ``u_slice1`` 54.5 ps late. Repair after the tree
inserted 5,468 hold cells. Global routing had no overflow, with setup at
+15.1 ps and hold at +10.1 ps after its repair. Detailed routing ran
from 18:59 to 22:05 and reached zero violations in eight passes (20,082,
2,429, 1,430, 26, 3, 2, 2 and 0), beside the slice's routing, repair and
sign-off for its first two hours. The repair stage, which only reports at
the top, read setup +41.9 ps and hold -3.95 ps on the flow's extraction,
and the flow's final report, which reads the SPEF once for both corners,
-7.4 ps.

.. image:: flamenco_fm_clean.png

The picture is the final database's, with the slices as blocks.

Make ran the top's repair stage and final stage again on the calls of
step 3, although no input had changed. The repair stage's cause was
found: in its report-only mode it copies its input, date included, so
make took its result as older than its stamp every time. The rule now
dates its result (commit ``10079ed``, after this run). Why the final
stage also ran again on the second call, with the repair result dated
and taken as made, was not found. Both stages give the same database
again, so the result is unchanged, but two makes started side by side in
step 3 had begun the same stage at once and were stopped, and step 3 was
run again with the layout files taken as made (``make -o``).

Sign-off of the top
===================

``make signoff-flamenco_fm`` (``signoff run signoff/flamenco_fm.toml
--record``) on this build fails on slack: hold at FF misses by 4.0 ps on
27 endpoints, 54.1 ps in all, in both modes::

    FAIL  slack        34 of 36 items passed, 442 s
            fail hold/func/FF: -0.003952 ns (at least 0), tw_data[207]_reg/QN to u_engine1.g_tree[1].u_leaf.u_ram/wd_in[15]; 27 of 23614 endpoints miss, by 0.05413 ns in all

Every other check passed, DRC too (3,894 s, the long pole). The
run's verdict line (``runs/flamenco_fm_signoff7.txt``)::

    SIGNOFF FAIL flamenco_fm (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The worst paths end at the write data pins of one engine memory,
``u_engine1.g_tree[1].u_leaf.u_ram``. Its clock pin is 27.9 ps after its
target at SS in the tree step (544.2 ps against 516.3 ps), since the
branch step's rounds did not bring that branch back, and the write data
come from top registers clocked on time through one inverter. The
memory's 50 ps hold time then leaves too little at FF (-4.0 ps in
sign-off, -7.4 ps in the flow's report below)::

     Delay   Time   Description
    -------------------------------------------------------
       0.0    0.0   clock clk (rise edge)
     290.8  290.8   clock network delay (propagated)
       0.0  290.8 ^ tw_data[207]_reg/CLK (SDFHx1_ASAP7_75t_L)
      30.1  320.9 ^ tw_data[207]_reg/QN (SDFHx1_ASAP7_75t_L)
      20.7  341.6 v _47684_/Y (INVx1_ASAP7_75t_R)
       1.6  343.2 v u_engine1.g_tree[1].u_leaf.u_ram/wd_in[15] (fakeram_256x64)
            343.2   data arrival time
    
       0.0    0.0   clock clk (rise edge)
     308.6  308.6   clock network delay (propagated)
       8.0  316.6   clock uncertainty
     -15.9  300.6   clock reconvergence pessimism
            300.6 ^ u_engine1.g_tree[1].u_leaf.u_ram/clk (fakeram_256x64)
      50.0  350.6   library hold time
            350.6   data required time
    -------------------------------------------------------
            350.6   data required time
           -343.2   data arrival time
    -------------------------------------------------------
             -7.4   slack (VIOLATED)

The lines are the flow's final report, which reads the SPEF once for
both corners. Hold repair after
the tree and at global routing had left hold at +10.1 ps or more on the
estimated wires; the routed wires took the rest. The repair stage on the
routed database would mend them with delay cells, but at the top it only
reports, since a change there routes every signal net again (about three
hours). Routing only the changed nets again is the next step for it.

Own checks
==========

Beside the top's sign-off run, ``make -k`` ran the project's own checks on
this build, with the layout files taken as made (``make -o``):

================================ ===========================================================
Check                            Result
================================ ===========================================================
Layout checks, both levels       ``FLOORPLAN PASS`` at both; SLVT 13.1% (slice) and 6.7%
                                 (top); channels 5.832 um; all chains complete
Negative layout cases            ``BAD INPUTS PASS``
Scan shift, both levels          ``SCAN PASS`` at both (2 slice chains, 8 top chains)
Broken-chain cases               both fail as meant
Four-state reset simulation      ``fourstate: PASS``, 1,822 ``clk`` and 200 ``ring_clk``
                                 cycles, 0 errors; both negative cases caught
Clock tree measure               ``clock tree: FAIL`` at both levels: slice skew 129.1 ps,
                                 insertion 336.2 ps; top skew 97.6 ps (488.7 to 586.3 ps),
                                 insertion 549.1 ps; limits 55, 370 and 555 ps
Clock measure negative cases     both caught (limits, missing SPEF)
================================ ===========================================================

Flat timing (``make flat-timing``) and the hand-off read-back on this
build were not run: they read the top's sign-off extraction, which came
too late for them in this session. The hand-off files of this build were
not written.

Release run on this build
=========================

The build folder of this record then served the release run
(``runs/release.rst``): ``make signoff`` on a clean checkout of commit
``aa03a09`` reran the top's repair stage, now threshold swaps
(``runs/flamenco_fm_eco.rst``), which mended the hold misses above, and
both levels gave SIGNOFF PASS. Flat timing and the hand-off read-back
were run there on this build's layouts.
