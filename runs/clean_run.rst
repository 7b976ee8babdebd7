.. ==========================================================================
.. clean_run.rst : both levels built by make from an empty build folder
.. ==========================================================================

=====================================
Run record: build from an empty folder
=====================================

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
+15.1 ps and hold at +10.1 ps after its repair. Detailed routing started
at 18:59.
