.. ==========================================================================
.. slice_model.rst : slice timing models that hold at the boundary
.. ==========================================================================

====================================================
Run record: slice timing models true at the boundary
====================================================

The top is implemented, signed off and handed over with the slice's
Liberty models. Up to release 1.1 they were ``write_timing_model``'s
output as written, and across the slice boundaries alone they read 81 ps
better than flat timing in ``func`` setup at SS. The top hid the gap with
a stage that routed every signal net again after routing
(``5_4_eco_route``, runs/flamenco_fm_eco_route.rst). This record gives
the causes, the new models and their comparison with flat timing.

Cause
=====

Hand-run sessions on the slice of release 1.1 (final database and
extraction, one corner a session) found three properties of the model:

* Every input check is a scalar taken at an ideal input slew and without
  the slice's derates. At FF the setup check of ``scan_in[0]`` (data
  rising) is -91.0 ps in the model; measured with the derates it is
  -78.3 ps at an input slew of 5 ps and -17.3 ps at 320 ps. The hold
  check is 106.8 ps in the model and 116.8 ps at 5 ps.
* Each clocked output carries one arc, which serves setup and hold
  alike. For ``ret_valid`` at FF the arrival at a 10 fF load is 224.7 ps
  at the earliest and 233.7 ps at the latest, without derates.
* The output arcs already hold the slice's late derate. The model's arc
  of ``ret_valid`` at FF reads 245.8 ps at 10 fF, the latest arrival
  times 1.05, and the top derates the arc again. The same call in a
  session that had not timed the design before gave 232.5 ps, so the arcs
  depend on the session's history and were not used as written.

Fix
===

The views session (``flow/common/views.tcl``) still writes the model
with ``write_timing_model``, and then starts a second session
(``flow/common/view_checks.tcl``) that reads ``func.sdc`` without the
port delays, sets every data input to arrive at the clock's ideal edge
and the uncertainty to zero, and measures:

* the setup and hold check of every input, data rising and falling, at
  the input slews of ``view_check_slews`` (5, 40, 100, 200 and 320 ps,
  the last the kit's limit), with the slice's derates, as the period less
  the setup slack and as the negative hold slack;
* the earliest and latest arrival at every output at a 10 fF load,
  without derates, since the top derates the arcs.

``flow/common/model_tables.py`` then writes two libraries a corner. Both
carry the checks as tables over ``constrained_pin_transition`` and give
every input the kit's 320 ps slew limit. The late model
(``fm_slice_CORNER.lib``) shifts each clocked output arc to the latest
arrival, the early model (``fm_slice_CORNER_early.lib``) to the
earliest. The flow reads the early model with ``read_liberty -min`` after
the late one, at each corner (``flow/common/open.tcl``), so the top's
repairs before routing see the slew at each slice input and the earliest
arrival at each slice output. The sign-off command takes one model a
corner, so its fast corner reads the early model.

The routed slice of release 1.1 gave these shifts of the output arcs:

=========== ===================== =====================
Corner      Late model (ps)       Early model (ps)
=========== ===================== =====================
SS          -28.1 to -12.5        -50.7 to -30.9
TT          -18.0 to -8.9         -34.0 to -21.5
FF          -12.7 to -6.6         -26.2 to -15.8
=========== ===================== =====================

A session of ``view_checks.tcl`` takes 47 s on the routed slice at FF.
It reads the slack at each input port as a property; querying the worst
path from each port and edge gave the same checks within 0.001 ps in
3 min 42 s. The arrivals of the views of the placed slice with its tree,
against which the top is built, lie within -8.1 to +10.3 ps of the routed
slice's at FF and -13.1 to +22.9 ps at SS.

Result
======

The routed top of release 1.1 (final database and its flow extraction,
read once a corner) was timed with the old and the new routed slice
models, and its worst slack into the slice pins and through the slice
outputs compared with the boundary class of flat timing of release 1.1
(``runs/flat_timing_release_1_1.txt``, sign-off's extraction). The
figures below are the worse of the two directions, in ps:

====== ====== ====== ============ ============ ============
Mode   Check  Corner Old models   New models   Flat timing
====== ====== ====== ============ ============ ============
func   setup  SS     117.1        34.1         36.3
func   setup  FF     286.9        229.3        227.1
func   hold   SS     66.5         27.4         29.7
func   hold   FF     28.1         9.3          9.7
shift  setup  SS     5,551.4      5,468.4      5,481.3
shift  setup  FF     4,818.0      4,830.9      5,670.4
shift  hold   SS     66.5         27.4         29.7
shift  hold   FF     28.1         9.3          9.7
====== ====== ====== ============ ============ ============

In ``shift`` at FF the worst setup path runs out of the slices (4,830.9
ps) while the worst in flat timing's boundary class is into them; the
path into the slices reads 5,665.0 ps with the new models. Elsewhere the
new models lie within 2.6 ps of flat timing, and on the safe side but
for setup at FF. The old models were up to 81 ps optimistic in setup and
37 ps in hold.

The old models were read with their late file standing in for the early
one, which gives what they gave before. The sessions were hand-run
copies of the flow's reading (``open.tcl``, mode SDC, extraction per
corner) and are not make targets.

The top built with the new models
=================================

The top's stage ``5_4_eco_route`` left the default flow: the second pass
of threshold swaps (``5_5_eco_swap``) now takes the repair stage's
database. The top was then built again from its floorplan, at commit
``568abf3`` and the flow's 8 threads, against the new views of the
release 1.1 slice with its tree (``make grt-flamenco_fm``, with the slice's
databases and the top's synthesized netlist of release 1.1 taken as made,
``make -o``). The floorplan and scan databases came out as before; the
figures below are the flow's own, on its estimated parasitics:

=============================== ================== ===================
Step                            Release 1.1 build  New models
=============================== ================== ===================
Slice clock pins after the tree 250.9 to 273.2 ps  265.4 to 296.7 ps
                                (target 263.2)     (target 266.3)
Setup after the tree's repair   +22.5 ps           -27.4 ps
Hold after the tree's repair    +14.4 ps           +14.8 ps
Hold cells after the tree       5,468              5,261
Global route, before repair     -31.8 / +6.1 ps    -12.8 / +3.5 ps
Global route, after repair      +15.1 / +10.1 ps   +9.0 / +10.2 ps
Overflow                        0                  0
=============================== ================== ===================

The worst setup path after the tree's repair ends at ``u_slice1/scan_in[0]``,
whose check the model now takes at the slow slew of the long net from the
scan port. Repair at global route brought it to +9.0 ps. The tree step
left ``u_slice2`` and ``u_slice3`` 26 and 30 ps after their target, where
the release 1.1 build had every slice within 12.3 ps.

The detailed route was stopped by the kernel's out-of-memory killer 45
minutes in, at the start of its second pass (12,604 violations after the
first, 13,069 in the release 1.1 build), while other runs held the rest
of the memory. It was not run again, so the top with the new models has
not been routed, and flat timing of such a top has not been measured.

Both levels to global route from an empty folder
================================================

A clean clone of commit ``062befe`` ran ``make ci`` in an empty build
folder (783 s, all eight steps passed). It was then brought to commit
``3929b75``, whose changes are records and the slice's model rules, and
ran ``make -j2 grt-fm_slice grt-flamenco_fm`` in the same folder, at the
flow's 8 threads. The slice's stages from its tree on, and every stage of
the top but synthesis, ran at ``3929b75``. The slice
was thus built with its new port budgets and the top with the new models
of that slice with its tree. The figures are the flow's own, on its
estimated parasitics:

=============================== ===================== =====================
Step                            Release 1.1           This run
=============================== ===================== =====================
Slice, after the tree's repair  +18.1 / +14.9 ps,     +19.5 / +8.0 ps,
(setup / hold)                  1,780 hold cells      572 hold cells
Slice, global route after its   -54.3 / +19.1 ps,     -3.1 / +14.5 ps,
repair                          1,691 hold cells      1,519 hold cells
Top, slice clock pins after the 250.9 to 273.2 ps     251.1 to 273.1 ps
tree                            (target 263.2)        (target 263.5)
Top, after the tree's repair    +22.5 / +14.4 ps,     +20.5 / +14.9 ps,
                                5,468 hold cells      5,765 hold cells
Top, global route after its     +15.1 / +10.1 ps,     +12.1 / +10.3 ps,
repair                          overflow 0            overflow 0
=============================== ===================== =====================

The slice's hold repair after its tree stopped at +8.0 ps, short of its
15 ps margin (``RSZ-0064``), on ``u_seq.cur_row_q[1]_reg/SI``; why it
used 572 cells where release 1.1 used 1,780 for about as many failing
endpoints (2,010 and 2,028) was not traced. Detailed routing and the
later stages were not run in this session.

