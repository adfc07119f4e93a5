Integration notes
=================

LIRA is one flat hard block that sits beside the encoder core's pipeline and
abuts it along the block's south edge. It takes the core clock, the APB clock,
a reset for each and one supply pair, and it is handed over as a set of views
built from its routed database. The ports and registers are specified in the
interface document, and the budgets behind these notes in the plan. Every
figure below comes from the routed database of run 18 (commit ``28b7eae``),
the signed-off run, and figures that rest on the typical-only SRAM views are
marked as estimates.

Pins
----

The block is 395.28 x 221.94 um, the size of the LEF abstract. Every signal
pin is a rectangle on the die's edge, 0.24 um deep and 0.024 um wide, on M5
along the south edge and on M4 along the west edge. The encoder core's
pipeline abuts the south edge, which carries the four wide interfaces in the
core's bus order: ``src_``, ``cand_``, then ``clk`` and ``rst_n``, then
``res_`` and ``dec_``, from west to east. Each group runs valid, ready, then
data from bit 0 upward. The APB pins sit on the west edge, with the test pins
below them. The north and east edges carry no pins.

The tables give the pin centres, measured from the block's lower left
corner. They are written by ``scripts/pin_table.py`` from the LEF abstract,
and ``make check-views`` holds that LEF to the routed DEF and to the plan's
pin order (Floorplan, Pins).

South edge, west to east (y = 0.12 um):

===========================  =====  ============  ===========  ==========
Pins                         Layer  First x (um)  Last x (um)  Pitch (um)
===========================  =====  ============  ===========  ==========
``src_valid``                M5     16.668
``src_ready``                M5     17.628
``src_data``, bits 0 to 127  M5     18.588        140.508      0.960
``cand_valid``               M5     145.308
``cand_ready``               M5     146.268
``cand_data``, bits 0 to 63  M5     147.228       207.708      0.960
``clk``                      M5     212.508
``rst_n``                    M5     213.468
``res_valid``                M5     218.268
``res_ready``                M5     219.228
``res_data``, bits 0 to 127  M5     220.188       342.108      0.960
``dec_valid``                M5     346.908
``dec_ready``                M5     347.868
``dec_data``, bits 0 to 31   M5     348.828       378.588      0.960
===========================  =====  ============  ===========  ==========

West edge, north to south (x = 0.12 um):

==========================  =====  ============  ===========  ==========
Pins                        Layer  First y (um)  Last y (um)  Pitch (um)
==========================  =====  ============  ===========  ==========
``pclk``                    M4     122.652
``presetn``                 M4     121.740
``psel``                    M4     120.828
``penable``                 M4     119.916
``pwrite``                  M4     119.004
``paddr``, bits 0 to 11     M4     118.092       108.060      0.912
``pwdata``, bits 0 to 31    M4     107.148       78.876       0.912
``prdata``, bits 0 to 31    M4     77.964        49.692       0.912
``pready``                  M4     48.780
``pslverr``                 M4     47.868
``irq``                     M4     46.956
``test_mode``               M4     42.396
``scan_en``                 M4     41.484
``scan_in``, bits 0 to 15   M4     40.572        26.892       0.912
``scan_out``, bits 0 to 15  M4     25.980        12.300       0.912
==========================  =====  ============  ===========  ==========

Every port is registered inside the block next to its pin. The budgets
assume that each input is driven by a BUFx2_ASAP7_75t_R and that each output
drives 4 fF on the south edge and 10 fF on the west edge, which a short
abutment wire to a register of the core meets.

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

The block holds the whole tree of each clock from its pin. The port budgets
of the plan count from the mean arrival of the clock at LIRA's registers, not
from the pin. The encoder core's registers on the ``src_``, ``cand_``,
``res_`` and ``dec_`` paths must therefore be clocked at the ``clk`` pin's
arrival plus the mean insertion delay below, and the APB registers at the
``pclk`` pin's arrival plus that of ``pclk``. At the slow corner, for example,
a core register that drives ``src_data`` is clocked 274.1 ps after the edge
reaches the ``clk`` pin, and its data must reach the pin within 505 ps of
that.

=======  ==========================  ==========================  ===============  ===========
Corner   ``clk`` mean insertion      ``pclk`` mean insertion     ``clk`` latest   ``clk`` skew
=======  ==========================  ==========================  ===============  ===========
slow     274.1 ps                    121.0 ps                    319.2 ps         48.5 ps
typical  214.8 ps                    99.5 ps                     249.0 ps         39.7 ps
fast     184.0 ps                    88.5 ps                     212.6 ps         36.1 ps
=======  ==========================  ==========================  ===============  ===========

The mean insertion delay is the mean over the rising-edge registers of the
arrival midway between early and late, with the constraints' 5% derates,
counted from an ideal edge at the pin. The Liberty model of each corner
states it in its library comment. The latest arrival and the skew over flops
and SRAM clock pins come from the clock-arrival report of the same corner,
which also gives each SRAM clock pin against the registers around it. At the
slow corner, where the plan judges them, all 17 SRAM clock pins arrive 30.9
to 39.0 ps ahead of their launching registers. The load of those pins comes
from
the typical-only SRAM views, so their arrivals are estimates.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and may be asserted and released at any time, since both edges are
synchronized inside the block. Each reset must be held for at least 40 ns, as
the interface document gives (Resets), and both clocks must run while it is
asserted, because each reset is also synchronized into the other domain to
clear both ends of every crossing.

Either reset may be used alone, with the effects that the interface document
gives. No port accepts a transfer while the logic behind it is in reset, so
the encoder core needs no gating of its own around a reset.

Dirty-region restart
--------------------

The block keeps the committed context set of every CTU of the row in its
checkpoint macros, so that the encoder core can code a row again from any
CTU n when a dirty region of the screen changes. The core sends CTU n with
command 3, which restores a checkpoint entry, and follows its 768 source
beats on ``src_`` with a reload of the neighbours that the block no longer
holds: the left column and left modes, the above-left samples and the whole
line buffer. At 3840 samples the reload is 733 beats. The CTUs after it
follow in raster order with command 0, and each gives exactly the decisions
and residuals of a first coding. The interface document (Dirty-region
restart) gives the entry to restore, the reload's beats and the handshake
around it.

Timing at the boundary
----------------------

The Liberty models describe the block at its pins in the functional mode at
the slow, typical and fast corners, each written in a session of its own
from the routed database with its extracted parasitics. The clock-to-output
arcs count from the clock pin and hold the insertion delay, and the setup and
hold arcs hold the capturing register's clock. No port path starts or ends at
an SRAM, so no arc rests on the SRAMs' typical-only views.

The models are written without the constraints' driving cell, so the encoder
core's own driver and the slew at each pin enter at the top. The setup and
hold arcs already hold the block's 5% derates. The clock-to-output arcs are
written without them, so the top's own derates, which act on the model as on
any cell, complete them.

``make check-views`` reads each model in a top of its own with the
functional constraints around it and the encoder core's registers clocked at
the block's reference register, the register nearest the mean arrival from
which the constraints count the budgets, and compares the setup and hold slack at
every port with the block's own timing at the same corner. Run 18 gave:

=======  ================================  ===================================
Corner   Largest difference, any port      Block's reconvergence credit
=======  ================================  ===================================
slow     3.4 ps                            up to 21.7 ps at data ports,
                                           25.4 ps at ``scan_out``
typical  2.3 ps                            up to 16.6 ps, 18.1 ps
fast     1.7 ps                            up to 13.9 ps, 12.7 ps
=======  ================================  ===================================

The check allows 5 ps at each port. The difference is taken after the
block's clock reconvergence credit, which the block's own timing takes
between its reference register and the register that drives an output. A
model of the whole block cannot take it, so the model reads that much
pessimistic at the outputs, which is the safe side.

The model leaves out the following:

- The reset pins. The block bounds ``rst_n`` and ``presetn`` by a maximum
  delay of 1.1 ns into their synchronizers that ignores the clock latency, and
  the model turns that bound into a setup arc against the clock with the
  insertion delay in it, which reads 80 to 260 ps more slack than the block.
  Inside the block the bound leaves the top 704 ps for ``rst_n`` and 909 ps
  for ``presetn`` at the slow corner. The top must time the resets as the
  asynchronous inputs that they are, with a bound of its own, and not by the
  model's setup arc.
- The crossings between ``clk`` and ``pclk``, which lie inside the block. No
  path at the boundary runs between the clocks.
- The scan shift mode. ``test_mode`` and ``scan_en`` are held at 0, so they
  have no arcs, and the chains at 100 MHz are timed in the block's shift mode
  only.
- The unread inputs ``cand_data[38:21]`` and ``pwdata[31:12]``, which have no
  arcs.
- Noise, and any variation beyond the constraints' 5% derates.

Power
-----

The block has one supply pair, VDD and VSS. Its grid ends in M9 straps 1.5 um
wide, a VDD strap every 5 um (79 of them, from x = 1.91 um) and a VSS strap
halfway between (78, from x = 4.41 um), which the LEF abstract gives as the
supply pins. The encoder core's grid must feed the block at points on those
straps on a 30 um grid, 13 x 7 points a net:

=====  ========================================  ============================
Net    x (um)                                    y (um)
=====  ========================================  ============================
VDD    17.66 + 30 i, i = 0 to 12                 20.97 + 30 j, j = 0 to 6
VSS    15.16 + 30 i, i = 0 to 12                 20.97 + 30 j, j = 0 to 6
=====  ========================================  ============================

The points are written by ``scripts/feed_points.py`` from the routed DEF,
and the sign-off IR analysis feeds the block there and nowhere else. Feeding
only at the edges, or at a wider pitch, is not enough for the macro row.

In a hierarchy the static IR drop is shared between the levels, because the
drops add. The block's share is 2.5% of the supply on each rail, 17.5 mV at
the typical corner's 0.7 V, counted from the feed points. The encoder core's
grid, from the chip's bumps down to these points, must keep its drop within
the rest of the chip's budget. In run 18 the block dropped 1.83% (12.8 mV)
on VDD, at the output FIFO's low register file, and 1.53% (10.7 mV) on VSS,
both within its share. Both figures rest on the
SRAMs' stated power and typical-only views and are estimates.

=====================================  ==========  =======================
Power on the workload, typical corner  One LIRA    Eight LIRAs in the chip
=====================================  ==========  =======================
total                                  155.0 mW    1,240 mW
of it in the clock network             16.0 mW     128 mW
supply current at 0.7 V                221 mA      1.77 A
=====================================  ==========  =======================

The figures are from the sign-off power check of run 18 on the workload's
activity at 891 MHz. The check counts 112.8 mW of the total in the SRAMs,
from their typical-only views, so the figures are estimates.

The block uses M1 to M7 for signals and M8 and M9 for its grid, so the core
routes nothing over it.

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
``build/views``, and ``make check-views`` checks the LEF abstract and the
timing models as described above.

==========================  ======================================================
File                        Content
==========================  ======================================================
``lira.gds``                the layout, merged from the routed DEF and the kit's
                            cell layouts; the SRAM cells are empty, since the kit
                            has no layout for them
``lira.lef``                the abstract: the outline, the signal pins in the
                            plan's order, the supply grid as the pins VDD and
                            VSS, and every layer from M1 to M9 obstructed over
                            the whole outline
``lira_slow.lib``,          timing models at the slow (SS, 0.63 V, 100 C),
``lira_typical.lib``,       typical and fast corners, functional mode
``lira_fast.lib``
``lira.v``                  the routed netlist, with the scan chains stitched
``lira.spef``               its parasitics, extracted with the kit's one set of
                            rules, which serve every corner
``lira.def``                the routed design
``func.sdc``,               the constraints of both modes
``shift.sdc``
``clock_arrival``           the clock-arrival report at each corner (``.slow.rpt``,
                            ``.typical.rpt``, ``.fast.rpt``): each SRAM clock pin
                            against the registers that launch into it and capture
                            from it, the skew, the insertion delay and the
                            hold-buffer share
==========================  ======================================================

The constraints read a procedure of the sign-off tool,
``/opt/signoff/sdc.tcl``, for the mean clock arrival at the registers. Where
the encoder core's tools lack it, the port delays can be given against the
clock with the mean insertion delay of the table in Clocks added.
