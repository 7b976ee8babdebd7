# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes exact squared L2 distances
in FP32 for the candidates that the trees offer, and returns the best two
matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Routed slice](runs/fm_slice_route2.png)

The design is **not signed off**. Both levels have been built from
synthesis to GDS and judged whole by the sign-off command. The slice's
third layout gives SIGNOFF OPEN with 24 checks passed: hold is met, and
setup (-42.1 ps), clock slew and slew are open in `signoff/pending`. The
top's third layout routes clean and passes slack (setup +25.8 ps, hold
+1.1 ps), DRC (on the 284 of 1,419 windows that the command samples),
LVS, routing, crossings, clocks, gate-level runs, coverage, mutants and
power in its whole run, whose verdict was SIGNOFF FAIL only because three
pending rows of the earlier layout no longer had anything under them
(since removed); IR drop (2.9% and 3.2% against 2%), slew at the clock gates'
test enables, and the slices' `scan_in` pins under equivalence are open in `signoff/pending`, as are its RTL comparison (5,627
registers, cause not found; the synthesized netlist passes it) and its
level check, open while the slice is.

**RTL freeze.** The RTL is frozen at commit `2895e9a`. The last change,
packed arrays for the engines' query counters and queue entries, came
from the top's RTL comparison on the earlier layout: those unpacked
arrays, written one element per generate block, left one element's
register bits of the netlist without a partner and the comparison read
another element's as different. With packed
arrays, the sign-off command's `rtl` and `equiv` checks pass on the
synthesized top netlist (a run with `--only rtl,equiv` on that netlist),
and the slice's whole run passes `rtl`. From that commit on, an RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

The slice figures come from its third layout, built from the files of
commit `2895e9a` (`runs/fm_slice_route3.rst`), and its sign-off run on a
checkout of commit `3b9a449` (`runs/fm_slice_signoff5.txt`). The top's
come from its third layout, built from the files of commit `cb960b2`
against the slice's clock-tree views (`runs/flamenco_fm_route3.rst`), and
its sign-off run on a checkout of commit `2935986`
(`runs/flamenco_fm_signoff3.txt`); flat timing from
`runs/flat_timing_signoff.txt`. Timing is at SS for setup and FF for hold,
with 5% derates and the specified uncertainty. Figures that rest on the
SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: setup -42.1 ps (11 endpoints, lane 14); top: met (+25.8 ps); flat: -42.1 ps inside the slices, +61.4 ps across their boundary, +23.6 ps at the top | sign-off `slack` of each level; `make flat-timing` |
| Hold, all corners | 0 or better | slice: met (+7.9 ps); top: met (+1.1 ps); flat: +3.1 ps | same |
| Scan shift | 100 MHz | met at both levels and flat | same, `shift` mode |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| `search_cycles`, 300 descriptors | none | 277 | bench `test=partial` |
| Cells, all levels | about 114,000 | 179,935 at synthesis (4 x 32,392 + 50,367); 225,017 routed (4 x 41,461 + 60,173) | `make synth-*`, final reports |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.6% of the free area | layout check of the slice |
| Top outline | 4:3 | 427.680 x 320.760 um | `make floorplan-flamenco_fm` |
| Plain channels between slices | at most 12 um | 5.832 um | layout check of the top |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top | layout check of the top |
| SLVT share | at most 32% | slice 16.2%, top 6.5%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice passes; top 2.9% VDD, 3.2% VSS | sign-off `ir` |
| Slice power at the workload | none | 53.1 mW | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | both levels pass the sign-off bars | sign-off `mutants` |
| Sign-off | SIGNOFF PASS at both levels | slice OPEN (24 passed); top FAIL on three stale pending rows, since removed, with rtl, ir, electrical and levels open (22 passed) | `signoff run` of each level |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table
(`doc/design_review.rst`), the bit-exact reference model and queue model
(`model/`), the full-size RTL (`rtl/`), frozen at commit `2895e9a`, the
self-checking testbench with 12 passing runs (`tb/`), coverage and mutants
at their bars, constraints for both modes at both levels, the flow from
RTL to GDS with scan stitching, clock trees, routing and views, the
slice's layout (DRC, LVS, routing, IR drop, hold, equivalence, RTL
comparison and gate-level runs pass in its sign-off run), the top's layout
as far as slack, DRC (sampled windows), LVS, routing, the slices' views, crossings, clocks,
gate-level runs, coverage, mutants and constraints go, flat timing on the
sign-off runs' extractions, the four-state reset simulation, the scan
shift simulation and the layout checks, each with its negative test.

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- Slice setup: -42.1 ps at SS on 11 of lane 14's difference registers.
  Their launching registers' clock passes a buffer that the flow adds to
  split a wide clock net, and that buffer is fed over the same long wire
  from its branch buffer (126 ps in that stage), so they launch 83 ps
  after the capture registers. Repeaters on that wire are the next change.
  Repair on the routed database (`make eco-fm_slice`) is scripted, but its
  last detailed route did not converge, so the final stage does not use
  it.
- Slice clock slew: 76.1 ps at TT against 60 at one lane 6 register.
- Slew at both levels: the test enables of the clock gates hang on the
  `scan_mode` net, which the flow holds by case analysis and so never
  repairs (slice 406 ps, top 337 ps at SS against 320); the slice also has
  19 data pins up to 325 ps at TT.
- Top IR drop: 2.9% on VDD and 3.2% on VSS against 2%, worst over two
  slices at the same points as in the earlier top layout (4.5% and 5.2%
  there, before the M8 and M9 straps were widened).
- Top equivalence at the slices' `scan_in` pins: the stitching feeds each
  of them from the last flop of a top chain segment, and `[[inserted]]`
  takes only ports, so the 8 pins count as differences, in a pending row
  marked `tool:`; the slice's own equivalence run, with its scan ports
  inserted, stands in for them.
- Top RTL comparison: on the third top layout 5,627 registers differ from
  the RTL (load path and register outputs among the first), and 87 macro
  inputs differ or have no partner, whether the slice `scan_in` pins are
  held at 0 or not. The synthesized netlist of the same RTL passed that
  comparison, and the final netlist matches the synthesized one under
  `equiv`, so the fault lies in how the final netlist is paired with the
  RTL. Its cause is not found. The RTL freeze stands on the passing
  comparison of the synthesized netlist.
- The top's level check, which stays open while the slice is open.
- Mutants that survive: the slice's bench leaves five of the 30 drawn
  mutants alive. Reasoning from the RTL finds each of them invisible at the
  top's ports (the load clock gate held open, a leading-zero step that no
  accumulator reaches, a magnitude bit that is always 1 in its branch, the
  query SRAM enable outside read cycles, and `ret_index` while `ret_valid`
  is low); the last would be seen by a bench of the slice alone, which the
  sign-off configuration does not run.
- The top is implemented against the slice's clock-tree views, which give
  the same LEF and a mean clock latency within 2.5 ps of the routed
  slice's; sign-off times it with the routed slice's views.
- The hand-off views of the top (`make handoff`) were not built in this
  pass.
- The cell count is 58% over the plan's estimate at synthesis, within the
  locked size limits.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
`pytest` comes from PyPI. `.ci/run` installs what the machine lacks.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, vectors, `signoff --only lock,design,bench,mutants`, the four-state reset simulation, the slice through placement with its checks, and the early sign-off runs of both levels. |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on the slice and then the top, the project's own checks, and the hand-off views |
| `make final-fm_slice`, `make final-flamenco_fm` | A level through scan stitching, clock tree, routing, final database, SPEF and GDS, with reports and a picture |
| `make views-fm_slice` | The routed slice's LEF abstract and Liberty models at SS, TT and FF, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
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
