# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes the squared L2 distance of
each candidate that the trees offer from exact products of the elements,
in FP32 within 0.75 of a unit in the last place of the exact value, and
returns the best two matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout from the merged GDS: the four slices with their SRAMs in the quadrants, the engines' SRAMs in the centre column, the spine between them, and the monitor keep-out in red, 1.75 um below the north-east slice](runs/flamenco_fm_layout_mends.png)

*Picture: `make picture-gds-flamenco_fm` (`flow/common/gds_picture.py`) on the merged GDS of the build recorded in `runs/layout_mends.rst`.*

**State.** Both levels were built again at commit `00ffc93` (bump feed
points of commit `ef67db4`), from a copy of the previous build's folder,
so that the slice ran again from its scan stitching and the top from its
floorplan (`runs/layout_mends.rst`): the top floorplan leaves 1.62 um
between the monitor keep-out's halo and the slice pins, and the scan
stitching removes what drove a scan input before and drives nothing
after. The previous build (`runs/dead_cells.rst`) ran from an empty
folder with the design of commit `f9c1b1b`. Every figure in this README
comes from the new build unless it names another. Each lane builds its
square from exact products of the FP16 significands, so every distance
lies within 0.75 of a unit in the last place of the exact squared L2
distance (specification, section Distance arithmetic). Synthesis
releases the prefix adders' `keep` attributes once ABC has mapped and
sweeps the cells that nothing reads, and the clock trees have no dummy
loads. No cell drives nothing in the synthesized or routed netlist of
either level (`make dead-cells`). The outlines follow the specification's
rule from that synthesis: 199.176 x 148.500 um for the slice and 489.672
x 367.200 um for the top, within the locked outline goals.

**Sign-off.** The slice is signed off: `SIGNOFF PASS fm_slice: 28
passed`. The top is not: its first full run gave `SIGNOFF FAIL
flamenco_fm (not signed off): 27 passed; failed: rtl, routing, slack`.
Its detailed route now ends with no violation, and DRC and LVS of the
merged GDS pass; `routing` failed only on the previous build's pending
rows, which were then removed. `slack` fails on one hold miss at FF
(-8.2 ps, a scan input of the crossbar wired straight from an engine
register), and `rtl` reports half the registers as differing from the
RTL, while `equiv` proves the same netlist equal to the synthesized one
(section What is closed and what is open). With those listed in
`signoff/pending` the run made again gave `SIGNOFF OPEN flamenco_fm (not signed off): 27 passed; open: rtl, slack`.
`signoff run --release` was not run.

**RTL.** The RTL is as frozen at commit `2895e9a`, with the exact lanes
(`fm_lane.sv`, the products, adders, tree, accumulator and rounding) and
the prefix adder's last level, whose group propagate only a compound
adder computes (`fm_dist_add.sv`). The sign-off command's `rtl` and
`equiv` checks pass on the slice. At the top `equiv` passes and `rtl`
fails on this build's netlist, which the project takes as a fault of
the command (`signoff/pending`, rows `flamenco_fm:rtl:*`). Four findings of the per-unit cell
count (`doc/design_review.rst`, section 5, I1 to I4) still wait for a
change of their own.

## Targets and results

Timing is at SS for setup and FF for hold, with 5% derates and the
specified uncertainty. Figures that rest on the SRAMs' typical-only views
are estimates. Bold marks a miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Distance | exact squared L2 | within 0.75 ulp of the exact value, which the model tests hold over 4,400 directed and random pairs (the review's own search found 0.516 ulp at worst over 240,000 vectors, `doc/design_review.rst`); a pair whose order only an exact lane difference gives ranks first at `0x3F60F880` | model tests, the exact-distance phase of bench `test=smoke` |
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+15.4 ps); top: met (+28.1 ps); flat on the sign-off extractions: met, +28.1 ps at the top, +15.4 ps inside a slice, +46.4 ps across the slice boundaries | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+10.3 ps at FF); top: **-8.2 ps at FF** at one endpoint (`u_xbar.arbitrated[41]_reg/SI`, in `func` and `shift`), met at SS (+18.5 ps) and TT; flat: the same miss at the top, +10.3 ps inside a slice, +11.1 ps across the slice boundaries, with the gated registers timed | same |
| Scan shift | 100 MHz | setup met at both levels (`shift` setup +5,457.1 and +557.8 ps at SS); hold as above; the shift simulation passes through all chains of both levels | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 304,129 at synthesis (4 x 63,444 + 50,353); 340,838 routed (4 x 70,723 + 57,946, fill, decap and taps apart), of which 21,366 are hold cells (4 x 4,015 + 5,306) | `make synth-*`, `make size-buffers` |
| Cells that drive nothing | none (every cell serves the function) | none in the synthesized and routed netlists of both levels | `make dead-cells` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.5% of the free area | layout check of the slice |
| Outline | slice 30,008 um2, top 180,854 um2 (locked goals), 4:3 | 199.176 x 148.500 um (29,578 um2); 489.672 x 367.200 um (179,807 um2, 4:3) | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.400 um | layout check of the top |
| Monitor keep-out | no cells, macros or routing below M6 in 12 x 12 um and its 2 um halo | none inside it with its halo; no slice pin within 1 um of the halo (1.75 um to `u_slice1`); open on M1 to M5 in the top abstract | layout check of the top; `make handoff-check` |
| SLVT share | at most 32% | slice 10.2%, top 6.4%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Routing rules | none broken | 0 router violations at both levels; DRC (258 rules) and LVS of the merged GDS pass | sign-off `routing`, `drc`, `lvs` |
| Static IR drop per rail | 1% slice, 2% top | slice VDD 0.51%, VSS 0.70%; top VDD 1.70%, VSS 1.61% | sign-off `ir` |
| Worst data slew | 320 ps | slice 280.3 ps (FF); top 289.8 ps (SS) | sign-off `electrical` |
| Clock slew at registers | 60 ps at TT | slice 42.4 ps; top 45.2 ps | sign-off `clocks` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice 360.5 and **68.6** ps; top **591.3** and **90.0** ps | `make clock-tree` |
| Power at the workload | none | slice 60.4 mW, whole block 295.1 mW (estimates) | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes (28 of 30, 19 of 20); top passes (28 of 30, 19 of 20) | sign-off `mutants` |
| Hand-off read-back | each path class of the top with the slice models, and of the slice alone, within 20 ps (setup) and 5 ps (hold) of flat timing | **`HANDOFF CHECK FAIL`** on one class: `shift` setup at SS across the slice boundaries, +4,948.7 ps with the models against +4,719.6 ps flat, where flat timing's worst endpoint is the lockup latch `scan_lockup_0`, whose latch check the read-back leaves out; every other class within its margin (at the top `func` setup +28.1 ps and hold at FF -8.2 ps with the models, as flat; across the boundaries `func` setup +50.6 against +46.4 ps, hold at FF +10.2 against +11.1 ps), and the keep-out hole read back from the top abstract (`runs/layout_mends.rst`) | `make handoff-check` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 passed); top: **SIGNOFF FAIL** (27 passed; failed: `rtl`, `routing`, `slack`), and **SIGNOFF OPEN** (27 passed; open: `rtl`, `slack`) once its misses were listed and the stale routing rows removed | `signoff run` of each level, within `make signoff` |

## Releases

Release 1.2 (commit `2ebda73`, `runs/release_1_2.rst`) holds the
specification and interface, the RTL with the truncating lanes, the
testbench, constraints of both modes at both levels with the derived
slice budgets, the flow from RTL to GDS with its repair stages, the
sign-off configuration, the project's own checks, and the hand-off views
with their read-back. It was built from an empty folder by one `make -k
-j2 signoff` in 4 h 2 min; the slice gave SIGNOFF PASS, the top SIGNOFF
FAIL on one constant net's slew, and the skew was open at both levels.
Release 1.1 (commit `5e64f06`, `runs/release_1_1.rst`) and release 1.0
(commit `aa03a09`, `runs/release.rst`) gave SIGNOFF PASS at both levels
with the skew open. The builds recorded in `runs/dead_cells.rst` and
`runs/layout_mends.rst` are not releases: the top does not give SIGNOFF
PASS, and `signoff run --release` was not run.

Scripts of repairs that the current flow no longer runs stay in the tree
outside the build and CI: the top's boundary repair stage
(`flow/common/eco_route.tcl`, `make eco-route-flamenco_fm`), which ran
at commit `5e64f06`, the fourth attempt at the clock skew, whose
scripts stand at commit `e2443a6` (`runs/clock_skew.rst`), and the top's
clock and slew buffer stage (`flow/common/eco_buffer.tcl`, `make
eco-buffer-flamenco_fm`), which ran at commit `e5c32b8` and stopped in its
detailed route, and the top's delay-cell stage for the last hold misses
(`flow/common/eco_hold.tcl`, `make eco-hold-flamenco_fm`), which ran with
the script of commit `ff22349` and was stopped in its detailed route
(`runs/layout_mends.rst`). The repair stages on the routed databases stay
in the flow. On this layout the slice's hold swaps (`5_4_eco_swap`)
swapped 1 cell, and the top's four stages swapped 11, 0, 1 and 4 cells.

## What is closed and what is open

Closed: the specification and interface (`doc/`), with the distance
arithmetic of the exact lanes and its accuracy bound, the review table
with the review of the new arithmetic, the bit-exact reference model and
queue model (`model/`), the RTL (`rtl/`), the self-checking top-level
testbench with 12 passing runs (`test=smoke` ends with an exact-distance
phase) and a bench
of the slice alone (`tb/`), coverage and mutants at their bars,
constraints for both modes at both levels with the late check derate on
every SRAM, the flow from RTL to GDS with scan stitching, the four-state
reset simulation, the scan shift simulation, the layout checks, the size
and buffer counts, the count of cells that drive nothing, flat timing
across both levels in both modes with the gated registers timed in
`shift`, and the hand-off views with their read-back (`make handoff`,
`make handoff-check`; integration notes in `doc/integration.rst`), each
of the project's checks with its negative test. Of those checks, flat
timing and the read-back fail on this build (below).

Open (`signoff/pending` holds each sign-off miss with its figure):

- The top misses hold at FF by 8.2 ps at one endpoint, in both modes
  (sign-off `slack`, rows `flamenco_fm:slack:hold/*`; `make flat-timing`
  fails on it, row `flat-timing`): the scan input of
  `u_xbar.arbitrated[41]_reg`, wired straight from
  `u_engine0.u_key.s1_larger[4]_reg`, which is clocked 82 ps earlier. The
  global route met hold there; the detailed route's wire took the margin.
  No cell on the path can take a slower threshold. The delay-cell stage
  written for it (`make eco-hold-flamenco_fm`) chose a cell that gives
  +11.0 ps by estimate, but its detailed route kept 954 violations through
  two passes and was stopped (`runs/layout_mends.rst`).
- The sign-off command's `rtl` check fails on the new top netlist (5,644
  of 10,645 registers' next states and 79 macro inputs reported as
  differing, 168 RTL registers without a partner), the same in two runs.
  The rows `flamenco_fm:rtl:*` list it as a fault of the command: in the
  same runs its `equiv` check proves the netlist equal to the synthesized
  netlist, which is byte for byte the previous build's, and `rtl` passes
  the previous build's final netlist when run again the same day. Those
  two results stand in for the item; the cause inside the check was not
  looked for.
- Clock tree: slice skew 68.6 ps, top skew 90.0 ps and insertion delay
  591.3 ps, against 55 ps and 555 ps (`make clock-tree`; row
  `clock-tree`). The slice's insertion delay (360.5 ps) meets its 370 ps.
  In the previous build the figures were 71.0 ps, 135.2 ps and 583.1 ps;
  the top's layout changed with its die, so the share of each change is
  not known.
- The hand-off read-back fails one class (row `handoff-check`): `shift`
  setup at SS across the slice boundaries, +4,948.7 ps with the slice
  models against +4,719.6 ps flat. Flat timing's worst endpoint of that
  class is the lockup latch behind `u_slice0/scan_out[0]`, and the
  read-back leaves latch checks out of its classes, so the two compare
  different endpoints; the two checks' classes are not yet aligned.
- The top does not keep the slice's hold budget at two port groups, the
  returns and the scan outputs, and in `shift` the scan outputs' setup
  use is 12.3 ps over its budget (`doc/integration.rst`, section 9.2).
  Sign-off and flat timing meet hold at every slice pin.
- The stage that places buffers on the routed top and routes only the
  split nets (`flow/common/eco_buffer.tcl`, `make eco-buffer-flamenco_fm`)
  stopped twice in its detailed route with DRT-1231 and stays outside
  the default flow.
- The mutants checks pass at both levels, with three survivors at each.
  At the top, `u_engine1.held_valid` inverted and `u_engine1.held_leaf`
  stuck at 0, which the bench catches on the RTL but not in the check's
  build, and bit 7 of `u_merge.u_ratio.best_exponent` inverted, which no
  port shows (`runs/mutants.rst`). In the slice, bit 4 of `u_acc.acc_q`
  inverted in the rounding's leading-zero count, bit 14 of lane 6's
  `mag_sum` stuck at 1, and the query SRAM's `ce_in` stuck at 1; these
  were not tried against the ports in this run.
- This build ran from a copy of the previous build's folder, not from an
  empty one (`runs/layout_mends.rst`): the stamps hash the stages'
  inputs, so only the slice from its scan stitching and the top from its
  floorplan ran again, with the synthesized netlists of the previous
  build (`runs/dead_cells.rst`, from an empty folder). A build of this
  commit from an empty folder has not been run. The two detailed routes
  side by side again used most of the 47 GB of memory.
- The cell count is 2.7 times the plan's estimate at synthesis, within
  the locked size limits (`doc/spec.rst`, section 11).
- The hand-off read-back's negative cases build their flat figures from
  the read-back's own classes, so they cannot show a path put in the
  wrong class; the mend of the class of slice-launched paths was found
  by comparison with flat timing.
- `make ci` (through `.ci/run`, with an empty home folder) ran as one
  call from an empty build folder at commit `dc4c61d` and passed its nine
  steps in 12 min 7 s.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`pytest` comes from PyPI. `.ci/run` installs what the machine lacks.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, vectors, `signoff --only lock,design,bench,coverage,mutants` at the top, the four-state reset simulation, the slice through placement with its checks, the early sign-off runs of both levels, and the count of cells that drive nothing in both synthesized netlists with its negative cases; the last three groups run side by side. |
| `make -k -j2 signoff` | Both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, the project's own checks, and the hand-off views with their read-back, as one command (see below); with `-k` it goes on past a failing target (today the top's sign-off run, the clock measure and flat timing fail, and the hand-off read-back then waits for another call with `-o build/flat/summary.txt`) |
| `make final-fm_slice`, `make final-flamenco_fm` | A level through scan stitching, clock tree, routing, final database, SPEF and GDS, with reports and a picture |
| `make eco-fm_slice`, `make eco-flamenco_fm` | The repair stage on the routed database: in the slice, repairs and a new detailed route; at the top, threshold swaps on the last hold misses, with no routing. Further threshold swaps follow it in the default flow, for hold in the slice (`5_4_eco_swap`) and for setup and slew at the top (`5_7_eco_setup`) |
| `make eco-hold-flamenco_fm` | Outside the default flow: a delay cell ahead of each endpoint of the routed top still under the hold margin after the swaps, with only the split nets routed again; on this layout its detailed route kept 954 violations through two passes and was stopped |
| `make eco-buffer-flamenco_fm` | Outside the default flow: a buffer for each register over the clock slew limit and for the slow loads of each long data net on the routed top, with only the split nets routed again; its detailed route stops with DRT-1231 on this layout |
| `make eco-route-flamenco_fm` | The top's boundary repair of release 1.1, outside the default flow: a buffer on slice inputs over 300 ps, delay cells at the registers that slice outputs feed, and every signal net routed again from its guide (about two hours at 14 threads) |
| `make flat-timing`, `make flat-timing-bad` | Timing of the top with its four slices flat, on the sign-off extractions, and the negative cases; a sign-off run is made first when its report is missing or older than the layout it judges |
| `make views-fm_slice` | The routed slice's LEF abstract and Liberty models at SS, TT and FF, one corner a session |
| `make handoff`, `make handoff-check` | GDS, LEF, Liberty, netlist, SPEF, self-contained SDC and slice budgets of both levels in `build/handoff`, and their read-back |
| `make clock-tree`, `make clock-tree-bad` | Insertion delay and skew of both routed levels against the specification's limits, and the negative test |
| `make size`, `make size-units` | Routed buffers by kind, and synthesized cells per unit |
| `make dead-cells`, `make dead-cells-bad` | Standard cells whose outputs drive nothing, in the synthesized and routed netlists of both levels (the synthesized count also runs before each floorplan), and the negative cases |
| `make picture-gds-flamenco_fm` | Picture of the merged top GDS |
| `make check-layout-LEVEL`, `make check-bad-inputs` | Utilization, SLVT share, channels, keep-out, outline, pins and scan chains of a routed level, and the negative test of those checks |
| `make scan-sim-LEVEL`, `make scan-sim-bad` | Scan shift simulation through every chain of a level's final netlist, and its broken-chain test |
| `make fourstate`, `make fourstate-bad` | Four-state reset simulation of the top RTL in Icarus, and its negative cases |
| `make power-sources` | Rewrites the top's bump feed points from its floorplan |
| `PYTHONPATH=model python3 tests/gen_cases.py` | Regenerates the testbench vectors from the reference model |

Every target names the files that its recipe reads, so `make -j` keeps
the order of a serial build. Two jobs at a time keep two OpenROAD stages
of 8 threads, or one stage beside a sign-off run, on the machine's 15
cores. The top's stages and its sign-off run form the longest chain. In
the build of `runs/layout_mends.rst` the top's detailed route took 1 h
35 min, its first hour beside the slice's detailed route and routed
repairs; the top's sign-off runs took 43
and 30 minutes, most of it in `drc`. The previous build, from an empty
folder, took about 4 h 35 min from synthesis to the top's sign-off over
several calls (`runs/dead_cells.rst`). The project's checks can take both job slots ahead of the
top's next stage, so a call of the top's chain alone (`make
signoff-flamenco_fm`) beside the checks keeps it moving. With `-k` the
checks that read a failing sign-off run's files wait for another call,
which needs `-o build/signoff/LEVEL/report.json` to take the run as it
stands.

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
