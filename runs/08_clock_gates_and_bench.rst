08: clock gates, leaf buffers and the bench's input timing
==========================================================

Run 07 left two misses that the layout and the bench could mend without an
RTL change: 353.1 ps of insertion delay against the limit of 350 ps, and the
errors run failing on the synthesized netlist. This run took the detailed
placement of run 07 through trial clock trees, then rebuilt the whole flow
from the floorplan at 8 threads with the chosen settings, in 14 minutes.

Insertion delay
---------------

The clock path to run 07's latest sink, a TB buffer register of lane 0,
passes four tree buffers, the lane's ICGx1 gate (22.7 ps), three buffers, the
TB line's ICGx1 gate (28.9 ps, with a 42 ps output slew) and two more
buffers. With faster gates in place, the latest sinks became the reference
builder's registers, at the end of twelve buffer levels whose last two are
BUFx8 stages of 34 ps each.

Trial trees at the clock-tree stage, each from run 07's detailed placement at
4 threads, measured by the clock-arrival report at the slow corner on
placement estimates, which read about 50 ps above the routed figure:

=======================================  =========  ========  ==========  =========
Tree                                     Insertion  Skew      Setup (ps)  Fast hold
=======================================  =========  ========  ==========  =========
run 07 (BUFx4 to BUFx16f, ICGx1)         404.1 ps   53.7 ps   +39.6       +5.8
BUFx12f and BUFx16f only                 400.5 ps   55.8 ps   +7.2        +5.7
ICGx2 SLVT gates only                    409.6 ps   55.7 ps   +32.7       +5.8
both                                     365.4 ps   52.9 ps   +28.9       +6.2
=======================================  =========  ========  ==========  =========

Either change alone left a slow path elsewhere in the tree, and only both
together moved the whole upper mode of the arrivals. The flow now swaps the
154 clock gates to ICGx2_ASAP7_75t_SL before the tree is built and gives the
builder the two largest SLVT buffers alone.

SRAM clock pins
---------------

With the larger buffers most SRAM branches are a single buffer. Routing moved
the two north-east checkpoint pins 16 ps further ahead (47.4 and 48.6 ps),
and the one flavour swap that the ECO could make left checkpoint 1 at
41.1 ps, outside the window::

    sram eco u_context_hub.gen_checkpoint\[1\].checkpoint.u_macro/clk: 41.1 ps before its launching registers
    FAIL sram/K1: clock pin minus launching registers' mean -41.1 ps, window -40 to -30 ps

Both checkpoints hang on one buffer that drives their two branches and
nothing else. The ECO now tries such shared buffers in every flavour, keeps a
swap that brings the pins under it nearer the window together, and tunes the
private branches again::

    eco: shared clkbuf_6_6__f_clk BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_L
    eco: 6 SRAM branches and 1 shared buffers swapped

All 17 pins then lie 30.8 to 36.4 ps ahead of their launching registers.

Routed result
-------------

=====================================  ================  ================
Figure                                 Run 07            This run
=====================================  ================  ================
insertion delay, slow / fast           353.1 / 232.2 ps  323.0 / 215.9 ps
skew, slow / fast                      47.6 / 38.0 ps    50.3 / 34.1 ps
SRAM pins ahead of their registers     31.0 to 38.9 ps   30.8 to 36.4 ps
flow's worst setup, slow corner        +40.4 ps          +37.0 ps
flow's worst hold, slow / fast         +23.4 / +5.5 ps   +27.8 / +6.9 ps
hold buffers                           0.73%             0.79%
SLVT share                             2.9%              3.0%
cells, cell area                       183,034, 28,920   183,281, 29,073
global route overflow                  44 tracks         65 tracks
router faults                          0                 0
=====================================  ================  ================

The figures through the SRAMs rest on their typical-only views and are
estimates. No sign-off run was made on this database, and its GDS was not
checked by the DRC deck.

The errors run on the synthesized netlist
-----------------------------------------

The sign-off run's netlist simulation of run 07 was built again by its own
command line, with a monitor of the APB pins and of the ``pslverr`` register's
next state in the bench. At the setup cycle of the first unmapped read the
decode had not yet seen the new address, and at the access cycle it had
already seen ``penable`` rise::

    MON 1608217 psel=1 pen=0 paddr=028 pslverr=0 | next=0 refused=0 notlisted=0
    MON 1618217 psel=1 pen=1 paddr=028 pslverr=0 | next=0 refused=1 notlisted=1

The bench changed its inputs with nonblocking assignments on the very edge
that the registers sample on. In a simulation without delays the order of
the two is free, and in the synthesized netlist the registers took the
inputs of the next cycle. Every input of the bench now changes 100 ps after
the clock edge. With that bench the errors run passes on the same netlist
from all ones, and the other nine runs pass from a random start; the bench
passes all 14 items on the RTL. The full sign-off of the netlists is in the
next run.
