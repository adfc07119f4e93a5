Integration notes
=================

LIRA is one flat hard block that sits beside the encoder core's pipeline and
abuts it along the block's south edge. It takes the core clock, the APB clock,
a reset for each and one supply pair, and it is handed over as a set of views
built from its routed database. The ports and registers are specified in the
interface document, and the budgets behind these notes in the plan.

Clocks
------

===========  ==========================  ==========  ================================
Clock        Function                    Shift       Notes
===========  ==========================  ==========  ================================
``clk``      891 MHz (1.122 ns)          100 MHz     core domain, pin on the south
                                                     edge between ``cand_`` and
                                                     ``res_``
``pclk``     100 MHz                     100 MHz     APB domain, pin on the west
                                                     edge, asynchronous to ``clk``
===========  ==========================  ==========  ================================

The block holds the whole tree of each clock from its pin. The insertion delay
of ``clk`` is at most 350 ps. The port budgets of the plan count from the
mean arrival of ``clk`` at LIRA's registers, not from the pin, so the encoder
core's registers on the ``src_``, ``cand_``, ``res_`` and ``dec_`` paths
must be balanced to the ``clk`` pin arrival plus that mean insertion delay.
The clock-arrival report and the Liberty model give the figure for each
corner.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and may be asserted and released at any time, since both edges are
synchronized inside the block. Each reset must be held for at least 40 ns, and
both clocks must run while it is asserted, because each reset is also
synchronized into the other domain to clear both ends of every crossing.

Either reset may be used alone, with the effects that the interface document
gives (Resets). No port accepts a transfer while the logic behind it is in
reset, so the encoder core needs no gating of its own around a reset.

South edge
----------

The encoder core's pipeline abuts the south edge, which carries the four wide
interfaces in the core's bus order: ``src_``, ``cand_``, then ``clk`` and
``rst_n``, then ``res_`` and ``dec_``, from west to east. Each group runs
valid, ready, then data from bit 0 upward. The full order is in the plan
(Floorplan, Pins), and the positions and layers are those of the LEF abstract.

Every port is registered inside the block next to its pin. The budgets assume
that each input is driven by a BUFx2_ASAP7_75t_R and that each output drives
4 fF, which a short abutment wire to a register of the core meets.

West edge
---------

The APB pins sit on the west edge, with the test pins below them. APB is a
32-bit slave with a 12-bit byte address. ``pready`` is 1 in every access
outside reset, and ``irq`` is a level on ``pclk``. Inputs are driven by a
BUFx2_ASAP7_75t_R, outputs drive 10 fF, and each APB port has half the
``pclk`` period outside the block.

Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in M9 straps, a VDD
and a VSS strap every 30 um, and it is fed at points on those straps on a
30 um grid. The encoder core's grid must reach these points over the whole
block with M9 straps or bumps at the same 30 um pitch. Feeding only at
the edges, or at a wider pitch, is not enough for the macro row.

The block holds its static IR drop within 2.5% of the supply on each rail,
counted from these feed points. The drop of the encoder core's grid down to
the points adds to it, so the core must keep that drop within its own share
of the chip's budget. The plan gives an estimate of the block's power (Power
grid and IR), which the sign-off power run on the workload replaces.

The block uses M1 to M7 for signals and M8 and M9 for its grid, so the core
routes nothing over it.

Timing at the boundary
----------------------

The Liberty model describes the block at its pins in the functional mode at
the slow and the fast corner, with the insertion delay of its clocks included.
Timing through the SRAMs rests on their typical-only views with a 10% derate,
so every figure in the model that passes through a macro is an estimate.
``clk`` and ``pclk`` cross only inside the block, and no path at the boundary
runs between them.

Hand-off views
--------------

The Makefile builds these views from the routed database.

=========================  ======================================================
View                       Contents
=========================  ======================================================
GDS                        the routed block, merged with the cell and macro
                           layouts
LEF abstract               outline, pins with their order, layers and positions,
                           the M9 supply straps as pins, obstructions on M1 to
                           M8 and on M9 between the straps
Liberty port timing model  port arcs and constraints, func mode, slow and fast
                           corners
netlist                    final Verilog netlist, with the scan chains stitched
SPEF                       parasitics extracted from the routed layout
SDC                        clocks, port budgets and crossings, ``func`` and
                           ``shift`` modes
clock-arrival report       per macro and the register banks around it, the
                           clock arrivals, skew, insertion delay and share of
                           hold buffers
=========================  ======================================================

Scan test
---------

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Fifteen
are on ``clk`` and one is on ``pclk``, and no chain crosses between the
domains. In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
100 MHz. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the
reset synchronizers so that the reset pins reach the flops directly. In
operation ``test_mode``, ``scan_en`` and ``scan_in`` must be 0. The chain
lengths, and which chain is on ``pclk``, come with the netlist.

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``:

==================  ==========================================================
File                Content
==================  ==========================================================
``lira.gds``        the layout, merged from the routed DEF and the kit's cell
                    layouts; the SRAM cells are empty, since the kit has no
                    layout for them
``lira.lef``        the abstract, with every pin in the order of the plan
``lira_slow.lib``   timing model at the slow corner (SS, 0.63 V, 100 C)
``lira_fast.lib``   timing model at the fast corner
``lira.v``          the routed netlist
``lira.spef``       its extracted parasitics
``lira.def``        the routed design
``func.sdc``,       the constraints of both modes
``shift.sdc``
``clock_arrival``   the clock-arrival report at each corner (``.slow.rpt``,
                    ``.fast.rpt``): each SRAM clock pin against the registers
                    that launch into it and capture from it, the skew, the
                    insertion delay and the hold-buffer share
==================  ==========================================================

The timing models are written from the functional constraints without the
driving cell, which would otherwise be counted into every arc, and each corner
in a session of its own, so that the fast model keeps the fast clock-to-output
delays. Every arc through an SRAM rests on its typical-only view and is an
estimate. The constraints read a procedure of the sign-off tool,
``/opt/signoff/sdc.tcl``, for the mean clock arrival at the registers. Where
the encoder core's tools lack it, the port delays can be given against the
clock with the latency of the clock-arrival report added.
