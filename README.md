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

![Placed layout](doc/layout_placed.png)

The picture shows the placed design of commit `3d6d174`: the line
buffer and both source banks along the north edge, the checkpoint stack at
the north-east corner, the output FIFO near the residual pins, and every data
port on the south edge.

## Targets and results

Figures come from the runs named in the last column, on commit
`3d6d174`. Timing is at the slow corner with 5% OCV and ideal clocks
(no clock tree yet), and every path through an SRAM rests on its typical-only
view, so those figures are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at the slow corner, 5% OCV, 30 ps uncertainty | 1122 ps (891 MHz) | WNS +44.9 ps, TNS 0 after detailed placement, ideal clocks (estimate) | `make place` |
| Port budgets (src 505, cand 450, res 560, dec 450 ps; APB 5 ns) | as stated | in the SDC from the mean clock arrival, met in placed timing (estimate) | `make place`, `make early` |
| SLVT share | at most 25% of cells | 3.5% of placed cells | `make place` |
| Starting utilization | 52% | 52.0% (core 390.96 x 217.62 um, 1.80:1) | `make check-floorplan` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, M8 and M9 power only (placed design, not routed) | `make check-floorplan` |
| Scan | 16 chains, 15 on `clk` and 1 on `pclk` | 16 chains, 35,790 scan flops, core chains of 2,376 to 2,377 | `make check-floorplan` |
| Equivalence | placed netlist equal to the RTL | proved | `make equivalence` |
| Mean CU interval, workload | at most 192 cycles | 157.0 | bench, workload run |
| Slowest CU | at most 400 cycles | 388 | bench, every unstalled run |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30, control bar passed | `signoff run --only bench,mutants` |
| Size | about 50,000 cells (100,000 in the limits) | 169,203 synthesized at 3 lanes, open | synthesis, `runs/02_lanes.rst` |
| Clock skew and insertion | 80 ps, 350 ps | not measured yet (no clock tree) | |
| Hold buffers | under 10% of cell area | not measured yet | |
| Static IR drop | 2.5% per rail | not run yet | |
| Full sign-off, both modes and corners | SIGNOFF PASS | not run yet (no routed database) | |

## Status

The RTL, the reference model, the testbench, the constraints and the flow up
to a placed, scan-stitched database are in place. The design is **not signed
off**. Clock tree, routing, GDS and the full sign-off run have not been done,
so the clock, hold, IR, DRC and LVS targets are open. The size exceeds the
plan's estimate (see `runs/02_lanes.rst`), and every open item with its figure
is listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the behavioural views of the SRAM macros and the clock gate |
| `tb/` | self-checking testbench (`tb/README.rst` lists its runs) |
| `model/` | Python reference model, cost-table generator and case generator |
| `tests/cases/` | generated test cases and the floorplan check's bad inputs |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | one Tcl script per stage of the layout flow |
| `tools/` | the tool commands, the synthesis script and the tools' versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface, design review and integration notes |
| `runs/` | the table of runs and a record of each |

## Building and testing

The project needs the `signoff` command, the synthesis, layout, simulation
and equivalence tools named in `tools/README.rst`, Verilator, Yosys,
OpenROAD, ImageMagick and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is the build folder.

The test command, which CI runs, is

    make ci

It checks the model and that the committed cases are current, runs
`signoff run signoff/lira.toml --only lock,design,bench,mutants`, takes the
design through synthesis, floorplan, power grid, scan, global and detailed
placement (`make place`), proves the placed netlist equal to the RTL
(`make equivalence`), holds the placed design to the floorplan and scan
targets and sees that check fail on the bad inputs (`make check-floorplan`),
and runs `signoff run --early` on the placed design (`make early`).
