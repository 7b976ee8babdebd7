# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes the squared L2 distance of
each candidate that the trees offer from exact products of the elements,
in FP32 within 0.75 of a unit in the last place of the exact value, and
returns the best two matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout of release 1.2 from the merged GDS: the four slices with their SRAMs, the engines' SRAMs in the centre column, and the monitor keep-out in red](runs/flamenco_fm_release_1_2.png)

*Picture: the command of `make picture-gds-flamenco_fm` (`flow/common/gds_picture.py`), run by hand on the merged GDS of the release 1.2 run, commit `2ebda73` (`runs/release_1_2.rst`).*

**Release 1.2** is the flow and design of commit `2ebda73`. One `make -k
-j2 signoff`, run as one command on a clean checkout of that commit with
an empty build folder, built both levels from the RTL in 4 h 2 min and gives
`SIGNOFF PASS fm_slice: 28 passed` and `SIGNOFF FAIL flamenco_fm (not signed off): 28 passed; failed: electrical` (`runs/fm_slice_signoff11.txt`,
`runs/flamenco_fm_signoff12.txt`, record `runs/release_1_2.rst`). The top misses on one net: a single tie cell's constant output runs 144 um to a register input, whose slew reads 450.6 ps at FF against 320 ps (section What is closed and what is open). Of the project's own checks, flat timing, the layout checks, scan shift, the four-state reset simulation and the hand-off read-back pass, each with its negative cases, and the hand-off read-back now holds every path class within its margin; but **the clock measure fails on skew** (slice 129.8 ps, top 104.0 ps, against 55 ps; insertion delays within their limits).
The block is therefore not signed off as the specification defines it,
and `signoff run --release` was not run. `-k` let make go on past the
failing targets to the hand-off files; the call exited with 2, for the top's sign-off run and the clock measure. Since the flat timing and the hand-off read-back read the top's sign-off run, make held them back, and make had deleted that run's `report.json` on the failure (a weakness, listed below), so they ran in a second call on the same build (`make -o build/signoff/flamenco_fm/report.json -k -j2 flat-timing flat-timing-bad handoff-check`, 9 min 36 s), which gave `FLAT TIMING PASS` and `HANDOFF CHECK PASS`. Every figure
in this README comes from that run unless it names another.

Against release 1.1 (commit `5e64f06`, `runs/release_1_1.rst`), 1.2
keeps the RTL, the floorplans and the trees' scripts, and changes the
slice's timing models, its port budgets and the top's flow after routing:

- The slice's models check each input over its slew, from 5 to 320 ps,
  with the slice's derates, and come as a late and an early model whose
  clocked outputs carry the latest and the earliest arrival
  (`runs/slice_model.rst`; reading in `doc/integration.rst`, section
  10.2). The top's repairs before routing see them.
- The top's boundary repair stage, which routed every signal net again
  (2 h 6 min in 1.1), is out of the default flow; the top's stages after
  routing swap thresholds and drivers without routing.
- The slice's port budgets are derived from the slices' clock offsets
  (`doc/spec.rst`, section 8.1), and its constraints carry them.
- Every make target names the files that it reads, so that `make -j`
  from an empty folder keeps the order of a serial build.
- The hand-off check compares each path class on its own.

**RTL freeze.** The RTL is frozen at commit `2895e9a`. With packed arrays
for the engines' query counters and queue entries (its last change), the
sign-off command's `rtl` and `equiv` checks pass on the synthesized top
netlist. From that commit on, an RTL change needs a reason from a report,
a review or a failing test. Four findings of the per-unit cell count
(`doc/design_review.rst`, section 5) wait for such a change.

## Targets and results

Every figure below comes from the `make -k -j2 signoff` run of release
1.2 on a clean checkout of commit `2ebda73` with an empty build folder
(`runs/release_1_2.rst`). Timing is at SS for setup and FF for hold, with
5% derates and the specified uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+7.9 ps); top: met (+25.4 ps); flat on the sign-off extractions: met (+7.8 ps, inside a slice; +75.5 ps across the slice boundaries) | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+9.1 ps); top: met (+8.7 ps); flat: met (+8.7 ps; +19.6 ps across the slice boundaries) | same |
| Scan shift | 100 MHz | met at both levels (`shift` setup +4,774.8 and +558.3 ps at SS); the shift simulation passes through all chains of both levels | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 179,921 at synthesis (4 x 32,392 + 50,353); 220,089 routed (4 x 40,398 + 58,497), of which 19,118 are hold cells (4 x 3,335 + 5,778) | `make synth-*`, `make size-buffers` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.6% of the free area | layout check of the slice |
| Outline | slice 22,609 um2, top 137,183 um2, 4:3 | 164.184 x 137.700 um; 427.680 x 320.760 um | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.832 um | layout check of the top |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top | layout check of the top |
| SLVT share | at most 32% | slice 13.2%, top 6.6%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice VDD 0.45%, VSS 0.60%; top VDD 1.59%, VSS 1.49% | sign-off `ir` |
| Worst data slew | 320 ps | slice 283.7 ps (FF); top **450.6 ps** (FF; 449.3 ps at SS) at one register input on a constant net, a single tie cell's output that runs 144 um (`runs/release_1_2.rst`); every other pin within 320 ps | sign-off `electrical` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice 344.0 and **129.8** ps; top 548.4 and **104.0** ps | `make clock-tree` |
| Power at the workload | none | slice 53.5 mW, whole block 267.4 mW (estimates) | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes; top passes | sign-off `mutants` |
| Hand-off read-back | each path class of the top with the slice models, and of the slice alone, within 20 ps (setup) and 5 ps (hold) of flat timing | met in every class: top +25.4 and +8.7 ps with the models and flat; across the slice boundaries `func` setup +82.2 against +75.5 ps (6.7 apart), `shift` setup +5,522.2 against +5,524.6 (2.4), hold +19.1 against +19.6 ps (0.5); inside the slices within 0.1 ps (`runs/handoff.rst`, section Release 1.2) | `make handoff-check` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 passed); top: **SIGNOFF FAIL (28 passed; failed: `electrical`, one net)** | `signoff run` of each level, within `make signoff` |

## Releases

Release 1.2 (commit `2ebda73`) holds the specification and interface,
the frozen RTL, the testbench, constraints of both modes at both levels
with the derived slice budgets, the flow from RTL to GDS with its repair
stages, the sign-off configuration, the project's own checks, and the
hand-off views that `make handoff` writes from the final databases, with
their read-back (`runs/handoff.rst`, section Release 1.2) and the
integration notes (`doc/integration.rst`). Its layouts are those of the
run above, built from an empty folder by one command in 4 h 2 min. The slice
gives SIGNOFF PASS; the top gives SIGNOFF FAIL (28 passed; failed:
`electrical`), on one constant net's slew. Of the own checks, all pass but the clock measure, whose skew is open at both levels (`signoff/pending`, row `clock-tree`). `signoff run --release` was not run
at either level, since not everything passes.

The commits after `2ebda73` are not released. They add the records of
the release run and give each constant load a tie cell of its own in the
flow's repair after global placement (`flow/common/resize.tcl`), the
mend for the top's slew miss; that change was built to global route from
the release run's global placements (`runs/release_1_2.rst`, section
After the release), and not routed or signed off. They also name the
sign-off reports one by one in the Makefile's `.PRECIOUS`, so that make
keeps the report of a failing run.

Release 1.1 (commit `5e64f06`, `runs/release_1_1.rst`) gave SIGNOFF PASS
at both levels in one `make -k signoff` that reused a build folder, with
the top's boundary repair stage, the slice models of `write_timing_model`
as written (optimistic across the slice boundaries, `runs/handoff.rst`)
and the clock skew open (slice 129.1 ps, top 97.3 ps). Release 1.0
(commit `aa03a09`, `runs/release.rst`) gave SIGNOFF PASS at both levels
in one `make signoff`, with flat timing failing (-6.6 ps setup, -4.3 ps
hold) and the skew open at both levels.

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
high slew faster drivers, with no routing), slice timing models that
are true at the boundary (a late and an early model, input checks over
the input slew), slice budgets derived from the clock offsets, one
`make -k -j2 signoff` from an empty folder in 4 h 2 min, SIGNOFF PASS of the
slice, flat timing across both levels, the four-state reset simulation,
the scan shift simulation, the layout checks, the size and buffer
counts, each with its negative test, the clock-tree measure of insertion
delay, and the hand-off views with their read-back by path class (`make
handoff`, `make handoff-check`, `runs/handoff.rst`; integration notes in
`doc/integration.rst`; workload and power in `runs/workload.rst`).

Open:

- The top fails sign-off on one net (`electrical`): synthesis maps every
  constant to one tie cell (`hilomap -singleton`), and at the top one
  `TIELOx1` drives `u_engine0.u_key.s3_product[1]_reg/D` 144 um away,
  `u_engine1`'s twin beside it and the ports `res_tdata[31]` and
  `res_tdata[52]`; the far register input reads 450.6 ps of slew at FF
  against 320 ps. The flow's repairs leave tie nets alone. The commits
  after the release give each constant load its own tie cell
  (`flow/common/resize.tcl`); built to global route, not yet signed off.
- Clock skew: 129.8 ps in the slice and 104.0 ps at the top against the
  specification's 55 ps (`make clock-tree`, `runs/clock_skew.rst`;
  `signoff/pending`, row `clock-tree`). A fourth attempt at each level
  (`runs/clock_skew.rst`, section Fourth attempt) set clock delays from
  the routed arrivals. The slice so built gave 136.1 ps (5th to 95th
  percentile 44.8 ps), limited by the beat gate's repeater stages, which
  routed slow, and failed sign-off on one net's slew at FF (343.9 ps
  against 320). At the top the stage gave 61.2 ps on release 1.1 before
  its detailed route, which was not finished, limited by `u_slice0`'s
  branch and the 555 ps insertion limit. Neither is in the default flow
  (its scripts stand at commit `e2443a6`), so the best figures stay
  128.7 ps (slice, fourth layout) and 93.9 ps (top). The block is not
  signed off as the specification defines it until this closes.
- The top of release 1.2 does not keep the slice's hold budget at two input groups: writes arrive up to 4.6 ps and requests up to 0.5 ps before the slice's mean register clock, against 0 ps (`doc/integration.rst`, section 9.2), since the top's tree leads each slice pin by the latency of the slice's clock-tree views, 13.5 ps under the routed slice's. Timing itself holds there: across the slice boundaries flat timing gives +19.6 ps of hold at FF, and sign-off +8.7 ps at the top's worst.
- The top is implemented against the slice's clock-tree views, whose
  latency is 13.5 ps under the routed slice's at SS (285.5 against 299.0
  ps) and 12.0 ps at FF; sign-off, and the top's second swap pass and
  faster drivers, use the routed slice's views.
- Make deletes the `report.json` of a sign-off run that fails: the
  Makefile's `.PRECIOUS` names it by a pattern, which covers only pattern
  rules, and `.DELETE_ON_ERROR` then removes the target of the explicit
  rule. The run's folder stays, but a later `make flat-timing
  handoff-check` would run the sign-off again unless told
  `-o build/signoff/flamenco_fm/report.json`, as the release run's
  second call was, and the README's promise that a failing run keeps its
  report does not hold. The release figures of the top's run were read
  from its tool outputs and its verdict lines in the make log.
- Make starts targets that need no layout (the four-state simulation and
  its negative cases) in both slots first, which held the two levels'
  synthesis back by 2.5 minutes in the release run.
- The top's global placement differs from the fifth layout's for an
  input not found; it repeats exactly from the same floorplan
  (`runs/clean_run.rst`), and the two builds from an empty folder gave
  the same global-route figures at both levels.
- Two slice nets (`scan_en` tree, 368 ps, and one data net, 340 ps) were
  over 320 ps in the flow's own slew estimate of release 1.1, which is
  more pessimistic than sign-off's `electrical`, which passes; not
  looked at again for 1.2.
- Hold cells: 3,335 in each slice and 5,778 at the top, most of them on
  scan shift paths between neighbouring flip-flops.
- Three slice mutants survive in the project's own bench of the slice,
  and four of the top's in the sign-off command's mutants check, which
  passes at both levels; each survivor has its reason in
  `runs/mutants.rst`. The top's two engine replay registers are caught by
  the bench on the RTL but not in the mutants check's own build, whose
  memory model ignores the read enable.
- The cell count is 58% over the plan's estimate at synthesis, within
  the locked size limits (`doc/spec.rst`, section 11).

CI (`make ci`) passed on the CI machine in 761 s at commit `2ebda73`,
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
the order of a serial build. `make -k -j2 signoff` took 4 h 2 min from an
empty folder in the release run of 1.2 (`runs/release_1_2.rst`), where
the estimate had been 5.6 hours. Before, with the top's boundary repair
stage (2 h 6 min at 14 threads) and the serial order, the build was
estimated at about 9 hours from the stage times in `runs/clean_run.rst`
and `runs/release_1_1.rst`; that was not measured.
Two jobs at a time keep two OpenROAD stages of 8 threads, or one stage
beside a sign-off run, on the machine's 15 cores. The slice's stages up
to its tree and the top's stages form the longest chain (the top's
detailed route alone took 2 h 17 min), and the top's sign-off run
follows it, so the rest of the slice and the checks fit beside that
chain in the second slot. A third job would only crowd the cores. The
memory in use peaked at 35 GB of 47 while both levels routed.
A load limit (`-l`) is not used, because it also holds back the top's
next stage while other work loads the machine. With `-k` the checks that read a
failing sign-off run's files wait for another call; since make deletes
that run's `report.json` (see the open points), the call needs `-o
build/signoff/LEVEL/report.json` to take the run as it stands.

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
