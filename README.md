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
second layout gives SIGNOFF OPEN, with slack, clock slew and slew open in
`signoff/pending`. The top's first whole run passes DRC, LVS,
crossings, gate-level simulation, coverage, mutants, power and timing
constraints (21 checks), and fails on hold by 6.9 ps, one routing spacing
marker at an SRAM pin, one slew, its slices' LEF, IR drop, and on
equivalence with the RTL; each miss stands in
`signoff/pending`. The RTL is not frozen, because the top's comparison
with the RTL is not yet understood.

## Targets and results

The slice figures below come from its second layout, built at commit
`9fbf3bf` (`runs/fm_slice_route2.rst`), and from its sign-off run at commit
`cf1b296` (`runs/fm_slice_signoff4.txt`, `runs/signoff.csv`). The top's
come from its layout built at commit `9fbf3bf` against the slice's
clock-tree views of that commit (`runs/flamenco_fm_route2.rst`) and from
its sign-off run at commit `93e2ea1` (`runs/flamenco_fm_signoff1.txt`).
Timing is at SS for setup and FF for hold, with 5% derates and the
specified uncertainty. Figures that rest on the SRAMs' typical-only views
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice: setup -36.0 ps (4 endpoints); top: met; flat, both levels: -36.0 ps inside the slices, +39.1 ps across their boundary | sign-off `slack` of each level; `make flat-timing FLAT_SOURCE=flow` |
| Hold, all corners | 0 or better | slice: -12.3 ps at FF (17 scan inputs); top: -6.9 ps at FF (4 endpoints); flat: -12.3 ps | same |
| Scan shift | 100 MHz | slice setup met; hold as above | same, `shift` mode |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| `search_cycles`, 300 descriptors | none | 277 | bench `test=partial` |
| Cells, all levels | about 114,000 | 177,791 at synthesis (4 x 32,392 + 48,223) | `make synth-*` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.6% of the free area, routed | `make check-layout-fm_slice` |
| Top outline | 4:3 | 427.680 x 320.760 um | `make floorplan-flamenco_fm` |
| Plain channels between slices | at most 12 um | 5.832 um | `make check-floorplan` |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear in the routed top | `check_floorplan.py` on the top's final database |
| SLVT share | at most 32% | slice 12.9%, top 4.7%, routed | layout checks of both levels |
| Signal layers | slice M1 to M6, top M1 to M7 | within them at both levels | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice passes; top 4.5% VDD, 5.2% VSS | sign-off `ir` |
| Slice power at the workload | none | 52.8 mW | sign-off `power` |
| Mutants caught | 85% of all, 70% of control | slice 86.7% and 95%, top passes | sign-off `mutants` |
| Sign-off | SIGNOFF PASS at both levels | slice OPEN (slack, clocks, electrical pending); top FAIL in its first run, its misses since listed as pending | `signoff run` of each level |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table
(`doc/design_review.rst`), the bit-exact reference model and queue model
(`model/`), the full-size RTL (`rtl/`), the self-checking testbench with 12
passing runs (`tb/`), coverage and mutants at their bars, constraints for
both modes at both levels, the flow from RTL to GDS with scan stitching,
clock trees, routing and views, the slice's layout (DRC, LVS, routing, IR
drop, equivalence and gate-level runs pass in its sign-off run), the
top's layout as far as LVS, crossings, gate-level runs, coverage, mutants,
clock trees and constraints go, the flat timing script, the
four-state reset simulation, the scan shift simulation and the layout
checks, each with its negative test.

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- Slice slack, clock slew and slew: one branch net of the gated `beat_clk`
  tree drives 13 leaf buffers over about 400 um of route. Its far leaves
  see 350 ps slews and clock lane 14's query registers 120 ps late, which
  costs 36.0 ps of setup at 4 endpoints. Hold misses by 12.3 ps at 17 scan
  inputs at FF. Two tree-builder options left that net as it was. Repair on
  the routed database (`make eco-fm_slice`) is scripted, but its last
  detailed route did not converge, so the final stage does not use it.
- Mutants that survive: the slice's bench leaves five of the 30 drawn
  mutants alive. Reasoning from the RTL finds each of them invisible at the
  top's ports (the load clock gate held open, a leading-zero step that no
  accumulator reaches, a magnitude bit that is always 1 in its branch, the
  query SRAM enable outside read cycles, and `ret_index` while `ret_valid`
  is low); the last would be seen by a bench of the slice alone, which the
  sign-off configuration does not run.
- Top hold: -6.9 ps at FF at 4 endpoints from scan inputs. Slew: one pin
  at 442 ps. Routing: one M4 spacing marker at a data pin of an engine
  SRAM, since the top's floorplan does not yet put its SRAMs on the M4
  track grid as the slice's does.
- Top IR drop: 4.5% on VDD and 5.2% on VSS against 2%, worst over the
  slices.
- Top LEF of the slices: the top was built with the slice's clock-tree
  abstract, whose obstructions stop 0.228 um short of the routed slice's.
  The views now write the obstructions to the die edge; the layouts
  predate that.
- Top against the RTL: 156 registers of the engines (the outstanding
  counts and the queue entries among them) differ and 700 RTL registers
  have no partner, while the final netlist matches the synthesized one.
  The cause is not found yet.
- Top equivalence at the slices' `scan_in` pins: the sign-off command's
  `[[inserted]]` names ports only, so the eight slice scan inputs that the
  stitching feeds count as differences. This is a pending row marked
  `tool:`; the slice's own equivalence run stands in for them.
- The hand-off views of the top (`make handoff`) were not built in this
  pass, and the flat timing ran on the flow's files, whose one extraction
  serves both corners, and not on the sign-off runs' corner extractions.
- The RTL freeze, which waits for the comparison of the top with its RTL.
- The cell count is 56% over the plan's estimate, within the locked size
  limits.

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
