# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes the squared L2 distance of
each candidate that the trees offer from exact products of the elements,
in FP32 within 0.75 of a unit in the last place of the exact value, and
returns the best two matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Top layout from the merged GDS of the build of the exact lanes: the four slices with their SRAMs in the quadrants, the engines' SRAMs in the centre column, the spine between them, and the monitor keep-out in red](runs/flamenco_fm_exact_lanes.png)

*Picture: `make picture-gds-flamenco_fm` (`flow/common/gds_picture.py`) on the merged GDS of the build of the exact lanes, commit `e186681` (`runs/exact_lanes.rst`); the top rebuilt from its tree gives the same file, byte for byte.*

**State.** Each lane now builds its square from exact products of the
FP16 significands, so every distance lies within 0.75 of a unit in the
last place of the exact squared L2 distance (specification, section
Distance arithmetic). The lanes take about twice the cells, so the
slice's outline was derived again by the specification's rule (199.176 x
150.660 um at 51.4%) and the top's with it (491.076 x 368.280 um). Both
levels were built from an empty folder with these lanes, the late check
derate on the engine SRAMs, flat timing that times the gated registers in
`shift`, and a top abstract open over the monitor keep-out
(`runs/exact_lanes.rst`). Stages of threshold swaps on the routed
databases then took up the slice's last hold miss and the top's setup
miss without routing (same record, section Repairs on the routed
databases). The top was then built again from its tree with two repairs
before routing, a buffer for the one register far from its leaf and a
wider slew margin in the global route's repair (same record, section Top
rebuilt from its tree with repairs before routing). Every slice figure
in this README comes from the build with the repairs on the routed
databases, every top and flat figure from the top's rebuild, of the
flow of commit `2338c7a` and the design of commit `e186681`, unless it
names another. The first build ran as several make calls, since the
top's floorplan stopped once and the kernel ended one detailed route for
want of memory (same record).

**Sign-off.** Neither level is signed off. The slice gives `SIGNOFF OPEN
fm_slice (not signed off): 27 passed; open: goals`: timing, slew and
every other check pass, and only its outline exceeds the locked goal.
The top gives `SIGNOFF OPEN
flamenco_fm (not signed off): 27 passed; open: levels, goals`: setup, hold, data and clock slew and every
other check pass, its outline exceeds the locked goal, and `levels`
follows the slice's open verdict. Flat timing across both levels passes in both modes. The layout
checks, the scan shift simulation, the four-state reset simulation and
the SRAM derate check pass, each with its negative cases; the clock
measure fails at both levels, and the hand-off read-back fails on one
class, the top's hold at FF, which the slice models read 5.5 ps lower
than flat timing against a 5 ps margin. Each miss stands in `signoff/pending`
with its figure (section What is closed and what is open), and `signoff
run --release` was not run.

**RTL.** The RTL changed for the exact lanes (`fm_lane.sv`, the
products, adders, tree, accumulator and rounding), after a failing test
of the distance arithmetic; the rest is as frozen at commit `2895e9a`.
The sign-off command's `rtl` and `equiv` checks pass on the new slice.
Four findings of the per-unit cell count (`doc/design_review.rst`,
section 5) still wait for a change of their own.

## Targets and results

Timing is at SS for setup and FF for hold, with 5% derates and the
specified uncertainty. Figures that rest on the SRAMs' typical-only views
are estimates. Bold marks a miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Distance | exact squared L2 | within 0.75 ulp of the exact value, which the model tests hold over 4,400 directed and random pairs (the review's own search found 0.516 ulp at worst over 240,000 vectors, `doc/design_review.rst`); a pair whose order only an exact lane difference gives ranks first at `0x3F60F880` | model tests, the exact-distance phase of bench `test=smoke` |
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: met (+4.0 ps); top: met (+15.5 ps, on the result stream's ready path after five threshold swaps on it); flat on the sign-off extractions: met, +11.6 ps at the top, +21.6 ps inside a slice, +26.8 ps across the slice boundaries | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+3.5 ps at FF, at the scan input `scan_in[1]` into `reset_q_reg`); top: met (+4.1 ps at FF); flat: met (+5.1 ps at FF, across the slice boundaries; +11.0 ps inside a slice), in `shift` too, with the gated registers timed | same |
| Scan shift | 100 MHz | met at both levels (`shift` setup +4,724.0 and +554.6 ps at SS; hold as above); the shift simulation passes through all chains of both levels | same, `shift` mode; `make scan-sim-LEVEL` |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| Cells, all levels | about 114,000 | 313,602 at synthesis (4 x 65,811 + 50,358); 350,808 routed (4 x 72,939 + 59,052), of which 21,797 are hold cells (4 x 3,998 + 5,805) | `make synth-*`, `make size-buffers` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.4% of the free area | layout check of the slice |
| Outline | slice 22,609 um2, top 137,183 um2, 4:3 | **199.176 x 150.660 um (30,008 um2); 491.076 x 368.280 um (180,854 um2)**, solved again by the specification's rule for the larger lanes | sign-off `goals`; layout checks |
| Plain channels between slices | at most 12 um | 5.400 um | layout check of the top |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top; open on M1 to M5 in the top abstract | layout check of the top; `make handoff-check` |
| SLVT share | at most 32% | slice 10.7%, top 6.6%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice VDD 0.45%, VSS 0.65%; top VDD 1.59%, VSS 1.56% | sign-off `ir` |
| Worst data slew | 320 ps | slice 259.0 ps (SS); top 276.1 ps (FF) | sign-off `electrical` |
| Clock slew at registers | 60 ps at TT | slice 30.4 ps; top 52.4 ps | sign-off `clocks` |
| Clock insertion delay and skew (specification, section 6.5) | slice 370 and 55 ps, top 555 and 55 ps | slice **372.6** and **75.9** ps; top **597.0** and **104.1** ps | `make clock-tree` |
| Power at the workload | none | slice 60.7 mW, whole block 296.6 mW (estimates) | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice passes (28 of 30, 19 of 20); top passes (28 of 30, 19 of 20) | sign-off `mutants` |
| Hand-off read-back | each path class of the top with the slice models, and of the slice alone, within 20 ps (setup) and 5 ps (hold) of flat timing | **`HANDOFF CHECK FAIL`** on one class: the top's hold at FF reads +4.1 ps with the slice models against +9.6 ps flat (-5.5 ps, margin 5 ps), the models being the lower; every other class within its margin (across the slice boundaries `func` setup +27.8 against +26.8 ps, hold +4.1 against +5.1 ps; at the top `func` setup +15.7 against +11.6 ps; inside the slices equal), and the keep-out hole read back from the top abstract (`runs/handoff.rst`, section Top rebuilt from its tree) | `make handoff-check` |
| Sign-off | SIGNOFF PASS at both levels | slice: **SIGNOFF OPEN** (27 passed; open: `goals`); top: **SIGNOFF OPEN** (27 passed; open: `levels`, `goals`) | `signoff run` of each level, within `make signoff` |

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
with the skew open. The build of the exact lanes is not a release:
neither level gives SIGNOFF PASS, and `signoff run --release` was not
run.

Scripts of repairs that the current flow no longer runs stay in the tree
outside the build and CI: the top's boundary repair stage
(`flow/common/eco_route.tcl`, `make eco-route-flamenco_fm`), which ran
at commit `5e64f06`, the fourth attempt at the clock skew, whose
scripts stand at commit `e2443a6` (`runs/clock_skew.rst`), and the top's
clock and slew buffer stage (`flow/common/eco_buffer.tcl`, `make
eco-buffer-flamenco_fm`), which ran at commit `e5c32b8` and stopped in its
detailed route.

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
and buffer counts, flat timing across both levels in both modes with the
gated registers timed in `shift`, and the hand-off views with their
read-back (`make handoff`, `make handoff-check`; integration notes in
`doc/integration.rst`), each of the project's checks with its negative
test.

Open (`signoff/pending` holds each sign-off miss with its figure):

- The hand-off read-back fails on one class: the top's hold at FF reads
  +4.1 ps with the slice models and +9.6 ps in flat timing, 5.5 ps apart
  against a 5 ps margin, in both modes (`runs/handoff.rst`, section Top
  rebuilt from its tree; row `handoff-check`). The models read the lower
  figure. In the first build the same class was 4.7 ps apart.
- The top does not keep the slice's hold budget at three port groups
  (writes up to 1.2 ps early, returns and scan outputs needing up to 38.6
  and 32.6 ps of hold against 25 ps), and in `shift` the scan outputs
  need 20.1 ps more than their setup budget (`doc/integration.rst`,
  section 9.2). Sign-off and flat timing meet hold and setup there.
- The stage that places buffers on the routed top and routes only the
  split nets (`flow/common/eco_buffer.tcl`, `make eco-buffer-flamenco_fm`)
  stopped twice in its detailed route with DRT-1231, a pin without access
  point on a net that it did not touch, so it stays outside the default
  flow, and a change that needs a buffer at the top means a new detailed
  route of about two hours (`runs/exact_lanes.rst`).
- The outlines of both levels exceed the locked outline goals, which
  were set from the first synthesis of the truncating lanes: the lanes
  of exact squares take about twice the cells, and the outlines follow
  the specification's rule (`signoff/pending`, rows `goals`).
- Clock tree: slice skew 75.9 ps and insertion delay 372.6 ps, top skew
  104.1 ps and insertion delay 597.0 ps, against 55 ps, 370 ps and 555 ps
  (`make clock-tree`, `runs/clock_skew.rst`; row `clock-tree`). The top's
  insertion limit was derived for the smaller die's 260 um of branch to
  the farthest slice pin.
- The prefix adders' `keep` attribute, which holds their depth through
  ABC, also keeps the bits that no later level reads: 1,422 nets of the
  placed slice drive no load. Dropping the attribute after ABC removes
  those cells (branch `dead-cells`, commit `e781a7d`: 63,525 standard
  cells and 7,400 um2 against 65,811 and 7,594 um2 in synthesis); not
  built.
- Three mutants of the top survive its mutants check, which passes:
  `u_engine1.held_valid` inverted and `u_engine1.held_leaf` stuck at 0,
  which the bench catches on the RTL but not in the check's build, and
  bit 7 of `u_merge.u_ratio.best_exponent` inverted, which no port shows
  (`runs/mutants.rst`). The rounding carry of the slices' exponent is
  driven in slice 0 only. The slice's three survivors cannot be seen at
  the ports (same record, section Slice run with the exact lanes).
- The build ran as several make calls (`runs/exact_lanes.rst`): the
  top's floorplan stopped on its grid check once, and two detailed
  routes side by side need about 44 GB at this size, against the
  machine's 47 GB; the kernel ended the slice's route once, before a
  swap file was added.
- The cell count is 2.7 times the plan's estimate at synthesis, within
  the locked size limits (`doc/spec.rst`, section 11).
- The slice's sign-off took the bench of commit `e5c32b8`, the top's
  that of commit `b11b960`. The hand-off check's negative cases ran on
  the files of the first build with its routed repairs, not on those of
  the rebuilt top. `make ci` ran as one
  call from an empty build folder at commit `4e5256b` and passed all
  eight steps in 26 min 22 s.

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
| `make eco-fm_slice`, `make eco-flamenco_fm` | The repair stage on the routed database: in the slice, repairs and a new detailed route; at the top, threshold swaps on the last hold misses, with no routing. Further threshold swaps follow it in the default flow, for hold in the slice (`5_4_eco_swap`) and for setup and slew at the top (`5_7_eco_setup`) |
| `make eco-buffer-flamenco_fm` | Outside the default flow: a buffer for each register over the clock slew limit and for the slow loads of each long data net on the routed top, with only the split nets routed again; its detailed route stops with DRT-1231 on this layout |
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
the estimate had been 5.6 hours. The build of the exact lanes ran from
18:30 to 22:38 in several calls (`runs/exact_lanes.rst`); at its size two
detailed routes side by side need about 44 GB of the machine's 47. Before, with the top's boundary repair
stage (2 h 6 min at 14 threads) and the serial order, the build was
estimated at about 9 hours from the stage times in `runs/clean_run.rst`
and `runs/release_1_1.rst`; that was not measured.
Two jobs at a time keep two OpenROAD stages of 8 threads, or one stage
beside a sign-off run, on the machine's 15 cores. The slice's stages up
to its tree and the top's stages form the longest chain (the top's
detailed route alone took 2 h 17 min), and the top's sign-off run
follows it, so the rest of the slice and the checks fit beside that
chain in the second slot. A third job would only crowd the cores. The
memory in use peaked at 35 GB of 47 while both levels of release 1.2
routed.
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
