.. ==========================================================================
.. flamenco_fm_eco_route.rst : repairs at the slice boundaries on the routed top
.. ==========================================================================

======================================================
Run record: repairs at the slice boundaries on the top
======================================================

Flat timing of release 1.0 (``runs/flat_timing_release.txt``) missed
setup by 6.6 ps at SS in ``func`` on one path from ``scan_in[4]`` into
``u_slice2``, and hold by 4.3 ps at FF on 26 paths from the slices'
return registers to the crossbar's channel registers. The top with the
slice models read +41.9 and +3.0 ps. This record gives the cause of both
gaps, the stage that repairs them, and its result.

Cause
=====

Both gaps come from the slice's Liberty model, which
``write_timing_model`` builds with one value per arc. The figures below
were read by hand-run sessions on the release build: the top with the
routed slice views (``openroad``, sign-off's parasitics), flat timing of
both netlists (``flow/flat/flat_timing.py`` with a dump of every hold
endpoint under 45 ps, at FF, on the top's sign-off extraction and the
slice's final extraction, which gave the same -4.3 ps on 26 endpoints as
the release check), and the slice alone (``sta``).

*Slew at a slice input.* The model's input pins have no slew limit, so
neither the top's repair nor sign-off's slew check bounds a top net into
a slice. The net from the top's port buffer ``wire1967`` (``BUFx16f``) to
``u_slice2/scan_in[0]`` carries 51.2 fF and reaches the pin with 358 ps
of slew at SS (364.6 ps worst edge), over the kit's 320 ps. No other
slice input is over 250 ps. The model's setup check at that pin is a
scalar taken at an ideal input slew (-103.1 ps, fall), while inside the
slice the pin feeds a hold cell (``HB4xp67``) whose delay grows with its
input slew: 273.6 ps from the pin to the scan flop's ``SI`` in flat
timing, against 69.4 ps in the slice's own view session at FF. The same
path keeps +136.0 ps with the model and -6.6 ps flat.

*Hold at registers that slice outputs feed.* The model's clock-to-output
arc is the latest arrival at the pin, since the model keeps one value:
for ``ret_stamp[5]`` at FF the table starts at 236.7 ps, while the
earliest arrival in the slice alone, without derates, is 212.6 ps. The
top then applies its own early derate to that arc, so hold at the
capturing register reads the latest arrival less 5%. On
``u_xbar.channel[109]_reg`` the model gives +15.1 ps and flat timing
-4.3 ps. Over all 220 top endpoints whose worst hold path starts in a
slice and keeps under 45 ps flat, the model reads 16.9 to 24.7 ps better
than flat timing: up to 20.3 ps on the return outputs and 24.7 ps on the
scan outputs into the top's chains (``req_in_index_q[7]_reg``, the last
flop of a slice chain). Of the endpoints that the model puts at 30 ps or
more, the worst keeps +10.9 ps flat.

The views were already written one corner per session and without an
input driver, which the sign-off command's guide asks for; the two gaps
above are properties of the model itself.

Fix
===

* The routed slice views give every input pin the kit's limit,
  ``max_transition : 320`` (``flow/common/views.tcl``, ``view_input_max_transition``
  in the slice's settings), so sign-off at the top checks the slew at the
  slice pins. The views that the top is implemented against (the slice
  with its built tree) are left as they were, so that the top's stages up
  to the routed database keep their inputs.
* A new stage after the threshold swaps, ``5_4_eco_route``
  (``flow/common/eco_route.tcl``, rules in
  ``flow/flamenco_fm/flamenco_fm.mk``), times the routed top with the
  routed slice's views at SS and FF on the swap stage's extraction. It
  puts a buffer (``BUFx8``, RVT) halfway along each net whose slice input
  is over 300 ps, and a delay cell ahead of every register whose worst
  hold path starts in a slice and keeps under 30 ps: the smallest of
  ``HB1xp67`` to ``HB4xp67`` that lifts it over 30 ps while setup keeps
  10 ps. The margin of 30 ps covers the largest gap measured above (24.7
  ps). Every other cell is locked while the new cells are legalized, and
  the stage fails if any of them moved. The nets that a new cell splits
  lose their wires and are routed again globally. Up to commit
  ``6b1de93`` only those nets were routed again in detail, with the rest
  of the routing kept; that did not converge (runs A to D below). From
  commit ``8f19ae8`` on, every signal net loses its wires after the
  global route and is routed again in detail from its guide, while the
  1,429 clock nets keep theirs, so that the tree's latencies stay as they
  were (``eco_route_all_nets``). The stage's detailed route runs at 14
  threads (``eco_route_threads``, pinned in the settings), since it runs
  alone.
* A second pass of threshold swaps, ``5_5_eco_swap`` (the swap stage's
  script again, on the stage's result, against the routed slice's views),
  mends hold misses that the new routing may bring. The final stage takes
  its result. From commit ``1979bc0`` on, both stages are part of the
  default flow.

Runs
====

Every run below started from the release build's routed top after the
threshold swaps (``build/flamenco_fm/5_3_eco.odb`` and its extraction),
at 8 threads, but for run E's detailed route at 14. The stage's repairs came out the same in each: one slice
input over 300 ps (``u_slice2/scan_in[0]``, 364.6 ps at SS, estimated
122.9 ps after the buffer) and 91 crossing endpoints under 30 ps (15.1
ps at least), all lifted over it with the models (30.1 ps at least): 85
with ``HB1xp67`` and 6 with ``HB2xp67``. Setup at those endpoints stays
above 571 ps. Legalizing the 92 new cells moved them by 1.0 um at most,
and no other cell moved. 184 nets were split (with the listed pins'
nets, 185 in run D and 186 in run E); the worst slack
with their estimates stayed at +41.87 ps (setup, SS) and +3.04 ps (hold,
FF), the figures before the stage, since the worst endpoints lie
elsewhere.

============ ========== =================================================================
Run          Commit     Outcome
============ ========== =================================================================
Hand-run     ``8efa7d3`` The stage's script as committed there, run by hand before the commit. Stopped by hand at 30% of the router's first pass (354 violations), since the make run repeats it.
A            ``8efa7d3`` ``make -k signoff``. The router stopped 34 minutes in, at about 60% of its first pass (621 violations), with ``[ERROR DRT-1231] Pin u_load.beat_data\[241\]_reg/SE does not have access point``. That pin is 20 um or more from every new cell, on a net that the stage had not touched.
B            ``a2262b3`` New cells legalized with one site of padding on each side, and a standalone ``pin_access`` ahead of the router to find pins without access point: it found none, and the router's first pass counted 10,257 violations at 80% (24 minutes, 21 GB). Stopped by hand.
C            ``c50346b`` Padding, no ``pin_access``; on DRT-1231, route the nets with a pin without access point again in the same session. The first pass stopped on the same pin at about 60% (621 violations). The stopped router had left only the new cells without access points, so the retry rerouted the 184 nets again, and its first pass counted 4,342 violations at 30%. Stopped by hand.
D            ``6b1de93`` The pin that runs A and C named is listed in ``flow/flamenco_fm/eco_route_pins.txt``, and its net is routed again with the split nets (185 nets). The router passed that pin: its first pass ended after 39 minutes with 1,006 violations (21.6 GB), its second with 976, and its third stopped at 10% with ``[ERROR DRT-1231] Pin u_engine0.g_slice\[2\].u_cand.g_entry\[8\].entry_data\[3\]_reg/SE does not have access point``, another scan enable pin of an untouched flip-flop, 1 h 42 min after the run's start. That pin is now listed too.
E            ``8f19ae8`` Every signal net routed again from its guide, clock nets kept, 14 threads (both listed pins' nets are among them). 57,270 signal nets lost their wires. The router's passes counted 20,103, 2,538, 1,766, 30, 2, 2 and 0 violations, in 1 h 58 min (peak 27.1 GB); no antenna violation. The whole stage took 2 h 6 min. Routed to the end.
============ ========== =================================================================

The full detailed route of the top in the build from an empty folder
took 3 h 6 min at 8 threads in eight passes, from 20,082 violations after
the first through 2,429 and 1,430 to 26 and then 0 (``runs/clean_run.rst``).
Runs A to D kept the routing of the untouched nets. Their first pass
took 39 minutes, as long as a full pass, and ended with about 1,000
violations, 97% of them metal spacing on M1 and M2; the second pass
cleared 3% of them, where the full route cleared 88% in its own, and
runs A, C and D stopped on scan enable pins of untouched flip-flops, 20
um or more from every new cell, without access point. Which geometry
the router could not mend around the kept wiring was not found: the
stage writes no violation report before it ends. Run E gave up the kept
wiring instead and routed from the guides, as the route stage does; its
passes follow the full route's, at 14 threads in place of 8.

Result of run E
===============

Run E at commit ``8f19ae8``, in the release build (its stages up to the
swap stage unchanged), then the second swap pass, the final stage,
``signoff run signoff/flamenco_fm.toml --record`` (59 min) and ``make
flat-timing FLAT_SOURCE=flow``. The stage's repairs were the same as in
runs A to D. The second swap pass put 8 cells on a higher threshold
(``BUFx2`` input buffers and ``SDFHx1`` flip-flops, LVT to RVT), with 36
endpoints under its 10 ps hold margin before and 28 after. Sign-off
excerpt: ``runs/flamenco_fm_signoff10.txt``; flat timing:
``runs/flat_timing_eco_route.txt``.

==================================== ======================= ==========================
Figure                               Release 1.0 top layout  Run E
==================================== ======================= ==========================
Sign-off with the routed slice views FAIL, ``electrical``:   ``SIGNOFF PASS
                                     364.6 ps at             flamenco_fm: 29 passed``
                                     ``u_slice2/scan_in[0]``
Setup, ``func``, SS (sign-off)       +41.9 ps                +44.8 ps
Hold, ``func``, FF (sign-off)        +3.0 ps                 +3.1 ps
Worst data slew (sign-off)           364.6 ps (SS)           253.2 ps (FF)
Flat timing, setup ``func`` SS       -6.6 ps                 +9.5 ps
Flat timing, hold FF                 -4.3 ps (26 endpoints)  +3.1 ps (``func`` and
                                                             ``shift``)
Flat timing verdict                  FAIL                    PASS
Routed cells (sign-off)              58,260                  58,338
Signal wire length                   460,371 um              459,477 um
Vias                                 611,449                 602,886
==================================== ======================= ==========================

The sign-off figures of the release layout are those of its release run
and of ``runs/flamenco_fm_electrical_views.txt``; its flat figures are
those of ``runs/flat_timing_release.txt``. Flat timing of run E above
reads the flow's extraction of both levels (``FLAT_SOURCE=flow``); the
run on sign-off's extraction, below, gave the same slack figures.

Own checks on run E
-------------------

``make -k own-checks handoff handoff-check`` at commit ``1979bc0`` (the
flow of ``8f19ae8`` with the boundary repair in the default flow), in the
same build, after the sign-off run above:

* Layout checks of both levels, their negative cases, scan shift
  simulation of both levels (8 chains, 10,771 flops at the top) with its
  negative cases, and the four-state reset simulation with its negative
  cases: pass.
* Flat timing on sign-off's extractions: ``FLAT TIMING PASS``
  (``runs/flat_timing_eco_route.txt``): setup +9.5 ps (``func``, SS,
  inside a slice copy), hold +3.1 ps (FF, at the top); across the slice
  boundaries setup +19.6 ps and hold +9.7 ps, where the release layout
  had -6.6 and -4.3 ps. Its negative cases fail as meant.
* Clock measure: fails on skew as before, slice 129.1 ps (the slice
  layout is that of 1.0) and top 97.3 ps against 55 ps; insertion delay
  336.2 and 549.8 ps within 370 and 555 ps. The clock nets kept their
  wires, so the top's figures moved only by the new loads (97.6 and
  549.1 ps in 1.0).
* ``make handoff`` wrote its 21 files; ``make handoff-check`` read them
  back: views, GDS, the slice's timing in both modes, the top's ``shift``
  timing and the budgets pass. It fails on one comparison::

    FAIL func ss setup against flat timing: with the slice models 44.8 ps, flat 19.6 ps over the top and the boundary (inside the slices 9.5), difference +25.2 ps, allowed 20; across a slice boundary 109.7 ps with the models

  The release layout differed by 48.5 ps here. The flat path is
  ``scan_in[0]`` into ``u_slice0/beat_last_q_reg/SI`` through the
  slice's hold cell ``hold12459`` (``HB4xp67``), which takes 255.6 ps in
  flat timing; the model's check at the slice's ``scan_in[0]`` is a
  scalar taken at an ideal input slew, so with the models the path keeps
  109.7 ps. The boundary repair buffers only inputs over 300 ps, and this
  input is under it. The margin of 20 ps stays as the integration notes
  give it. The check's negative cases did not run in this call.
* ``make size-buffers-flamenco_fm`` on run E's final database (run by
  hand after the call above): 5,482 hold buffers as in 1.0, 91 boundary
  hold cells (85 ``HB1xp67``, 6 ``HB2xp67``) and 1 boundary slew buffer
  (``BUFx8``); 58,352 cells with fill, decap and taps apart (sign-off
  counts 58,338 placed cells).
* The hand-off check's hold comparison against the flow's SDC reads -0.6
  ps at FF on 3 endpoints with the flow's extraction read once for both
  corners, as in 1.0 (4 endpoints there); sign-off, which reads each
  corner, gives +3.1 ps.

Slice sign-off with the new views
=================================

The same ``make -k signoff`` call (run A) rebuilt the routed slice views
with the input slew limit (297 input pins limited to 320 ps in each
corner's session) and ran the slice's sign-off again on the unchanged
slice layout: ``SIGNOFF PASS fm_slice: 28 passed``, with the release
figures (setup +9.5 ps, hold +14.0 ps). The views of the slice with its
built tree were written again and came out unchanged, so none of the
top's stages up to the swap stage ran again. The slice's final stage did
not run again (the rule change of commit ``809f387``).

With the same views, ``signoff run signoff/flamenco_fm.toml --only
electrical`` on the release top layout (commit ``6b1de93``,
``runs/flamenco_fm_electrical_views.txt``) fails its slew check on
``u_slice2/scan_in[0]`` alone: 364.6 ps at SS, 354.3 ps at TT and 349.6
ps at FF against 320 ps, in both modes. The slew limit of the views thus
makes sign-off see the miss that flat timing found.
