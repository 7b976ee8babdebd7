# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes exact squared L2 distances
in FP32 for the candidates that the trees offer, and returns the best two
matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout from the merged GDS: the four slices with their SRAMs, the engines' SRAMs in the centre column, and the monitor keep-out in red](runs/flamenco_fm_route5.png)

The slice's fifth layout, which is its fourth routed database taken
through the repair stage on the routed database, gives SIGNOFF PASS with
28 checks passed (`runs/fm_slice_signoff7.txt`). The top's fifth layout,
with the new power grid, hold delay cells and the scan inputs timed on
`clk`, gives `SIGNOFF PASS flamenco_fm: 29 passed` (`runs/flamenco_fm_signoff6.txt`). Slack,
electrical, clocks, crossings, IR drop, equivalence, the RTL comparison
(with the scan flops' SI pins held), LVS, routing, gate-level runs,
coverage, mutants and power pass at the top, and DRC passes on the 284 of 1,419 windows that the command samples. A first top
run, on a final database that the report-only repair stage had written
again after extraction, failed LVS and routing (`runs/flamenco_fm_signoff5.txt`).
Both levels give SIGNOFF PASS in these runs. The design is not yet
signed off as the specification defines it, which needs one clean `make
signoff` run with the project's own scripts passing. A build by make from
an empty folder at commit `3941379` reproduced the slice and its SIGNOFF
PASS, but its top layout came out different and fails sign-off on hold
by 4.0 ps (`runs/clean_run.rst`), and the project's clock measure still
fails on skew. Release 1.0 is not cut.

**RTL freeze.** The RTL is frozen at commit `2895e9a`. With packed arrays
for the engines' query counters and queue entries (its last change), the
sign-off command's `rtl` and `equiv` checks pass on the synthesized top
netlist. From that commit on, an RTL change needs a reason from a report,
a review or a failing test. Four findings of the per-unit cell count
(`doc/design_review.rst`, section 5) wait for such a change.

## Targets and results

The slice figures come from its fifth layout (`runs/fm_slice_route5.rst`):
the routed database built from the files of commit `84b17ed`, taken
through the repair stage of commit `679fd9a`, and its sign-off run on a
checkout of commit `8cf4af0`. The top's come from its fifth layout, built
from the files of commit `12fb412` against the fourth slice layout's
clock-tree views and finished at commit `326f39b`
(`runs/flamenco_fm_route5.rst`), and its sign-off run on a checkout of
commit `b0a5c74` (`runs/flamenco_fm_signoff6.txt`). Timing is at SS for setup and FF for
hold, with 5% derates and the specified uncertainty. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+9.5 ps); top: met (+45.8 ps at sign-off, +25.0 ps in the flow); flat on the sign-off extractions: +9.5 ps | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+14.0 ps); top: met (+0.8 ps at sign-off); flat: +0.5 ps at FF | same |
| Scan shift | 100 MHz | met at both levels | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 179,921 at synthesis (4 x 32,392 + 50,353); 220,480 routed (4 x 40,580 + 58,160), of which 19,356 are hold cells (4 x 3,474 + 5,460) | `make synth-*`, `make size` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.6% of the free area | layout check of the slice |
| Outline | slice 22,609 um2, top 137,183 um2, 4:3 | 164.184 x 137.700 um; 427.680 x 320.760 um | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.832 um | layout check of the top |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top | layout check of the top |
| SLVT share | at most 32% | slice 13.1%, top 6.8%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice and top pass at sign-off | sign-off `ir` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice 336.2 and 129.1 ps; top 554.3 and 108.6 ps | `make clock-tree` |
| Slice power at the workload | none | 53.5 mW | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes; top passes | sign-off `mutants` |
| Sign-off | SIGNOFF PASS at both levels | slice PASS (28 passed); top: SIGNOFF PASS flamenco_fm (all checks pass) | `signoff run` of each level |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table, the
bit-exact reference model and queue model (`model/`), the full-size RTL
(`rtl/`), frozen at commit `2895e9a`, the self-checking top-level
testbench with 12 passing runs and a bench of the slice alone (`tb/`),
coverage and mutants at their bars, constraints for both modes at both
levels, the flow from RTL to GDS with scan stitching, a clock structure of
its own in the slice and a repair stage on the routed database, SIGNOFF PASS of the slice's and the top's fifth layouts in separate
runs, flat timing across both levels, the four-state reset simulation, the scan shift
simulation, the layout checks, the size and buffer counts and the
clock-tree measure, each with its negative test, and the hand-off views
with their read-back (`make handoff-files`, `make handoff-check`, built
from the fifth layouts, `runs/handoff.rst`; integration notes in
`doc/integration.rst`; workload and power in `runs/workload.rst`).

Open:

- Sign-off of both levels came from separate runs on the fifth layouts,
  not from one clean `make signoff` run. A build by make from an empty
  folder at commit `3941379` gave the fifth slice layout byte for byte and
  its SIGNOFF PASS (28 passed). Its top parts from the fifth top layout at
  global placement, for an input not found, and fails sign-off on hold:
  -4.0 ps at FF on 27 endpoints, the write data pins of one engine memory
  whose clock branch ends 27.9 ps late (`runs/clean_run.rst`). The top's
  repair stage, which only reports, would need to route the changed nets
  alone to mend it.
- The first top run's LVS and routing failures went away once the
  report-only repair stage passed the routed database on unchanged. The
  rewritten database's wires were not compared, so that cause is likely,
  not shown (`runs/flamenco_fm_route5.rst`).
- Clock skew: 129.1 ps in the slice and 108.6 ps at the top against the
  specification's 55 ps (`make clock-tree`). The slice's routed tree
  spreads register latencies from 289.0 to 418.1 ps where the placement
  estimate gave 27 ps. At the top, the branch step's rounds do not settle
  (`u_slice1` ends 54.5 ps late after six rounds; in the build from an
  empty folder the slices land within 10.5 ps and the skew is 97.6 ps).
  Keeping the best build of each branch is the next change there.
- The repair stage at the top only reports, since a change there routes
  every signal net again (about three hours). The detailed router of this
  release broke its connectivity check when only the changed nets were
  routed again (`runs/fm_slice_route5.rst`).
- The slice's repair stage was run outside make at 5 threads for the
  fifth layout; make's run of it at 8 threads gave the same database.
- Two slice nets (`scan_en` tree, 368 ps, and one data net, 340 ps) are
  over 320 ps in the flow's own slew estimate, which is more pessimistic
  than sign-off's `electrical`, which passes.
- Hold cells: 3,474 in each slice and 5,460 at the top, most of them on
  scan shift paths between neighbouring flip-flops.
- Three slice mutants survive in the project's own bench of the slice
  (`runs/mutants.rst`); the sign-off command's mutants check passes.
- CI took 2,656 s (44 minutes) in its last run, over its 20-minute aim.
- The top is implemented against the slice's clock-tree views; sign-off
  times it with the routed slice's views.
- The cell count is 58% over the plan's estimate at synthesis, within the
  locked size limits (`doc/spec.rst`, section 11).
- The hand-off views were written by `make handoff-files` from the fifth
  layouts as they stand; `make handoff` itself, which first makes the
  layouts, was not run on them. On the flow's extraction, which the
  hand-off SPEF is, the top with the slice models misses hold by 1.3 ps
  on two endpoints at FF, where sign-off gives +0.8 ps
  (`runs/handoff.rst`).
- Release 1.0 is not cut. The build from an empty folder fails at the
  top, and the project's own clock measure fails at both levels.
  `signoff run --release` was not run.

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
only when the content of its inputs changes. The flow runs at a fixed 8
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
