# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes exact squared L2 distances
in FP32 for the candidates that the trees offer, and returns the best two
matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout of release 1.0 from the merged GDS: the four slices with their SRAMs, the engines' SRAMs in the centre column, and the monitor keep-out in red](runs/flamenco_fm_release.png)

*Picture: `flow/common/gds_picture.py` on the merged GDS of the release run (`runs/release.rst`).*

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

**After 1.0.** The cause of both flat timing misses was found in the
slice's Liberty model (`runs/flamenco_fm_eco_route.rst`). Its input
checks are scalars at an ideal input slew and its pins carry no slew
limit, so the top's net into `u_slice2/scan_in[0]` reached 364.6 ps of
slew at SS unseen, and the slice's hold cell behind that pin cost 142 ps
more than the model shows. Its clocked outputs carry the latest arrival,
so hold at the top registers that slice outputs feed reads 16.9 to 24.7 ps
better with the model than in flat timing. The routed slice views now
give every input the kit's 320 ps limit, and a new repair stage for the
top (`flow/common/eco_route.tcl`, `make final-flamenco_fm ECO_ROUTE=1`)
buffers that input and puts delay cells ahead of the 91 registers that
the model puts under 30 ps, routing only the nets it splits. Its runs on
the release build stopped in detailed routing on a pin without access
point (DRT-1231) on a net it had not touched; the last run, which routes
that net again, passed it, left 1,006 and then 976 violations after its
first two passes, and stopped in its third on another such pin, the scan
enable of an untouched flip-flop. That pin is now listed too, and no run
has been made with it. The stage is therefore
opt-in, the default flow is that of 1.0, and no layout after 1.0 has been
signed off. With the new views, sign-off of the 1.0 top layout fails its
slew check on that one pin (364.6 ps against 320), so `make signoff` with
the default flow no longer passes at the top. In `make -k signoff` at
commit `8efa7d3` on the release build, the slice gave `SIGNOFF PASS fm_slice: 28 passed` again with the new
views, and its final stage did not run again.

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
stage of `aa03a09`. Timing is at SS for setup and FF for hold, with 5%
derates and the specified uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+9.5 ps); top: met (+41.9 ps); flat on the sign-off extractions: **missed, -6.6 ps** on one path from `scan_in[4]` into `u_slice2` | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+14.0 ps); top: met (+3.0 ps); flat: **missed, -4.3 ps** on 26 slice return paths | same |
| Scan shift | 100 MHz | met at both levels in sign-off; flat hold in `shift` misses as above | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 179,921 at synthesis (4 x 32,392 + 50,353); 220,580 routed (4 x 40,580 + 58,260), of which 19,378 are hold cells (4 x 3,474 + 5,482) | `make synth-*`, `make size-buffers` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.6% of the free area | layout check of the slice |
| Outline | slice 22,609 um2, top 137,183 um2, 4:3 | 164.184 x 137.700 um; 427.680 x 320.760 um | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.832 um | layout check of the top |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top | layout check of the top |
| SLVT share | at most 32% | slice 13.1%, top 6.7%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice VDD 0.46%, VSS 0.55%; top VDD 1.59%, VSS 1.49% | sign-off `ir` |
| Worst data slew | 320 ps | slice 307.5 ps (FF), top 274.6 ps (SS) | sign-off `electrical` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice 336.2 and **129.1** ps; top 549.1 and **97.6** ps | `make clock-tree` |
| Power at the workload | none | slice 53.5 mW, whole block 267.5 mW (estimates) | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes; top passes | sign-off `mutants` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 passed); top: SIGNOFF PASS (29 passed) | `signoff run` of each level, within `make signoff` |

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
slice's repairs and routes again, the top's swaps thresholds without
routing), SIGNOFF PASS of both levels in one `make signoff`, the
four-state reset simulation, the scan shift simulation, the layout
checks, the size and buffer counts and the clock-tree measure, each with
its negative test, and the hand-off views with their read-back
(`make handoff`, `make handoff-check`, `runs/handoff.rst`; integration
notes in `doc/integration.rst`; workload and power in
`runs/workload.rst`).

Open:

- Flat timing of both levels on the sign-off extractions fails
  (`runs/flat_timing_release.txt`): setup -6.6 ps at SS in `func` on one
  path from `scan_in[4]` through a hold cell inside `u_slice2` (385 ps
  there in flat timing; with the slice models the same path keeps
  +136.0 ps), and hold -4.3 ps at FF on 26 paths from slice return
  registers to the crossbar's channel registers. With the slice models,
  sign-off reads +41.9 ps and +3.0 ps. The fifth layouts passed flat
  timing (+9.5 and +0.5 ps). The cause is the slice model (see After 1.0
  above and `runs/flamenco_fm_eco_route.rst`): the top's net into
  `u_slice2/scan_in[0]` has 364.6 ps of slew at SS, over the kit's 320
  ps, which neither the top's repair nor sign-off saw, since the model's
  pins had no limit; and the model's clocked outputs carry the latest
  arrival. The boundary repair stage that mends both has not yet routed
  to the end (five runs, each stopped by hand or on a pin without access
point; the violations fell only from 1,006 to 976 in the last run's
second pass). Earlier probes without
  routing: the top's port buffer `wire1967` swapped from RVT to SLVT gave
  +9.7 ps across the boundary in flat timing, and the crossbar's
  capturing flip-flops swapped to RVT made the hold misses worse (-4.9
  ps) (`runs/release.rst`); neither is in the layout.
- The routed slice views now limit every input to 320 ps, and sign-off of
  the release top with them fails `electrical` on `u_slice2/scan_in[0]`:
  364.6 ps at SS, 354.3 at TT, 349.6 at FF, in both modes (`signoff run
  --only electrical` at commit `6b1de93`,
  `runs/flamenco_fm_electrical_views.txt`). So at this commit `make
  signoff` no longer passes at the top with the default flow, until the
  boundary repair stage is in the layout. The release's own sign-off ran
  with the views of 1.0, which had no limit.
- `make handoff-check` fails on the same setup path: the top with the
  slice models and flat timing differ by 48.5 ps in `func` setup, where
  20 ps is allowed. Its other comparisons pass. In 1.0 its negative case
  `compare` added 50 ps to the flat setup figures, which on this run
  brought the failing comparison within its margin, so the case passed
  where it should fail. After 1.0 (commit `809f387`) the case sets the
  figures to 5 ns, and on the release build it fails as meant.
- Clock skew: 129.1 ps in the slice and 97.6 ps at the top against the
  specification's 55 ps (`make clock-tree`, `runs/clock_skew.rst`, three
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
  keep under 10 ps of hold (3.0 ps at least).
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
- CI took 2,559 s (43 minutes) in its last run, over its 20-minute aim.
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
| `make ci` | The test command: model tests, vectors, `signoff --only lock,design,bench,coverage,mutants` at the top, the four-state reset simulation, the slice through placement with its checks, and the early sign-off runs of both levels. |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, the project's own checks, and the hand-off views |
| `make final-fm_slice`, `make final-flamenco_fm` | A level through scan stitching, clock tree, routing, final database, SPEF and GDS, with reports and a picture |
| `make eco-fm_slice`, `make eco-flamenco_fm` | The repair stage on the routed database: in the slice, repairs and a new detailed route; at the top, threshold swaps on the last hold misses, with no routing |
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
