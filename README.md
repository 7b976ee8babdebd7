# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes exact squared L2 distances
in FP32 for the candidates that the trees offer, and returns the best two
matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout of release 1.1 from the merged GDS: the four slices with their SRAMs, the engines' SRAMs in the centre column, and the monitor keep-out in red](runs/flamenco_fm_release_1_1.png)

*Picture: the command of `make picture-gds-flamenco_fm` (`flow/common/gds_picture.py`), run by hand on the merged GDS of the release 1.1 run, commit `5e64f06` (`runs/release_1_1.rst`).*

**Release 1.1** is the flow and design of commit `5e64f06`. One `make -k
signoff` on a clean checkout of that commit gives SIGNOFF PASS at both
levels: `SIGNOFF PASS fm_slice: 28 passed` and `SIGNOFF PASS
flamenco_fm: 29 passed` (`runs/fm_slice_signoff10.txt`,
`runs/flamenco_fm_signoff11.txt`, record `runs/release_1_1.rst`). Of the
project's own checks, flat timing, the layout checks, scan shift, the
four-state reset simulation and the hand-off read-back pass, each with its
negative cases, but **the clock measure fails on skew** (slice 129.1 ps,
top 97.3 ps, against 55 ps; insertion delays within their limits). The
block is therefore not signed off as the specification defines it, and
`signoff run --release` was not run. `-k` let make go on past the clock
measure to the hand-off, the last target; the call exited with 2 for the
clock measure alone. The run reused the build folder that holds the
layouts below, whose stages have the same inputs at `5e64f06`, and made
the sign-off runs, the own checks and the hand-off anew. Every figure in
this README comes from that run unless it names another.

Against release 1.0 (commit `aa03a09`, `runs/release.rst`), 1.1 keeps the
RTL, the slice's layout and the top's placement, tree and first route,
and changes the top after its routing and the views:

- The routed slice views give every slice input the kit's 320 ps slew
  limit, which the top's sign-off then checks.
- A boundary repair stage (`5_4_eco_route`, `flow/common/eco_route.tcl`)
  buffers slice inputs over 300 ps, puts delay cells ahead of the 91
  registers that the slice model puts under 30 ps of hold, and routes
  every signal net of the top again from its guide, the clock nets keeping
  their wires (`runs/flamenco_fm_eco_route.rst`; run E, 2 h 6 min at 14
  threads). A second pass of threshold swaps follows (`5_5_eco_swap`).
- A stage of faster drivers (`5_6_eco_drive`, `flow/common/eco_drive.tcl`)
  gives the driver of each slice input over 150 ps at SS its
  lower-threshold twin, without routing: 35 cells
  (`runs/flamenco_fm_eco_drive.rst`).
- The flow's reports and the hand-off sessions read the extraction once
  for each corner; read once, hold at FF came out 3.7 ps worse.

With them, flat timing passes (1.0: setup -6.6 ps, hold -4.3 ps) and the
hand-off comparison of the top's slice-model timing with flat timing
passes (1.0: 48.5 ps apart, 20 allowed; 1.1: 8.5 ps).

**RTL freeze.** The RTL is frozen at commit `2895e9a`. With packed arrays
for the engines' query counters and queue entries (its last change), the
sign-off command's `rtl` and `equiv` checks pass on the synthesized top
netlist. From that commit on, an RTL change needs a reason from a report,
a review or a failing test. Four findings of the per-unit cell count
(`doc/design_review.rst`, section 5) wait for such a change.

## Targets and results

Every figure below comes from the `make -k signoff` run of release 1.1 on
a clean checkout of commit `5e64f06` (`runs/release_1_1.rst`). Timing is
at SS for setup and FF for hold, with 5% derates and the specified
uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+9.5 ps); top: met (+44.8 ps); flat on the sign-off extractions: met (+9.5 ps, inside a slice; +36.3 ps across the slice boundaries) | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+14.0 ps); top: met (+3.1 ps); flat: met (+3.1 ps; +9.7 ps across the slice boundaries) | same |
| Scan shift | 100 MHz | met at both levels (`shift` setup +5,642.8 and +561.1 ps at SS); the shift simulation passes through all chains of both levels | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 179,921 at synthesis (4 x 32,392 + 50,353); 220,672 routed (4 x 40,580 + 58,352), of which 19,469 are hold cells (4 x 3,474 + 5,482 + 91 boundary delay cells) | `make synth-*`, `make size-buffers` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.6% of the free area | layout check of the slice |
| Outline | slice 22,609 um2, top 137,183 um2, 4:3 | 164.184 x 137.700 um; 427.680 x 320.760 um | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.832 um | layout check of the top |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top | layout check of the top |
| SLVT share | at most 32% | slice 13.1%, top 6.7%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice VDD 0.46%, VSS 0.55%; top VDD 1.59%, VSS 1.49% | sign-off `ir` |
| Worst data slew | 320 ps | slice 307.5 ps (FF), top 253.2 ps (FF), with slice views that limit every slice input to 320 ps | sign-off `electrical` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice 336.2 and **129.1** ps; top 549.8 and **97.3** ps | `make clock-tree` |
| Power at the workload | none | slice 53.5 mW, whole block 267.5 mW (estimates) | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes; top passes | sign-off `mutants` |
| Hand-off read-back | each path class of the top with the slice models, and of the slice alone, within 20 ps (setup) and 5 ps (hold) of flat timing | release run: 8.5 ps and 0.0 ps apart over the top and the boundaries together; by class on the 1.1 hand-off (`runs/handoff.rst`): **not met** across the slice boundaries (85.1 ps in `func` setup, 74.9 ps in `shift` setup, 18.4 ps in hold); with the new slice models on the 1.1 layouts: met in every class (2.1, 8.1 and 0.4 ps apart at the boundaries) | `make handoff-check` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 passed); top: SIGNOFF PASS (29 passed) | `signoff run` of each level, within `make signoff` |

## Releases

Release 1.1 (commit `5e64f06`) holds the specification and interface, the
frozen RTL, the testbench, constraints of both modes at both levels, the
flow from RTL to GDS with its repair stages, the sign-off configuration,
the project's own checks, and the hand-off views that `make handoff`
writes from the final databases, with their read-back (`runs/handoff.rst`,
section Release 1.1) and the integration notes (`doc/integration.rst`).
Its layouts are those of the run above. Both levels give SIGNOFF PASS in
that run, and every own check passes but the clock measure, whose skew
is open at both levels (`signoff/pending`, row `clock-tree`, and
`runs/clock_skew.rst`, three layouts of each level). `signoff run
--release` was not run at either level, since not everything at either
level passes.

The commits after `5e64f06` are not released. They change the slice's
timing models and their reading, take the top's boundary repair stage out
of the default flow, give every make target the files that it reads, hold
each path class to flat timing in the hand-off check, derive the slice
port budgets from the slices' clock offsets, add a bench test that sees
one more of the top's mutants, and record a fourth attempt at the clock
skew. No build of them from an empty folder has been made; the figures in
the table above are release 1.1's unless a row says otherwise.

Release 1.0 (commit `aa03a09`, tag `v1.0`, `runs/release.rst`) gave
SIGNOFF PASS at both levels in one `make signoff`, with flat timing
failing (-6.6 ps setup, -4.3 ps hold), the skew open at both levels and
the hand-off comparison 48.5 ps apart. Its slice layout is that of 1.1.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
bit-exact reference model and queue model (`model/`), the full-size RTL
(`rtl/`), frozen at commit `2895e9a`, the self-checking top-level
testbench with 12 passing runs and a bench of the slice alone (`tb/`),
coverage and mutants at their bars, constraints for both modes at both
levels, the flow from RTL to GDS with scan stitching, a clock structure of
its own in the slice and repair stages on the routed databases (the
slice's repairs and routes again; the top's swaps thresholds, swaps once
more against the routed slice's views, and gives the slice inputs of
high slew faster drivers, with no routing), SIGNOFF PASS of
both levels in one `make signoff` from a clean checkout, flat timing
across both levels, the four-state reset simulation, the scan shift
simulation, the layout checks, the size and buffer counts, each with its
negative test, the clock-tree measure of insertion delay, and the hand-off
views with their read-back (`make handoff`, `make handoff-check`,
`runs/handoff.rst`; integration notes in `doc/integration.rst`; workload
and power in `runs/workload.rst`).

Open:

- Clock skew: 129.1 ps in the slice and 97.3 ps at the top against the
  specification's 55 ps (`make clock-tree`, `runs/clock_skew.rst`;
  `signoff/pending`, row `clock-tree`). A fourth attempt at each level
  (`runs/clock_skew.rst`, section Fourth attempt) set clock delays from
  the routed arrivals. The slice so built gave 136.1 ps (5th to 95th
  percentile 44.8 ps, was 91.5 ps), limited by the beat gate's repeater
  stages, which routed slow, and failed sign-off on one net's slew at FF
  (343.9 ps against 320). At the top the stage gave 61.2 ps on release
  1.1 before its detailed route, which was not finished, limited by
  `u_slice0`'s branch and the 555 ps insertion limit. Neither is in the
  default flow (its scripts stand at commit `e2443a6`), so the best
  figures stay 128.7 ps (slice, fourth layout) and 93.9 ps (top). The
  block is not signed off as the specification defines it until this
  closes.
- The slice models of release 1.1 check the inputs as scalars at an ideal
  slew and give the clocked outputs their latest arrival. Compared class
  by class, the 1.1 hand-off fails across the slice boundaries (`func`
  setup at SS +121.4 ps with the models and +36.3 ps flat, hold at FF
  +28.1 against +9.7 ps; `runs/handoff.rst`). The flow after 1.1 writes
  new models (`runs/slice_model.rst`): input checks tabulated over the
  input slew with the slice's derates, and a late and an early model
  whose outputs carry the latest and the earliest arrival, read with
  `-min` (`doc/integration.rst`, sections 10.1 and 10.2). On the 1.1
  layouts they pass the hand-off comparison in every class (+38.4 against
  +36.3 ps, +9.3 against +9.7 ps) with all eight negative cases caught.
  They reach a release with the next build.
- With those models the top's boundary repair stage, which routed every
  signal net again (2 h 6 min in run E), left the default flow
  (`make eco-route-flamenco_fm` keeps it). The top built with the new
  models reached global route with +9.0 ps setup, +10.2 ps hold and no
  overflow; its detailed route was stopped for memory. From an empty
  folder (`make ci` at commit `062befe`, then the two levels at
  `3929b75`), the slice with its new budgets reached
  global route at -3.1 / +14.5 ps and the top at +12.1 / +10.3 ps, both
  without overflow. Neither level has been routed in detail or signed off
  without the stage (`runs/slice_model.rst`).
- The release run reused a build folder, as 1.0's did; no build of 1.1
  or later from an empty folder has been made. Every target now names the
  files that it reads, so `make -k -j2 signoff` from an empty folder is
  ordered (checked by dry runs with stand-in tools, not by a build); its
  wall time of about 5.6 hours is an estimate (section Use).
- The top's tree builder left one engine memory's clock 27.9 ps late,
  which gave the hold misses that the threshold swaps mend; after the
  second swap pass 28 endpoints were under 10 ps of hold (3.1 ps at
  least in sign-off).
- The top's global placement differs from the fifth layout's for an
  input not found; it repeats exactly from the same floorplan
  (`runs/clean_run.rst`).
- Two slice nets (`scan_en` tree, 368 ps, and one data net, 340 ps) are
  over 320 ps in the flow's own slew estimate, which is more pessimistic
  than sign-off's `electrical`, which passes.
- Hold cells: 3,474 in each slice and 5,573 at the top (5,482 and 91
  boundary delay cells), most of them on scan shift paths between
  neighbouring flip-flops.
- Three slice mutants survive in the project's own bench of the slice,
  and four of the top's in the sign-off command's mutants check, which
  passes at both levels; each survivor has its reason in
  `runs/mutants.rst`. The top's two engine replay registers are caught by
  the bench on the RTL but not in the mutants check's own build, whose
  memory model ignores the read enable.
- The top is implemented against the slice's clock-tree views; sign-off
  times it with the routed slice's views.
- The cell count is 58% over the plan's estimate at synthesis, within the
  locked size limits (`doc/spec.rst`, section 11).
- The slice port budgets are now derived from the slices' clock offsets
  against the top's mean (`doc/spec.rst`, section 8.1), and the 1.1 top
  keeps them at every port in both modes. The 1.1 slice passes the
  sign-off command's timing checks with them, its worst hold now +3.5 ps
  at the output `req_credit[1]` (`runs/fm_slice_signoff_budget.txt`); the
  flow's SDC of the slice changed with them, so the slice's stages run
  again on the next build.

CI (`make ci`) passed on the CI machine in 965 s at commit `4bee8a8`,
within its 20-minute aim, with its steps in three groups side by side.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`pytest` comes from PyPI. `.ci/run` installs what the machine lacks.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, vectors, `signoff --only lock,design,bench,coverage,mutants` at the top, the four-state reset simulation, the slice through placement with its checks, and the early sign-off runs of both levels; the last three groups run side by side. |
| `make -k -j2 signoff` | Both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, the project's own checks, and the hand-off views with their read-back, as one command (see below); with `-k` it goes on past a failing target (the clock measure fails on skew today) |
| `make final-fm_slice`, `make final-flamenco_fm` | A level through scan stitching, clock tree, routing, final database, SPEF and GDS, with reports and a picture |
| `make eco-fm_slice`, `make eco-flamenco_fm` | The repair stage on the routed database: in the slice, repairs and a new detailed route; at the top, threshold swaps on the last hold misses, with no routing |
| `make eco-route-flamenco_fm` | The top's boundary repair of release 1.1, outside the default flow: a buffer on slice inputs over 300 ps, delay cells at the registers that slice outputs feed, and every signal net routed again from its guide (about two hours at 14 threads) |
| `make flat-timing`, `make flat-timing-bad` | Timing of the top with its four slices flat, on the sign-off extractions, and the negative cases; a sign-off run is made first when its report is missing or older than the layout it judges |
| `make views-fm_slice` | The routed slice's LEF abstract and Liberty models at SS, TT and FF, one corner a session |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty, netlist, SPEF, self-contained SDC and slice budgets of both levels in `build/handoff`, and their read-back |
| `make clock-tree`, `make clock-tree-bad` | Insertion delay and skew of both routed levels against the specification's limits, and the negative test |
| `make size`, `make size-units` | Routed buffers by kind, and synthesized cells per unit |
| `make picture-gds-flamenco_fm` | Picture of the merged top GDS |
| `make check-layout-LEVEL`, `make check-bad-inputs` | Utilization, SLVT share, channels, keep-out, outline, pins and scan chains of a routed level, and the negative test of those checks |
| `make scan-sim-LEVEL`, `make scan-sim-bad` | Scan shift simulation through every chain of a level's final netlist, and its broken-chain test |
| `make fourstate`, `make fourstate-bad` | Four-state reset simulation of the top RTL in Icarus, and its negative cases |
| `make power-sources` | Rewrites the top's bump feed points from its floorplan |
| `PYTHONPATH=model python3 tests/gen_cases.py` | Regenerates the testbench vectors from the reference model |

Every target names the files that its recipe reads, so `make -j` keeps
the order of a serial build. `make -k -j2 signoff` should take about 5.6
hours from an empty folder. This is an estimate from the stage times in
`runs/clean_run.rst` and `runs/release_1_1.rst` without the boundary
repair stage, not a measured run. Serially it would take about 9 hours.
Two jobs at a time keep two OpenROAD stages of 8 threads, or one stage
beside a sign-off run, on the machine's 15 cores. A third job does not
shorten the build, because the slice's stages up to its tree and the
top's stages form one chain of about 4.4 hours (the top's detailed route
alone takes about 3), and the top's sign-off run of about an hour follows
it, so the rest of the slice and the checks fit beside that chain in the
second slot. A third job would only crowd the cores.
A load limit (`-l`) is not used, because it also holds back the top's
next stage while other work loads the machine. A sign-off run that fails
keeps its report, and with `-k` the checks that read its files wait for
another call (`make flat-timing handoff-check`), which takes the run as
it stands.

`build/` holds every result and is not committed. Every result can be
rebuilt from the committed files and the installed tools. A stage reruns
only when the content of its inputs changes; reports, views, GDS and
pictures hang on file dates and run again on a fresh checkout. The flow
runs at a fixed 8 threads, since the results depend on the thread count
(the boundary repair's detailed route at a fixed 14).

## Layout

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review |
| `rtl/`, `models/` | RTL, one module per file, and the SRAM macro models |
| `tb/`, `tests/` | Top-level testbench, generated vectors, unit benches |
| `model/` | Reference model, queue model and their tests |
| `flow/` | Flow stages, constraints by mode, floorplan check |
| `signoff/`, `design.json`, `designs/` | Sign-off configuration of both levels |
| `runs/` | Run table, run records and layout pictures |
