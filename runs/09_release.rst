09: complete sign-off of the frozen design
==========================================

``make signoff THREADS=8 SIGNOFF_RUN_CORES=10 SIGNOFF_FLAGS=--record`` ran on
a clean clone of commit ``33f64a7``, the frozen RTL with the clock gates,
tree buffers and ECO of run 08 and the bench that drives its inputs 100 ps
after the clock edge. It rebuilt every stage to GDS, wrote the hand-off views,
ran the project's checks and then the whole sign-off command, which ended
after 2 hours 3 minutes. It is the first run in which every check of the
command finished. The flow's database is the one of run 08, figure for
figure, since both builds ran at 8 threads from the same inputs.

Project's checks
----------------

The scan shift passed on all 16 chains of the routed netlist (35,791 scan
flops, 466 lockup latches), the four-state reset check passed in its three
runs on the routed netlist, and the floorplan check passed. Each first failed
on every one of its bad inputs. The target check passed every item::

    PASS skew/slow: 50.3 ps, at most 80 ps
    PASS insertion/slow: 323.0 ps, at most 350 ps
    PASS skew/fast: 34.1 ps, at most 80 ps
    PASS insertion/fast: 215.9 ps, at most 350 ps
    PASS sram/count: 15 macros, 15 expected, 17 of 17 clock pins with arrivals
    PASS hold_buffers: 0.79% of cell area in 3699 cells, under 10%
    PASS slvt: 5468 of 183281 cells (3.0%) in build/flow/final/lira.def, at most 25%
    PASS utilization/start: 51.8% in build/flow/floorplan.def (cells 24667, SRAMs 19427, core 85081 um2), target 52%
    TARGETS PASS: 0 failed

All 17 SRAM clock pins lie 30.8 to 36.4 ps ahead of their launching
registers.

Sign-off
--------

::

    PASS  design       14 of 14 items passed, 88 s
    OPEN  size         1 of 2 items passed, 95 s
            fail cells: 1.6688e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    PASS  placement    4 of 4 items passed, 159 s
    PASS  structure    7 of 7 items passed, 173 s
    PASS  grid         7 of 7 items passed, 372 s
    PASS  bench        14 of 14 items passed, 394 s
    PASS  coverage     8 of 8 items passed, 561 s
    PASS  crossings    7 of 7 items passed, 607 s
    PASS  equiv        6 of 6 items passed, 754 s
    PASS  lvs          7 of 7 items passed, 2155 s
    PASS  electrical   13 of 13 items passed, 2865 s
    PASS  parasitics   3 of 3 items passed, 2874 s
    PASS  slack        36 of 36 items passed, 2889 s
    PASS  corners      11 of 11 items passed, 2889 s
    PASS  rtl          7 of 7 items passed, 3316 s
    PASS  gatesim      20 of 20 items passed, 3705 s
    PASS  macros       15 of 15 items passed, 3705 s
    PASS  power        4 of 4 items passed, 3776 s
    PASS  mutants      2 of 2 items passed, 4359 s
    PASS  drc          3 of 3 items passed, 4622 s
    FAIL  ir           1 of 2 items passed, 4817 s
            fail drop/VDD: 2.8956 % (at most 2.5), 20.3 mV at clkbuf_7_1_0_clk (76.626, 217.35)
    PASS  routing      6 of 6 items passed, 5893 s
    PASS  exceptions   3 of 3 items passed, 6378 s
    PASS  constrained  19 of 19 items passed, 6380 s
    PASS  clocks       16 of 16 items passed, 6381 s
    PASS  sdc          23 of 23 items passed, 6381 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL lira (not signed off): 25 passed; failed: ir; open: size; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` had no locked copy to compare in the clone, ``antenna`` has no rules
in the kit, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have
nothing to judge in a flat block without such entries. ``record`` wrote its
17 figures to ``runs/signoff.csv``, which later runs are held to.

The gate-level bench passed all 20 items, the errors run on the synthesized
netlist among them. DRC ran the deck on 184 of the die's 920 windows and
found no marker in a rule that stock blocks do not break; 161,636 markers lie
in 15 rules that they do. The mutant runs caught 26 of 30 (86.7%, at least
85%) and 19 of 20 in control logic (95%).

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      +45.7        +25.5
func    TT      +198.4       +11.8
func    FF      +269.8       +5.7
shift   SS      +827.5       +25.5
shift   TT      +910.8       +11.8
shift   FF      +957.0       +5.7
======  ======  ===========  ==========

The worst hold path at every corner runs from ``pwdata[7]`` into
``PIC_WIDTH``, through the port budget's minimum delay of 0.

Power and IR drop
-----------------

Power on the workload run is 155.3 mW at the typical corner, 16.4 mW of it
in the clock network. The static drop on VSS is 1.61%, and on VDD 2.90%
(20.3 mV), over the limit of 2.5%. The drop is local. Over the rest of the die
it stays under 2.3%, and over most of it under 1.1%. The worst cells are two
clock tree buffers, ``clkbuf_7_1_0_clk`` and ``clkbuf_8_1_0_clk``, that the
tree builder placed at the top of the channel between the line buffer and
source bank 0. In that channel the core grid has one VDD strap on M5, at
x = 67.96 um, and the next one falls inside the keep-out of the source bank,
so the cells at the channel's east side draw their current 8.6 um along the
M2 rail. Both figures rest on the SRAMs' stated power and typical-only views
and are estimates. The drop is listed in ``signoff/pending``; a grid with the
M5 straps at half the pitch is the next trial.
