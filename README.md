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

The routed design of release 1.2 (commit `0297b67`, run 21, drawn the same
by runs 25 and 27): the line buffer and both source banks along the north edge, the
checkpoint stack at the north-east corner, the output FIFO above the
residual pins, and every data port on the south edge. Release 1.4 adds 605
cells to this database and moves none, which the picture does not show at
this scale. `doc/placement_units.png` shows the same database with its cells
coloured by unit. Both pictures are redrawn by every `make signoff`.

## Releases

A release is named by its commit. `git checkout <commit>` followed by
`make signoff` rebuilds it from the committed files.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.4 | `0a31907` | 27 (`runs/27_release_1_4.rst`; the change built in run 26) | **SIGNOFF PASS** at `lira` and at `lira_eco1` | the first functional ECO now also copies the last CTU of each row into the line buffer once its top row is read, so that no CU interval exceeds 400 cycles in pictures one or two CTUs wide |
| 1.3 | `0e3a8b8` | 25 (`runs/25_release_1_3.rst`; the ECO built in runs 22 to 24) | **SIGNOFF PASS** at `lira` and at `lira_eco1` | the first functional ECO on release 1.2's database: `CU_INTERVAL_MAX` at 0x028 and ID revision 1 |
| 1.2 | `0297b67` | 21 (`runs/21_release.rst`) | **SIGNOFF PASS** | a clock gate at each SRAM clock pin, which took the workload power from 155.0 to 117.3 mW; SDC views that read without the sign-off procedures; the pictures redrawn by the sign-off run |
| 1.1 | `28b7eae` | 18 (`runs/18_regfile_grid.rst`) | **SIGNOFF PASS** | denser power straps over the register files (VDD drop 2.26% to 1.83%); a restart case with a reload of A = 255 |
| 1.0 | `3852212` | 14 (`runs/14_release.rst`) | not signed off | the dirty-region restart (command 3 and its reload); the run failed the slew at 102 scan-enable pins and lost its report when the machine ran out of memory |

Releases 1.2 to 1.4 each ran `make signoff THREADS=8 SIGNOFF_RUN_CORES=10
SIGNOFF_FLAGS=--record` on a clean checkout of their commit with the locked
limits beside it. Release 1.4's run rebuilt release 1.2's database to GDS
from the frozen RTL and scripts, repeating run 21 exactly, then built the
ECO on it (`make eco`). It passed the project's own checks (scan shift,
four-state reset, floorplan, targets, views) on both databases and ended
with `SIGNOFF PASS lira` and `SIGNOFF PASS lira_eco1`. Release 1.4's hand-off
views come from the ECO's database (`build/eco1/views`), and release 1.2's
from the block's (`build/views`). Releases 1.2 and 1.3 stay buildable from
their own commits. The ECO of release 1.4 is built by the same scripts and
patches as that of release 1.3, with the right-edge copy added to the RTL
patch and the narrow case to the testbench patch, so no script or patch of
an earlier ECO is left unused.

## Targets and results

The table below gives release 1.2's database, as run 21 on commit `0297b67`
measured it. Run 27 on commit `0a31907` rebuilt that database and measured
the same figures. The ECO's database, which is release 1.4, follows in the
next table. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV unless stated. Every figure through an SRAM,
the power and the IR drop rest on the SRAMs' typical-only views and stated
power, and are estimates.

| Target | Limit | Result | Check |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 30 ps uncertainty | 1122 ps (891 MHz) | worst +57.2 ps in func, +884.4 ps in shift (estimate through the SRAMs) | `signoff` slack |
| Hold at every corner | not negative | worst +6.4 ps (fast corner), +14.2 ps (typical), +26.3 ps (slow) | `signoff` slack |
| Port budgets (src 505, cand 450, res 560, dec 450 ps; APB 5 ns) | as stated | in the SDC from the mean clock arrival, met in every mode and corner; port-register skew 5.5 ps | `signoff` sdc, slack and clocks |
| Slew, capacitance, fanout | the kit's limits | worst slew 244.9 ps against 320 ps, no pin over | `signoff` electrical |
| Skew over flops and SRAM clock pins | 80 ps | 46.7 ps slow, 33.4 ps fast | `make check-targets` |
| Insertion delay | at most 350 ps | 318.7 ps slow, 211.3 ps fast | `make check-targets` |
| SRAM clock pins ahead of their launching registers | 30 to 40 ps | 30.1 to 38.2 ps on all 17 pins, each behind its own clock gate | `make check-targets` |
| SRAM clock edge at the 17 SRAM clock pins | at most 60 ps (the sign-off clock-pin bar, see `doc/plan.rst`) | 31.5 ps slow, 16.6 ps fast, on run 21's database | `make check-targets` |
| Hold buffers | under 10% of cell area | 0.49% (2,344 cells) | `make check-targets` |
| SLVT share | at most 25% of cells | 2.8% | `make check-targets` |
| Starting utilization | 52% | 52.2% (core 390.96 x 217.62 um, 1.80:1) | `make check-targets`, `make check-floorplan` |
| Static IR drop | 2.5% per rail | VDD 1.18% (8.3 mV), VSS 1.03% (7.2 mV), fed at 13 x 7 points on M9 | `signoff` ir |
| Power, workload at 891 MHz, typical corner (goal) | at most 124 mW | 117.3 mW (155.0 mW in release 1.1) | `signoff` power and goals |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | `signoff` routing, `make check-floorplan` |
| Scan | 16 chains, 15 on `clk` and 1 on `pclk` | 16 chains flush in simulation, 35,854 scan flops | `make scan-shift` |
| No control output unknown after reset | none | none, on the RTL and the routed netlist | `make reset-x` |
| Mean CU interval, workload | at most 192 cycles | 157.0 | `signoff` bench and goals |
| Slowest CU | at most 400 cycles | 388 in the workload run, 390 over every run without stalls | `signoff` bench and goals |
| Dirty-region restart | bit-exact, first CU within 800 cycles of the reload | bit-exact in the restart runs, 69 cycles | `signoff` bench |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | `signoff` coverage |
| Mutants | 85% of all, 70% in control logic | 97% (29 of 30), 95% (19 of 20) | `signoff` mutants |
| Gate-level bench | every run on both netlists | 24 of 24 | `signoff` gatesim |
| DRC | no class beyond a stock block's | none beyond (184 of 920 windows) | `signoff` drc |
| LVS, equivalence, crossings, structure, grid, macros, routing | pass | pass | `signoff` |
| Clocks, constraints' audits, exceptions | pass | pass, 15 exceptions each with its reason | `signoff` |
| Hand-off views | LEF pins and order, timing models and SDC views against the block | pass, models within 3.4 ps and SDC views within 0.005 ps of the block (run 27) | `make check-views` |
| Global routing | no overflow before detailed routing | **3 tracks** over derated capacity at the first route, 3 after repair, all with free tracks (open) | route stage |
| Size | 167,000 cells planned, 334,000 in the limits (twice the plan), at most 501,000 in the check | 169,950, buffers and ties aside | `signoff` size |
| Die area (goal) | at most 87,730 um2 | 87,728 um2 | `signoff` goals |
| Full sign-off, both modes and corners | SIGNOFF PASS | **SIGNOFF PASS** | runs 21 and 25 |

Release 1.4 is the ECO's database (`lira_eco1`). Its own targets are
derived in `doc/plan.rst` (First functional ECO), and every other limit is
that of the block. Its figures are from run 27 on commit `0a31907`:

| ECO target | Limit | Run 27 | Check |
|---|---|---|---|
| Cells added | at most 700 | 605 (68 flops, 537 gates, no hold buffer) | `signoff` frozen and goals |
| Cells moved | 0 | 0 (108 removed, none resized) | `signoff` frozen and goals |
| Nets rerouted | at most 1,500 | 1,109 | `signoff` frozen and goals |
| Ports, pins, pin order, outline, placement, clock tree, M8 and M9 | unchanged but for the 108 swept gates and 68 new flops | unchanged | `signoff` frozen |
| Power, workload, typical corner | at most 124 mW | 117.3 mW | `signoff` power and goals |
| Setup, slow corner; hold at every corner | not negative | +57.2 ps in func, +881.0 ps in shift; hold +7.1 ps (fast), +13.8 ps (typical), +23.4 ps (slow) | `signoff` slack |
| Slew; clock slew | 320 ps; 60 ps | 292.1 ps at a new flop's scan enable; 45.2 ps at a new flop | `signoff` electrical and clocks |
| Skew; insertion delay | 80 ps; at most 350 ps | 56.9 ps and 328.9 ps slow, 44.7 ps and 222.6 ps fast | `make check-targets` |
| SRAM clock pins ahead; SRAM clock edge | 30 to 40 ps; at most 60 ps | 30.1 to 38.6 ps; 31.5 ps slow, 16.6 ps fast | `make check-targets` |
| Hold buffers; SLVT share | under 10% of area; at most 25% | 0.49%; 2.8% | `make check-targets` |
| Static IR drop | 2.5% per rail | VDD 1.18%, VSS 1.03% | `signoff` ir |
| Mean CU interval, workload | at most 192 cycles | 157.0 | `signoff` bench and goals |
| Slowest CU | at most 400 cycles | 390 over every run without stalls, in the narrow case (pictures 128 wide); 388 in the workload run | `signoff` bench and goals |
| Residual latency; dirty-region restart | 180 cycles; 800 cycles | 152 at most over all runs; 69 | `signoff` bench |
| Scan; reset; floorplan; hand-off views | as for the block | 16 chains flush (chain 0 2,433 flops, chain 15 155); no control output unknown; pass; LEF pins and order unchanged, models within 3.4 ps and SDC views within 0.006 ps of the ECO's database | `make eco-checks` |
| Equivalence to the patched RTL | proved | proved (`make eco`, and `signoff` equiv) | `make eco`, `signoff` |
| Function, coverage, mutants | as for the block | bench 16 of 16, gate level 24 of 24; 99.6% lines, 99.4% branches; 97% (29 of 30) and 95% (19 of 20) | `signoff` |
| DRC, LVS, routing, crossings, structure, constraints | pass | pass | `signoff` |
| Full sign-off | SIGNOFF PASS | **SIGNOFF PASS** | run 27 |

## Status

Release 1.4 is signed off at both levels (run 27,
`runs/27_release_1_4.rst`). It is the block's first functional ECO, made on
release 1.2's routed database: the read-only register `CU_INTERVAL_MAX` at
0x028 with ID revision 1, and the early line-buffer copy of the last CTU of
each row, which keeps every CU interval within 400 cycles in pictures one or
two CTUs wide. Release 1.2 stays frozen: its RTL and flow scripts are
unchanged and `make` rebuilds its database. The ECO is specified in
`doc/interface.rst` (CU interval register) and `doc/plan.rst` (Memories,
First functional ECO), reviewed before its patches
(`doc/design_review.rst`, E1 to E12), and made by the patches in `eco/` on a
copy of the RTL and the testbench and by the ECO stages `flow/eco1_*.tcl` on
release 1.2's routed database, with the sign-off level `lira_eco1`
(`signoff/lira_eco1.toml`). `doc/integration.rst` (Revision 1) gives what
changed for the integrator.

The RTL, the reference model, the testbench, the constraints, the flow to
GDS, the ECO and the hand-off views are in place, and `make signoff`
rebuilds them from a clean checkout. Two RTL changes were made before the
freeze of release 1.2, each specified and reviewed before its RTL
(`doc/design_review.rst`): command 3 with its reload of the neighbours for a
dirty-region restart (L1 and R14 to R21), and the clock gates at the SRAM
clock pins (R22 to R24), whose reason is the power breakdown of run 18 in
`runs/20_sram_clock_gates.rst`.

Open, listed in `signoff/pending` with its figure and cause:

* Global routing of release 1.2's database ends a few tracks over the
  router's derated capacity, all with free tracks, and detailed routing
  finishes with no fault. Three changes of placement and routing reserve
  took it from 65 tracks to 2 or 3, a zero reserve over the macros and a
  source macro turned to face its readers were tried and dropped
  (`runs/12_overflow.rst`, `runs/17_signoff.rst`,
  `runs/19_bank_orientation.rst`). The ECO routes incrementally on that
  database and adds none.

Known weaknesses, none of them a sign-off miss:

* Two mutants survive the bench in each level's sample. At `lira` both
  are argued in `runs/13_mutant_tests.rst`, and so is the bit-counter
  survivor at `lira_eco1`. The ECO level's other survivor lies in the new
  wait logic of the reference builder, and by reasoning shows only after a
  CTU of fewer than 16 CUs (a picture 8 samples wide) with `res_ready` held
  low across a row change, which no run sends; that test is open
  (`runs/27_release_1_4.rst`).
* The narrow case shows the fault that the right-edge copy mends at 458
  cycles on release 1.3's RTL, short of the 570 cycles that it can reach,
  and no run sends two pictures back to back in one enable (design review,
  E10).
* The ECO's new flops hang on the leaf of their nearest chain neighbour, so
  the latest clock arrival (328.9 ps) and the skew (56.9 ps) at the slow
  corner are 10.2 ps above release 1.2's. A choice of leaf by wire length was
  not tried.
* CI takes longer than the 20 minutes that it aims at (see below).

The outline (390.96 x 217.62 um of core, 395.28 x 221.94 um of die) is
frozen with the RTL; `doc/plan.rst` (RTL freeze) says what a later change
needs.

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
| `signoff/` | sign-off configurations of the block (`lira`) and of its first ECO (`lira_eco1`), the settings they share, the specification's limits and the open items |
| `eco/` | the first functional ECO's patches to the RTL and the testbench, applied by make to copies under `build/eco1` |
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

It checks the model and that the committed cases, and the case that the
ECO's testbench patch carries, are current, runs the
four-state reset check on the RTL (`make reset-x-rtl`), runs
`signoff run signoff/lira.toml --only lock,design,bench,mutants,coverage`,
takes the design through synthesis, floorplan, power grid, scan, global and
detailed placement (`make place`), proves the placed netlist equal to the RTL
(`make equivalence`), holds the placed design to the floorplan and scan
targets and sees that check fail on its bad inputs (`make check-floorplan`),
and runs `signoff run --early` on the placed design (`make early`). For the
ECO level it applies the patches in `eco/` to a copy of the RTL and the
testbench (`make eco-sources`), runs `signoff run signoff/lira_eco1.toml
--only lock,design,bench,mutants,coverage` on that copy, synthesizes it
(`make eco-synth`) and runs the ECO level's `signoff run --early` on that
netlist. The two levels' function checks, the flow and the ECO level's early
run go side by side. A dry run of commit `af85a03` on a clean clone with an
empty HOME took 34 minutes on an otherwise idle machine, over the 20 minutes
that CI aims at. The ECO level's function checks, whose bench build and
mutant runs share the machine with the block's, are the longest part.

`make signoff` builds every stage to GDS and the hand-off views (`make
views`), then runs the scan shift simulation (`make scan-shift`), the
four-state reset check on the routed netlist (`make reset-x`), the floorplan
check, the clock-arrival report with the check of the targets that the
sign-off command does not measure (`make check-targets`), the check of the
LEF abstract, the timing models and the SDC views against the routed
design (`make check-views`), and the full `signoff run signoff/lira.toml`.
It then builds the ECO from that routed database (`make eco`: the patched
copy's synthesis, the cone transfer, the ECO's placement, scan, routing and
final stages, the equivalence proof against the patched RTL and the scan
flush), runs the same five checks and the views on the ECO's database (`make
eco-checks`), and the full `signoff run signoff/lira_eco1.toml`. Each of the
project's checks is first seen to fail on its bad inputs in `tests/cases`. It also redraws the routed layout and the placement coloured
by unit (`make pictures`) into `doc/`.
