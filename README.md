# FLAMENCO-FM

FLAMENCO-FM is the feature matcher of a vision processor. It matches
64-element FP16 descriptors against a map of up to 1,024 descriptors with
a forest of four randomized k-d trees, computes exact squared L2 distances
in FP32 for the candidates that the trees offer, and returns the best two
matches with a ratio test. It is built on ASAP7 at 900 MHz as four hardened
memory-bank partitions (`fm_slice`) around a central crossbar in the top
level `flamenco_fm`, with 46 SRAMs.

![Routed slice](runs/fm_slice_route.png)

The design is **not signed off**. The slice is routed and streamed to GDS
and has had its whole sign-off run, in which four checks fail and stand in
`signoff/pending`. The top level is placed, its clock tree is built and
it is globally routed against the slice's clock-tree views. Its detailed
routing, GDS and sign-off run are still to come, and the RTL is not frozen
yet.

## Targets and results

The slice figures below come from its layout built from the RTL of
commit `1a72464` and from the sign-off runs recorded at commit `62053a9`
(`runs/fm_slice_route.rst`, `runs/signoff.csv`). The top's
figures come from the placement and tree runs named in the last column.
Timing is at SS for setup and FF for hold, with 5% derates and the
specified uncertainty. Figures that rest on the SRAMs' typical-only views
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 900 MHz | slice routed: setup -71.3 ps (33 endpoints); top after global routing: +6.6 ps (estimate) | `make signoff-fm_slice`; top global-route stage |
| Hold, all corners | 0 or better | slice routed: -59.8 ps at FF (scan input to chain 0) | `make signoff-fm_slice` |
| Scan shift | 100 MHz | slice setup met; hold as above | same, `shift` mode |
| Request-to-merge latency, each slice | at most 19 cycles | 18, 18, 18, 18 | bench `test=workload` |
| Latency spread between slices | 0 | 0 | bench `test=workload` |
| `search_cycles`, full map | at most 288 | 283 | bench `test=workload` |
| `search_cycles`, 300 descriptors | none | 277 | bench `test=partial` |
| Cells, all levels | about 114,000 | 178,119 at synthesis (4 x 32,479 + 48,203) | `make synth-*` |
| SRAMs placed | 46 | 46 | placement runs |
| Slice starting utilization | 52% | 51.7% | `make floorplan-fm_slice` |
| Top outline | 4:3 | 427.680 x 320.760 um | `make floorplan-flamenco_fm` |
| Plain channels between slices | at most 12 um | 5.832 um | `make check-floorplan` |
| Monitor keep-out | clear of cells, macros, M1 to M5 | clear at placement | `make check-floorplan` |
| SLVT share | at most 32% | slice 12.5% routed | `6_final_func.rpt` |
| Signal layers | slice M1 to M6, top M1 to M7 | slice routed within M2 to M6 | sign-off `routing` |
| Static IR drop per rail | 1% slice, 2% top | slice passes its bar | sign-off `ir` |
| Slice power at the workload | none | 52.8 mW | sign-off `power` |
| Sign-off | SIGNOFF PASS at both levels | slice OPEN by its pending rows (22 checks pass, gate-level runs pass after the reset gate), top not run | `make signoff-fm_slice` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table
(`doc/design_review.rst`), the bit-exact reference model and queue model
(`model/`), the full-size RTL (`rtl/`), the self-checking testbench with 12
passing runs (`tb/`), coverage, constraints for both modes at both levels,
the flow from RTL to GDS with scan stitching, clock trees, routing and
views, the slice's layout (DRC, LVS, routing, IR drop and equivalence pass
in its sign-off run), the four-state reset simulation, the scan shift
simulation and the layout checks, each with its negative test.

Open, each with its figure in `signoff/pending` where the sign-off command
judges it:

- Slice slack: setup -71.3 ps at SS in the lane difference registers, and
  hold -59.8 ps at FF from `scan_in[0]` into chain 0, whose first
  register sits on a late clock branch. The same register fails the port
  skew limit. Repair on the routed database (`make eco-fm_slice`) is
  scripted, but its detailed route did not converge, so the final stage
  does not use it yet.
- Slice slew: 10 pins over 320 ps at SS, and no port buffer on `scan_out`.
- Mutants: 25 of 30 in the slice's run (bar 85%).
- The top level: detailed routing, GDS, its whole sign-off run, the flat
  timing across both levels and the hand-off views of the top. The top's
  tree clocks the slices 60 to 125 ps after its own registers, which cost
  7,416 hold buffers; a trunk that feeds the slices ahead of the root is
  planned (`runs/flamenco_fm_route.rst`).
- The RTL freeze, which waits for the top's first whole run.
- The layouts predate the last changes to the stitching (each chain now
  starts on a root-clock flop near its scan input and ends through a port
  buffer), to the top's SDC (a bound on `scan_in[0]` into the ring
  registers) and to the RTL's checks (simulation only, synthesis
  unchanged), so every level starts again from synthesis in the next run.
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
