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
  lose their wires and are routed again, globally and in detail, with the
  rest of the routing kept.

Runs
====

Every run below started from the release build's routed top after the
threshold swaps (``build/flamenco_fm/5_3_eco.odb`` and its extraction),
at 8 threads. The stage's repairs came out the same in each: one slice
input over 300 ps (``u_slice2/scan_in[0]``, 364.6 ps at SS, estimated
122.9 ps after the buffer) and 91 crossing endpoints under 30 ps (15.1
ps at least), all lifted over it with the models (30.1 ps at least): 85
with ``HB1xp67`` and 6 with ``HB2xp67``. Setup at those endpoints stays
above 571 ps. Legalizing the 92 new cells moved them by 1.0 um at most,
and no other cell moved. 184 nets were left to route; the worst slack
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
D            ``6b1de93`` The pin that runs A and C named is listed in ``flow/flamenco_fm/eco_route_pins.txt``, and its net is routed again with the split nets (185 nets). The router passed that pin: its first pass ended after 39 minutes with 1,006 violations (21.6 GB), its second with 976, and its third stopped at 10% with ``[ERROR DRT-1231] Pin u_engine0.g_slice\[2\].u_cand.g_entry\[8\].entry_data\[3\]_reg/SE does not have access point``, another scan enable pin of an untouched flip-flop, 1 h 42 min after the run's start. That pin is now listed too; no run has been made with it.
============ ========== =================================================================

The full detailed route of the top in the build from an empty folder
took 3 h 6 min in eight passes, from 20,082 violations after the first
through 2,429 and 1,430 to 26 and then 0 (``runs/clean_run.rst``). Here
the first pass on the routed top with 185 nets to route takes 39
minutes, as long as a full pass, so each run of the stage costs about an
hour before its second pass. Since no run has
routed to the end, the stage is opt-in: ``make
final-flamenco_fm ECO_ROUTE=1`` runs it, and by default the final stage
takes the swap stage's result, as in release 1.0. Which of the two
changes of run B, the padding or ``pin_access``, raised its violation
count was not found; run C, with the padding alone, counted as many
violations as run A. Run D shows that the stops are not one pin's: each
run costs an hour and a half before the next stop can show, and the
router cleared 3% of its violations in its second pass, where the
full route of the top cleared 88% in its own. The next attempt is the
run with both pins listed; if it stops again, routing the scan enable
nets of the regions that the router touches, or a full detailed route of
the top from its guides (about three hours), are the options left.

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
