# LIRA

LIRA is the lossless intra mode-decision path of a screen-content HEVC
encoder core. For each 8x8 coding unit it takes the source samples and up to
`LANES` candidate intra modes, predicts the CU with each candidate, and counts
the exact CABAC cost of coding it losslessly both as one 8x8 transform unit
and as four 4x4 units, each against its own copy of the context states and
Rice statistics. The cheapest candidate and split win. The winner's context
set becomes the starting set of the next CU, and its residual and decision go
to the entropy coder. LIRA is one flat block in ASAP7 with a 891 MHz core
clock, an APB port on its own 100 MHz clock, and 15 SRAM macros. `LANES` is 3.

![Routed layout](doc/layout.png)

The picture shows the routed design of commit `2b60b25`: the line buffer and
both source banks along the north edge, the checkpoint stack at the north-east
corner, the output FIFO above the residual pins, and every data port on the
south edge.

## Targets and results

The figures come from one clean build of commit `2b60b25` by `make signoff`,
which rebuilt every stage to GDS and ran the sign-off command and the
project's own checks on the routed database. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV unless stated. Every figure through an SRAM
rests on its typical-only view and is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 30 ps uncertainty | 1122 ps (891 MHz) | worst +43.8 ps in func, +831.5 ps in shift (estimate through the SRAMs) | `signoff` slack, run 07 |
| Hold at every corner | not negative | worst +4.3 ps (fast corner), +24.2 ps (slow) | `signoff` slack, run 07 |
| Port budgets (src 505, cand 450, res 560, dec 450 ps; APB 5 ns) | as stated | in the SDC from the mean clock arrival, met in every mode and corner | `signoff` sdc and slack, run 07 |
| Skew over flops and SRAM clock pins | 80 ps | 47.6 ps slow, 38.0 ps fast | `make check-targets`, run 07 |
| Insertion delay | at most 350 ps | **353.1 ps** slow (open), 232.2 ps fast | `make check-targets`, run 07 |
| SRAM clock pins ahead of their launching registers | 30 to 40 ps | 31.0 to 38.9 ps, all 17 pins | `make check-targets`, run 07 |
| Hold buffers | under 10% of cell area | 0.73% (3,360 cells) | `make check-targets`, run 07 |
| SLVT share | at most 25% of cells | 2.9% | `make check-targets`, run 07 |
| Starting utilization | 52% | 51.8% (core 390.96 x 217.62 um, 1.80:1) | `make check-targets`, `make check-floorplan` |
| Static IR drop | 2.5% per rail | VDD 2.26% at 152 mW, fed at 13 x 7 points on M9 (estimate) | `signoff` ir, run 07 |
| Power, workload at 891 MHz | (figure) | 81.8 mW of cells, 152 mW with the SRAMs' 70 mW (estimate) | `signoff` power, run 07 |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | `make check-floorplan` |
| Scan | 16 chains, 15 on `clk` and 1 on `pclk` | 16 chains flush in simulation, 35,791 scan flops | `make scan-shift`, run 07 |
| No control output unknown after reset | none | none, on the RTL and the routed netlist | `make reset-x`, run 07 |
| Mean CU interval, workload | at most 192 cycles | 157.0 | `signoff` bench |
| Slowest CU | at most 400 cycles | 388 | `signoff` bench |
| Coverage | 90% of lines and branches | 99% of lines and branches | `signoff` coverage, CI |
| Equivalence, crossings, LVS, structure, clocks, electrical | pass | pass | `signoff`, run 07 |
| Gate-level bench | every run on both netlists | 19 of 20; the errors run fails on the synthesized netlist (open) | `signoff` gatesim, run 07 |
| DRC | no class beyond a stock block's | not judged: the check had not ended when run 07 was stopped (102,263 markers in 86 of 184 windows, mostly via rules) | `signoff` drc, run 07 |
| Size | about 50,000 cells (at most 150,000 in the size check) | **166,880** at 3 lanes (open) | `signoff` size, `runs/02_lanes.rst` |
| Full sign-off, both modes and corners | SIGNOFF PASS | not signed off: the run of 07 was stopped before it ended | run 07 |

## Status

The RTL, the reference model, the testbench, the constraints and the flow to
GDS and the hand-off views are in place, and `make signoff` rebuilds them from
a clean checkout. The design is **not signed off**. In the run of commit
`2b60b25` (`runs/07_release.rst`) every check that finished passed, timing in
both modes at the slow, typical and fast corners among them, apart from the
size, which exceeds the plan's estimate (`runs/02_lanes.rst`). That run was
stopped before its DRC, routing and mutant checks had ended, and its gate-level simulation failed one run on the synthesized netlist (the same run passes on the routed one). The project's own target check
fails on the insertion delay, 3.1 ps over its limit. Every open item with its
figure is listed in `signoff/pending`. The hold and port figures rest on the
typical-only SRAM views and are estimates.

The RTL and the outline (390.96 x 217.62 um of core, 395.28 x 221.94 um of
die) are frozen; `doc/plan.rst` (RTL freeze) says what a later change needs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural views of the SRAM macros and the clock gate |
| `tb/` | self-checking testbench and the four-state reset bench (`tb/README.rst` lists their runs) |
| `model/` | Python reference model, cost-table generator and case generator |
| `tests/cases/` | generated test cases, and the bad inputs that the project's own checks must fail on |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | one Tcl script per stage of the layout flow, from floorplan to the ECO and the hand-off views |
| `scripts/` | the project's own checks and reports, the GDS merge and the feed-point generator |
| `tools/` | the tool commands, the synthesis script and the tools' versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface, design review and integration notes |
| `runs/` | the table of runs and a record of each |

## Building and testing

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, Verilator, Yosys,
OpenROAD, KLayout's Python module, ImageMagick and Python 3, with the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is the build
folder.

The test command, which CI runs, is

    make ci

It checks the model and that the committed cases are current, runs the
four-state reset check on the RTL (`make reset-x-rtl`), runs
`signoff run signoff/lira.toml --only lock,design,bench,mutants,coverage`,
takes the design through synthesis, floorplan, power grid, scan, global and
detailed placement (`make place`), proves the placed netlist equal to the RTL
(`make equivalence`), holds the placed design to the floorplan and scan
targets and sees that check fail on its bad inputs (`make check-floorplan`),
and runs `signoff run --early` on the placed design (`make early`).

`make signoff` builds every stage to GDS and the hand-off views (`make
views`), then runs the scan shift simulation (`make scan-shift`), the
four-state reset check on the routed netlist (`make reset-x`), the floorplan
check, the clock-arrival report with the check of the targets that the
sign-off command does not measure (`make check-targets`), and the full
`signoff run signoff/lira.toml`. Each of the project's checks is first seen
to fail on its bad inputs in `tests/cases`. `make picture` draws the routed
layout.
