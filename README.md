# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes the squared L2 distance of
each candidate that the trees offer from exact products of the elements,
in FP32 within 0.75 of a unit in the last place of the exact value, and
returns the best two matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout from the merged GDS: the four slices with their SRAMs in the quadrants, the engines' SRAMs in the centre column, the spine between them, and the monitor keep-out in red, whose halo meets the south edge of the north-east slice](runs/flamenco_fm_dead_cells.png)

*Picture: `make picture-gds-flamenco_fm` (`flow/common/gds_picture.py`) on the merged GDS of the build recorded in `runs/dead_cells.rst`.*

**State.** Both levels were built from an empty folder, in several make
calls, with the design of commit `f9c1b1b` and the flow of commit
`1617d4a`, whose global route runs its repairs outside the incremental
routing session (`runs/dead_cells.rst`). Every figure in this README
comes from that build unless it names another. Each lane builds its
square from exact products of the FP16 significands, so every distance
lies within 0.75 of a unit in the last place of the exact squared L2
distance (specification, section Distance arithmetic). Synthesis
releases the prefix adders' `keep` attributes once ABC has mapped and
sweeps the cells that nothing reads, and the clock trees have no dummy
loads. No cell drives nothing in either synthesized netlist or in the
routed top; one does in the routed slice (`make dead-cells`). The
outlines follow the specification's rule from that synthesis: 199.176 x
148.500 um for the slice and 485.352 x 363.960 um for the top, within
the locked outline goals.

**Sign-off.** The slice is signed off: `SIGNOFF PASS fm_slice: 28
passed`. The top is not: `SIGNOFF FAIL flamenco_fm (not signed off): 28
passed; failed: routing`. Its detailed route left 9 violations at return
pins of `u_slice1` that stand right above the monitor keep-out's halo,
which no legal route reaches (section What is closed and what is open).
Timing, slew, IR drop, DRC and LVS of the merged GDS, the outline goal
and every other check pass at the top. The violations stand in
`signoff/pending` since that run, and the run made again with them
listed gave `SIGNOFF OPEN flamenco_fm (not signed off): 29 passed; open:
routing`. `signoff run --release` was not run.

**RTL.** The RTL is as frozen at commit `2895e9a`, with the exact lanes
(`fm_lane.sv`, the products, adders, tree, accumulator and rounding) and
the prefix adder's last level, whose group propagate only a compound
adder computes (`fm_dist_add.sv`). The sign-off command's `rtl` and
`equiv` checks pass on both levels. Four findings of the per-unit cell
count (`doc/design_review.rst`, section 5, I1 to I4) still wait for a
change of their own.

## Targets and results

Timing is at SS for setup and FF for hold, with 5% derates and the
specified uncertainty. Figures that rest on the SRAMs' typical-only views
are estimates. Bold marks a miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Distance | exact squared L2 | within 0.75 ulp of the exact value, which the model tests hold over 4,400 directed and random pairs (the review's own search found 0.516 ulp at worst over 240,000 vectors, `doc/design_review.rst`); a pair whose order only an exact lane difference gives ranks first at `0x3F60F880` | model tests, the exact-distance phase of bench `test=smoke` |
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+10.1 ps); top: met (+48.0 ps); flat on the sign-off extractions: met, +48.0 ps at the top, +10.1 ps inside a slice, +73.2 ps across the slice boundaries | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+10.1 ps at FF); top: met (+4.7 ps at FF); flat: met (+4.7 ps at FF at the top, +10.1 ps inside a slice, +12.9 ps across the slice boundaries), in `shift` too, with the gated registers timed | same |
| Scan shift | 100 MHz | met at both levels (`shift` setup +5,457.5 and +540.2 ps at SS; hold as above); the shift simulation passes through all chains of both levels | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 304,129 at synthesis (4 x 63,444 + 50,353); 341,000 routed (4 x 70,741 + 58,036, fill, decap and taps apart), of which 21,425 are hold cells (4 x 4,028 + 5,313) | `make synth-*`, `make size-buffers` |
| Cells that drive nothing | none (every cell serves the function) | none in either synthesized netlist or in the routed top; **1** in the routed slice (`place9005`, a repair buffer left by the scan stitching) | `make dead-cells` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.5% of the free area | layout check of the slice |
| Outline | slice 30,008 um2, top 180,854 um2 (locked goals), 4:3 | 199.176 x 148.500 um (29,578 um2); 485.352 x 363.960 um (176,650 um2, 4:3) | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.400 um | layout check of the top |
| Monitor keep-out | no cells, macros or routing below M6 in 12 x 12 um and its 2 um halo | no cell or macro; **8 wire pieces of M4 and M5, 39 nm inside the halo's north edge**, at return pins of `u_slice1`; open on M1 to M5 in the top abstract | layout check of the top; `make handoff-check` |
| SLVT share | at most 32% | slice 10.2%, top 6.5%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Routing rules | none broken | slice: 0; top: **9** router violations at `u_slice1`'s return pins (4 M5 and 3 M6 shorts with obstructions, 2 spacing); DRC and LVS of the merged GDS pass | sign-off `routing`, `drc`, `lvs` |
| Static IR drop per rail | 1% slice, 2% top | slice VDD 0.51%, VSS 0.70%; top VDD 1.67%, VSS 1.71% | sign-off `ir` |
| Worst data slew | 320 ps | slice 270.2 ps (FF); top 284.0 ps (SS) | sign-off `electrical` |
| Clock slew at registers | 60 ps at TT | slice 40.9 ps; top 58.2 ps | sign-off `clocks` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice 361.5 and **71.0** ps; top **583.1** and **135.2** ps | `make clock-tree` |
| Power at the workload | none | slice 60.4 mW, whole block 295.2 mW (estimates) | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes (28 of 30, 19 of 20); top passes (28 of 30, 19 of 20) | sign-off `mutants` |
| Hand-off read-back | each path class of the top with the slice models, and of the slice alone, within 20 ps (setup) and 5 ps (hold) of flat timing | `HANDOFF CHECK PASS`: every class within its margin (at the top `func` setup +48.0 ps and hold at FF +4.7 ps with the slice models, as in flat timing; across the slice boundaries setup +77.0 against +73.2 ps and hold +12.2 against +12.9 ps; inside the slices equal), and the keep-out hole read back from the top abstract (`runs/dead_cells.rst`) | `make handoff-check` |
| Sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS (28 passed); top: **SIGNOFF FAIL** (28 passed; failed: `routing`), and **SIGNOFF OPEN** (29 passed; open: `routing`) once its misses were listed | `signoff run` of each level, within `make signoff` |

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
with the skew open. The build recorded in `runs/dead_cells.rst` is not
a release: the top does not give SIGNOFF PASS, and `signoff run
--release` was not run.

Scripts of repairs that the current flow no longer runs stay in the tree
outside the build and CI: the top's boundary repair stage
(`flow/common/eco_route.tcl`, `make eco-route-flamenco_fm`), which ran
at commit `5e64f06`, the fourth attempt at the clock skew, whose
scripts stand at commit `e2443a6` (`runs/clock_skew.rst`), and the top's
clock and slew buffer stage (`flow/common/eco_buffer.tcl`, `make
eco-buffer-flamenco_fm`), which ran at commit `e5c32b8` and stopped in its
detailed route. The repair stages on the routed databases stay in the
flow. On this layout the slice's hold swaps (`5_4_eco_swap`) and the
top's second pass of hold swaps (`5_5_eco_swap`) found nothing to swap;
the top's other stages swapped 58, 4 and 2 cells.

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
and buffer counts, the count of cells that drive nothing, flat timing across both levels in both modes with the
gated registers timed in `shift`, and the hand-off views with their
read-back (`make handoff`, `make handoff-check`; integration notes in
`doc/integration.rst`), each of the project's checks with its negative
test.

Open (`signoff/pending` holds each sign-off miss with its figure):

- The top's detailed route ends with 9 violations at return pins of
  `u_slice1` (sign-off `routing`, rows `flamenco_fm:routing:*`), and
  their wires leave 8 pieces of M4 and M5, 39 nm deep, inside the
  keep-out's halo (layout check `keepout_routing`, row `check-layout`).
  The smaller die moved the keep-out 2.75 um east against `u_slice1`, so
  its halo ends 0.130 um below eight of the slice's return pins, between
  the halo's M1 to M5 blockage and the slice abstract's M6 blockage. The
  floorplan rule gave the keep-out no room for the slice pins beside it.
  Branch `layout-mends` (commit `7691f8a`) leaves 1.62 um there and adds
  a layout check on it, which fails on this floorplan; it was built to
  the floorplan only (489.672 x 367.200 um, within the outline goal).
  DRC and LVS of the merged GDS pass.
- One cell of the routed slice drives nothing (`place9005`, row
  `dead-cells`): the placement repair buffered a flop's output for a
  scan input that the stitching then connected elsewhere. Branch
  `layout-mends` (commit `6dd85a4`) removes such a buffer in the
  stitching; it was built to the slice's placement only.
- Clock tree: slice skew 71.0 ps, top skew 135.2 ps and insertion delay
  583.1 ps, against 55 ps and 555 ps (`make clock-tree`; row
  `clock-tree`). The slice's insertion delay (361.5 ps) meets its 370 ps.
  Against the previous build, whose trees had dummy loads, the slice's
  skew fell from 75.9 ps and the top's rose from 104.1 ps; the layouts
  differ in more than the dummy loads, so the share of each change is
  not known.
- The top does not keep the slice's hold budget at all port groups
  (`doc/integration.rst`, section 9.2). Sign-off and flat timing meet
  hold there.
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
- The build ran as several make calls (`runs/dead_cells.rst`): the
  top's global route stopped once with GRT-0228 before the global route
  script was mended, and the calls were split so that the top's route
  did not wait behind the project's checks. Two detailed routes side by
  side used the whole 47 GB of memory and some swap.
- The cell count is 2.7 times the plan's estimate at synthesis, within
  the locked size limits (`doc/spec.rst`, section 11).
- The hand-off read-back's negative cases build their flat figures from
  the read-back's own classes, so they cannot show a path put in the
  wrong class; the mend of the class of slice-launched paths was found
  by comparison with flat timing.
- `make ci` (through `.ci/run`, with an empty home folder) ran as one
  call from an empty build folder at commit `781c58b` and passed its nine
  steps in 22 min 35 s.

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
| `make -k -j2 signoff` | Both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, the project's own checks, and the hand-off views with their read-back, as one command (see below); with `-k` it goes on past a failing target (today the clock measure, the top's layout check and the routed slice's dead-cell count fail) |
| `make final-fm_slice`, `make final-flamenco_fm` | A level through scan stitching, clock tree, routing, final database, SPEF and GDS, with reports and a picture |
| `make eco-fm_slice`, `make eco-flamenco_fm` | The repair stage on the routed database: in the slice, repairs and a new detailed route; at the top, threshold swaps on the last hold misses, with no routing. Further threshold swaps follow it in the default flow, for hold in the slice (`5_4_eco_swap`) and for setup and slew at the top (`5_7_eco_setup`) |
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
the build of `runs/dead_cells.rst` the top's detailed route took 2 h 9
min beside the slice's, and both together used the machine's 47 GB and
some swap; synthesis to the top's sign-off took about 4 h 35 min over
several calls. The project's checks can take both job slots ahead of the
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
