# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes exact squared L2 distances
in FP32 for the candidates that the trees offer, and returns the best two
matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout after the boundary repair (run E) from the merged GDS: the four slices with their SRAMs, the engines' SRAMs in the centre column, and the monitor keep-out in red](runs/flamenco_fm_eco_route.png)

*Picture: `make picture-gds-flamenco_fm` (`flow/common/gds_picture.py`) on the merged GDS of run E of the boundary repair stage, commit `8f19ae8` (`runs/flamenco_fm_eco_route.rst`). The release 1.0 layout is in `runs/flamenco_fm_release.png`.*

**Release 1.0** is the flow and design of commit `aa03a09`. One `make
signoff` on a clean checkout of that commit gives SIGNOFF PASS at both
levels: `SIGNOFF PASS fm_slice: 28 passed` and `SIGNOFF PASS flamenco_fm:
29 passed` (`runs/fm_slice_signoff9.txt`, `runs/flamenco_fm_signoff9.txt`,
record `runs/release.rst`). The run reused the build folder of the build
from an empty folder at commit `3941379` (`runs/clean_run.rst`), whose
stages up to the routed databases have the same inputs at `aa03a09`, and
reran the top's repair stage, which now swaps cells for slower threshold
twins on its last hold misses without routing (`runs/flamenco_fm_eco.rst`).
Of the project's own checks, the layout checks, scan shift and four-state
simulations pass with their negative cases, but **flat timing fails**
(setup -6.6 ps on one scan input path in `func`, hold -4.3 ps on 26 slice
return paths at FF) and **the clock measure fails on skew** (slice 129.1
ps, top 97.6 ps, against 55 ps). The block is therefore not signed off as
the specification defines it, and `signoff run --release` was not run.
The figures below come from that run.

**After 1.0.** The cause of both flat timing misses of 1.0 was found in
the slice's Liberty model (`runs/flamenco_fm_eco_route.rst`). Its input
checks are scalars at an ideal input slew and its pins carried no slew
limit, so the top's net into `u_slice2/scan_in[0]` reached 364.6 ps of
slew at SS unseen, and the slice's hold cell behind that pin cost 142 ps
more than the model shows. Its clocked outputs carry the latest arrival,
so hold at the top registers that slice outputs feed reads 16.9 to 24.7 ps
better with the model than in flat timing. The routed slice views now
give every input the kit's 320 ps limit, and two new stages follow the
top's threshold swaps in the default flow: a boundary repair
(`flow/common/eco_route.tcl`, `5_4_eco_route`) that buffers that input,
puts delay cells ahead of the 91 registers that the model puts under 30
ps and routes every signal net again from its guide, the clock nets
keeping their wires; and a second pass of threshold swaps
(`5_5_eco_swap`). Four earlier runs that kept the rest of the routing did
not converge. Run E at commit `8f19ae8`, on the release build, routed to
zero violations in 1 h 58 min at 14 threads, and on its layout:

- `SIGNOFF PASS flamenco_fm: 29 passed` with the routed slice views and
  their slew limit (`runs/flamenco_fm_signoff10.txt`): setup +44.8 ps,
  hold +3.1 ps, worst data slew 253.2 ps. With the same views the 1.0
  top layout fails `electrical` (364.6 ps).
- Flat timing passes (`runs/flat_timing_eco_route.txt`): setup +9.5 ps,
  hold +3.1 ps, across the slice boundaries +19.6 and +9.7 ps.
- The layout, scan shift and four-state checks pass with their negative
  cases; the clock measure still fails on skew (slice 129.1 ps, top 97.3
  ps, against 55 ps).
- `make handoff-check` still fails one comparison: `func` setup with the
  slice models (+44.8 ps) and flat (+19.6 ps, `scan_in[0]` through a
  hold cell inside `u_slice0`) differ by 25.2 ps, where 20 ps is allowed
  (48.5 ps in 1.0). Its other comparisons pass.

The slice's layout is that of 1.0; its sign-off with the new views gave
`SIGNOFF PASS fm_slice: 28 passed` at commit `8efa7d3`. These runs were
made stage by stage in the release build, not as one `make signoff`
from a clean checkout, and the block is still not signed off as the
specification defines it, because of the clock skew. No release has
been made since 1.0. `signoff/pending` lists the two own checks that
miss (the clock measure and the hand-off comparison) with their figures;
it holds no row of the sign-off command's checks.

**RTL freeze.** The RTL is frozen at commit `2895e9a`. With packed arrays
for the engines' query counters and queue entries (its last change), the
sign-off command's `rtl` and `equiv` checks pass on the synthesized top
netlist. From that commit on, an RTL change needs a reason from a report,
a review or a failing test. Four findings of the per-unit cell count
(`doc/design_review.rst`, section 5) wait for such a change.

## Targets and results

Every figure below comes from the `make signoff` run on a clean checkout
of commit `aa03a09` (`runs/release.rst`), on the layouts that the build
from an empty folder at commit `3941379` made, with the top's repair
stage of `aa03a09`, and, where marked run E, from the runs on the top
after the boundary repair (sign-off at commit `8f19ae8`, own checks at
`1979bc0`, `runs/flamenco_fm_eco_route.rst`). Timing is at SS for setup and FF for hold, with 5%
derates and the specified uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+9.5 ps); top: met (+41.9 ps), run E +44.8 ps; flat on the sign-off extractions: 1.0 **missed, -6.6 ps** on one path from `scan_in[4]` into `u_slice2`, run E met (+9.5 ps) | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+14.0 ps); top: met (+3.0 ps), run E +3.1 ps; flat: 1.0 **missed, -4.3 ps** on 26 slice return paths, run E met (+3.1 ps) | same |
| Scan shift | 100 MHz | met at both levels in sign-off; flat hold in `shift`: 1.0 misses as above, run E met | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 179,921 at synthesis (4 x 32,392 + 50,353); 220,580 routed (4 x 40,580 + 58,260), of which 19,378 are hold cells (4 x 3,474 + 5,482); run E top 58,338 routed (sign-off; 58,352 by `make size-buffers`), with 5,573 hold cells (5,482 + 91 boundary delay cells) | `make synth-*`, `make size-buffers` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.6% of the free area | layout check of the slice |
| Outline | slice 22,609 um2, top 137,183 um2, 4:3 | 164.184 x 137.700 um; 427.680 x 320.760 um | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.832 um | layout check of the top |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top | layout check of the top |
| SLVT share | at most 32% | slice 13.1%, top 6.7%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice VDD 0.46%, VSS 0.55%; top VDD 1.59%, VSS 1.49% (run E the same) | sign-off `ir` |
| Worst data slew | 320 ps | slice 307.5 ps (FF), top 274.6 ps (SS) with views without input limits; run E top 253.2 ps (FF) with them | sign-off `electrical` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice 336.2 and **129.1** ps; top 549.1 and **97.6** ps, run E 549.8 and **97.3** ps | `make clock-tree` |
| Power at the workload | none | slice 53.5 mW, whole block 267.5 mW (estimates; run E the same) | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes; top passes | sign-off `mutants` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 passed, again at `8efa7d3` with the routed views' input limits); top: SIGNOFF PASS (29 passed), run E SIGNOFF PASS (29 passed) with those views | `signoff run` of each level, within `make signoff` |

## Release 1.0

Release 1.0 holds the specification and interface, the frozen RTL, the
testbench, constraints of both modes at both levels, the flow from RTL to
GDS with its repair stages, the sign-off configuration, the project's own
checks, and the hand-off views that `make handoff` writes from the final
databases, with their read-back (`runs/handoff.rst`) and the integration
notes (`doc/integration.rst`). Its layouts are those of the run above.
Both levels give SIGNOFF PASS in one `make signoff`. Open in 1.0, each
with its figure in the list below: flat timing across both levels (-6.6
ps setup, -4.3 ps hold), the register clock skew at both levels, the
hand-off comparison of the top's slice-model timing with flat timing in
`func` setup (48.5 ps apart, 20 allowed), and the slice port budgets at
the return outputs and scan ports. `signoff run --release` was not run at
either level, since not everything at either level passes. The `make
signoff` call stopped at the failing flat timing check; its remaining
targets (the negative cases of flat timing, the clock measure and its
negative cases, `handoff` and `handoff-check`) ran in a second call,
`make -k`, on the same checkout. The commits from `aa03a09` to the tag `v1.0` change records and documents, and add `flow/handoff/pin_latency.tcl`, which measured the clock latencies of the integration notes and which no make target runs. Commit `809f387`, after the release, changes two make rules (see Open).

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
bit-exact reference model and queue model (`model/`), the full-size RTL
(`rtl/`), frozen at commit `2895e9a`, the self-checking top-level
testbench with 12 passing runs and a bench of the slice alone (`tb/`),
coverage and mutants at their bars, constraints for both modes at both
levels, the flow from RTL to GDS with scan stitching, a clock structure of
its own in the slice and repair stages on the routed databases (the
slice's repairs and routes again; the top's swaps thresholds, then
repairs at the slice boundaries, routes every signal net again and swaps
once more), SIGNOFF PASS of both levels in one `make signoff`, the
four-state reset simulation, the scan shift simulation, the layout
checks, the size and buffer counts and the clock-tree measure, each with
its negative test, and the hand-off views with their read-back
(`make handoff`, `make handoff-check`, `runs/handoff.rst`; integration
notes in `doc/integration.rst`; workload and power in
`runs/workload.rst`).

Open:

- Release 1.0's layout fails flat timing on the sign-off extractions
  (`runs/flat_timing_release.txt`): setup -6.6 ps at SS in `func` on one
  path from `scan_in[4]` through a hold cell inside `u_slice2`, and hold
  -4.3 ps at FF on 26 paths from slice return registers to the
  crossbar's channel registers, where the slice models read +41.9 and
  +3.0 ps; and with the routed slice views of today, which limit every
  slice input to 320 ps, its sign-off fails `electrical` on
  `u_slice2/scan_in[0]` (364.6 ps at SS, `runs/flamenco_fm_electrical_views.txt`).
  Both are mended in the layout of run E (see After 1.0), which is not a
  release and was not built by one `make signoff` from a clean checkout.
  The cause lies in the slice's Liberty model, which the boundary repair
  stage works around with a fixed margin of 30 ps on the crossing
  endpoints; the model itself is unchanged.
- The boundary repair stage routes every signal net of the top again,
  which adds about two hours at 14 threads to `make signoff` (the stage
  took 2 h 6 min in run E). Runs that kept the routing of the untouched
  nets did not converge (about 1,000 violations, 97% M1 and M2 spacing,
  cleared 3% in a pass) and stopped on scan enable pins of untouched
  flip-flops without access point; which geometry the router could not
  mend was not found.
- `make handoff-check` fails on the `func` setup comparison: the top with
  the slice models and flat timing differ by 48.5 ps in 1.0 and by 25.2
  ps on run E's layout, where 20 ps is allowed. On run E the flat path
  runs from `scan_in[0]` through the hold cell `HB4xp67` at the scan
  input of `u_slice0`, which takes 255.6 ps there, while the model checks
  that input at an ideal slew; the boundary repair buffers only slice
  inputs over 300 ps. Its other comparisons pass. In 1.0 its negative case
  `compare` added 50 ps to the flat setup figures, which on this run
  brought the failing comparison within its margin, so the case passed
  where it should fail. After 1.0 (commit `809f387`) the case sets the
  figures to 5 ns, and on the release build it fails as meant.
- Clock skew: 129.1 ps in the slice and 97.6 ps at the top (97.3 ps in
  run E) against the specification's 55 ps (`make clock-tree`, `runs/clock_skew.rst`, three
  layouts of each level). The slice's routed tree spreads register
  latencies from 289.0 to 418.1 ps where the placement estimate gave
  27 ps. At the top the earliest and latest registers are 488.7 and
  586.3 ps. Keeping the best build of each branch in the top's branch
  step is the next change there.
- Make ran the final stage of each level again on every call in 1.0,
  although its stamp was unchanged: as a grouped pattern rule, GNU make
  4.4 took the stamp, whose recipe ran in the same call, as changed for
  the second file of the group. The result was the same database each
  time (checked for the slice), so only time was lost. Commit `809f387`,
  after 1.0, gives the database a rule of its own; `make final-fm_slice
  final-flamenco_fm` and then `make final-fm_slice` on the release build
  reran nothing, and in `make -k signoff` at `8efa7d3` the slice's final
  stage did not run again. No whole `make signoff` has passed since.
- The top's tree builder left one engine memory's clock 27.9 ps late,
  which gave the hold misses that the threshold swaps mend; 29 endpoints
  keep under 10 ps of hold in 1.0 (3.0 ps at least), and 28 in run E
  after its second swap pass (3.1 ps at least).
- The top's global placement differs from the fifth layout's for an
  input not found; it repeats exactly from the same floorplan
  (`runs/clean_run.rst`).
- Two slice nets (`scan_en` tree, 368 ps, and one data net, 340 ps) are
  over 320 ps in the flow's own slew estimate, which is more pessimistic
  than sign-off's `electrical`, which passes.
- Hold cells: 3,474 in each slice and 5,482 at the top, most of them on
  scan shift paths between neighbouring flip-flops.
- Three slice mutants survive in the project's own bench of the slice
  (`runs/mutants.rst`); the sign-off command's mutants check passes.
- CI took 2,911 s (49 minutes) in its last run on the CI machine, with
  its steps one after another, over its 20-minute aim. Its steps now run
  in three groups side by side (commit `1add66a`); a local run of
  `make ci` from a fresh clone took 971 s (2,177 s one after another at
  `d98b50b`). The CI machine's time with the new order is not yet known.
- The top is implemented against the slice's clock-tree views; sign-off
  times it with the routed slice's views.
- The cell count is 58% over the plan's estimate at synthesis, within the
  locked size limits (`doc/spec.rst`, section 11).
- The flow's final report at the top reads the SPEF once for both
  corners and gives hold -0.6 ps at FF on 4 endpoints, where sign-off and
  the flow's repair stage, which read each corner, give +3.0 ps.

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
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, the project's own checks, and the hand-off views |
| `make final-fm_slice`, `make final-flamenco_fm` | A level through scan stitching, clock tree, routing, final database, SPEF and GDS, with reports and a picture |
| `make eco-fm_slice`, `make eco-flamenco_fm` | The repair stage on the routed database: in the slice, repairs and a new detailed route; at the top, threshold swaps on the last hold misses, with no routing |
| `make eco-route-flamenco_fm` | The top's boundary repair after its swaps: a buffer on slice inputs over 300 ps, delay cells at the registers that slice outputs feed, and every signal net routed again from its guide (about two hours at 14 threads); `make final-flamenco_fm` then runs a second pass of swaps and takes its result |
| `make flat-timing`, `make flat-timing-bad` | Timing of the top with its four slices flat, on the sign-off extractions, and the negative cases |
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

`build/` holds every result and is not committed. Every result can be
rebuilt from the committed files and the installed tools. A stage reruns
only when the content of its inputs changes (in 1.0 the final stage
ran again on every call; see Open). The flow runs at a fixed 8
threads, since the results depend on the thread count.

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
