Integration notes
=================

LIRA is one flat hard block that sits beside the encoder core's pipeline and
abuts it along the block's south edge. It takes the core clock, the APB clock,
a reset for each and one supply pair, and it is handed over as a set of views
built from its routed database. The ports and registers are specified in the
interface document, and the budgets behind these notes in the plan. Every
figure below comes from the routed database of run 21 (commit ``0297b67``),
the signed-off run of release 1.2, and figures that rest on the typical-only
SRAM views are marked as estimates.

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
a core register that drives ``src_data`` is clocked 273.0 ps after the edge
reaches the ``clk`` pin, and its data must reach the pin within 505 ps of
that.

=======  ==========================  ==========================  ===============  ===========
Corner   ``clk`` mean insertion      ``pclk`` mean insertion     ``clk`` latest   ``clk`` skew
=======  ==========================  ==========================  ===============  ===========
slow     273.0 ps                    117.5 ps                    318.7 ps         46.7 ps
typical  213.3 ps                    96.1 ps                     246.0 ps         35.5 ps
fast     182.0 ps                    85.2 ps                     211.3 ps         33.4 ps
=======  ==========================  ==========================  ===============  ===========

The mean insertion delay is the mean over the rising-edge registers of the
arrival midway between early and late, with the constraints' 5% derates,
counted from an ideal edge at the pin. The Liberty model of each corner
states it in its library comment. The latest arrival and the skew over flops
and SRAM clock pins come from the clock-arrival report of the same corner,
which also gives each SRAM clock pin against the registers around it. At the
slow corner, where the plan judges them, all 17 SRAM clock pins arrive 30.1
to 38.2 ps ahead of their launching registers. Each SRAM clock pin is driven
by a clock gate of its own, which passes an edge only in a cycle in which the
macro is accessed, so the pins' arrivals include the gate's delay. The load
of those pins comes from the typical-only SRAM views, so their arrivals are
estimates.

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
every port with the block's own timing at the same corner. Run 21 gave:

=======  ================================  ===================================
Corner   Largest difference, any port      Block's reconvergence credit
=======  ================================  ===================================
slow     3.4 ps                            up to 21.8 ps
typical  2.3 ps                            up to 17.4 ps
fast     1.9 ps                            up to 14.0 ps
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
the rest of the chip's budget. In run 21 the block dropped 1.18% (8.3 mV)
on VDD, at a cell beside the output FIFO, and 1.03% (7.2 mV) on VSS, both
within its share. Both figures rest on the
SRAMs' stated power and typical-only views and are estimates.

=====================================  ==========  =======================
Power on the workload, typical corner  One LIRA    Eight LIRAs in the chip
=====================================  ==========  =======================
total                                  117.3 mW    938 mW
of it in the clock network             16.5 mW     132 mW
supply current at 0.7 V                168 mA      1.34 A
=====================================  ==========  =======================

The figures are from the sign-off power check of run 21 on the workload's
activity at 891 MHz. The check counts 74.4 mW of the total in the SRAMs, the
specification's stated 70 mW and 4.4 mW from their typical-only views, so
the figures are estimates. Each SRAM clock pin has a clock gate that passes
an edge only in a cycle in which the macro is accessed, which took 37.7 mW
off release 1.1's 155.0 mW. The power therefore follows the traffic: a
workload that reads the source banks and the output FIFO in more cycles
than the 10% of this one draws more.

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

Revision 1
----------

Release 1.4 is release 1.2 with one functional ECO made on its routed
database. It adds the read-only register ``CU_INTERVAL_MAX`` at 0x028, the
largest CU interval since ENABLE last rose, and ``ID[15:12]`` reads 1 where
release 1.2 reads 0. The interface document (CU interval register) gives the
register, how software reads it with ``CU_COUNT`` as a consistent pair, and
what it does at each reset and at a restart. In release 1.2 an access to
0x028 returns ``pslverr``, so software tells the two apart by the revision
field.

The ECO also copies the last CTU of each row into the line buffer as soon as
its top row has been read, rather than after its last CU. In pictures one or
two CTUs wide (up to 128 samples) the first CU of a row then no longer waits
for the whole CTU above it, and every CU interval stays within 400 cycles.
Residual words and decisions are the same, bit for bit, and only their
timing changes. Release 1.3 carried the register alone and reads the same
revision, so the two can only be told apart by the CU intervals of such
pictures.

Nothing else changes for the encoder core. The ports, pin shapes and their
order, the outline, the clock pins, the macros and the M8 and M9 grid are
those of release 1.2, and the sign-off configuration of the ECO holds them to
it. The ECO adds 68 flops, 52 on ``clk`` and 16 on ``pclk``. They join
existing scan chains, chain 0 (now 2,433 flops) and the ``pclk`` chain 15
(now 155), so those two chains are longer than in release 1.2. The 16 chains
and their ports stay as they were.

The hand-off views of release 1.4 are written from the ECO's database into
``build/eco1/views``. The new flops hang on leaves of the existing clock
tree, so the clock figures move a little. The mean insertion delays, by which
the core clocks its registers at the ports, change by at most 1.1 ps. The
latest arrival and the skew grow by 10 to 13 ps, because the latest register
is now a new sequencer flop at the end of a leaf wire. Release 1.4's figures,
from the release run (run 27), are:

=======  ==========================  ==========================  ===============  ===========
Corner   ``clk`` mean insertion      ``pclk`` mean insertion     ``clk`` latest   ``clk`` skew
=======  ==========================  ==========================  ===============  ===========
slow     273.1 ps                    118.6 ps                    328.9 ps         56.9 ps
typical  213.4 ps                    96.9 ps                     258.7 ps         48.2 ps
fast     182.1 ps                    85.9 ps                     222.6 ps         44.7 ps
=======  ==========================  ==========================  ===============  ===========

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``, and ``make check-views`` checks the LEF abstract, the
timing models and the SDC views.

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
``lira_func_slow.sdc``,     the constraints of the functional and scan shift
``lira_shift_slow.sdc``     modes at each corner (``lira_MODE_CORNER.sdc``, six
                            files), which read without any other file
``clock_arrival``           the clock-arrival report at each corner (``.slow.rpt``,
                            ``.typical.rpt``, ``.fast.rpt``): each SRAM clock pin
                            against the registers that launch into it and capture
                            from it, the skew, the insertion delay and the
                            hold-buffer share
==========================  ======================================================

SDC views
~~~~~~~~~

The project's own constraints count every port budget from the mean arrival
of the clock at the block's registers. They find that arrival through the
sign-off tool's procedure file, ``/opt/signoff/sdc.tcl``, which gives each
port delay a reference pin on the register nearest the mean. The encoder
core's tools have neither the file nor the routed block behind that pin, so
we hand over the same constraints with the arrival folded into each port
delay as a plain number against the clock. The arrival changes with the
corner, so there is one view for each mode and corner.

``flow/sdc_view.tcl`` writes a view. It opens the routed database at one
corner with its SPEF, reads the project's constraints after the clock tree as
sign-off does, and takes the mean arrival of each clock and the early and late
arrival of its reference register. It then runs the constraints again in an
interpreter of its own, in which every SDC command prints itself with its
variables, loops and queries written out and the comments left in place.
Clocks, uncertainty, case analysis, derates, the driving cell, the loads and
the bounds on the resets and crossings come out as the project has them,
each exception with its reason. We did not use the timer's ``write_sdc``,
because it keeps the reference pin and drops the comments, and with them the
reasons for the exceptions.

Take the clock's edge at its pin as time 0, and let the reference register's
clock arrive at E early and L late under the 5% derates. Sign-off launches an
input from the outside register at L for setup and at E for hold, and it
captures an output at E for setup and at L for hold. A budget D of the
constraints therefore becomes these delays in the view:

======  ============  ============
Port    ``-max``      ``-min``
======  ============  ============
input   D + L         D + E
output  D - E         D - L
======  ============  ============

At the slow corner, for example, ``clk`` reaches the reference register
263.30 ps early and 309.45 ps late. The 505 ps of ``src_data`` becomes
``-max 814.45`` and its 0 becomes ``-min 263.30``, and the 560 ps of
``res_data`` becomes ``-max 296.70`` and ``-min -309.45``. Each view states
its arrivals in its header, and they are the same in both modes (run 21):

=======  ===================  ===================
Corner   ``clk`` mean (E, L)  ``pclk`` mean (E, L)
=======  ===================  ===================
slow     286.37 ps            144.45 ps
         (263.30, 309.45)     (133.36, 155.53)
typical  222.13 ps            112.77 ps
         (204.01, 240.24)     (104.22, 121.31)
fast     188.42 ps            96.60 ps
         (174.37, 202.48)     (89.44, 103.75)
=======  ===================  ===================

These means lie 6 to 27 ps after the mean insertion delays in Clocks. The
constraints drive the clock pins through a BUFx2_ASAP7_75t_R, as they drive
every input, while the table in Clocks and the Liberty models count from an
ideal edge at the pin.

``make check-views`` holds each view to three rules:

- It refers to no other file, so it has no ``source``, no ``read_`` command
  and no path.
- It reads without a warning or an error in a fresh session of the open
  timer (``sta``), which gets only the Liberty of the kit and the SRAMs at
  the view's corner, the hand-off netlist and the view, with ``source`` and
  ``exec`` taken away. A command that the timer does not know and an object
  that matches nothing both fail here.
- On the routed database with its SPEF, every port shows the same setup and
  hold slack under the view as under the project's constraints of the same
  mode, within 0.05 ps. Both are timed in one session. The view is read
  first and the constraints then replace every line of it, because the timer
  can't replace an input delay that has a reference pin.

Run 21 gave the following on every port:

=====  =======  ===================  =========================
Mode   Corner   Largest difference   Reconvergence credit
=====  =======  ===================  =========================
func   slow     0.003 ps             up to 24.0 ps
func   typical  0.007 ps             up to 17.1 ps
func   fast     0.003 ps             up to 14.3 ps
shift  slow     0.003 ps             up to 24.0 ps
shift  typical  0.007 ps             up to 17.1 ps
shift  fast     0.003 ps             up to 14.3 ps
=====  =======  ===================  =========================

The difference is taken after sign-off's clock reconvergence credit between
the reference register and the register that drives an output. A view that
counts from the clock pin can't take that credit, as the Liberty models
can't, so it reads up to that much less slack at the outputs, which is the
safe side. The inputs get no credit in either. Note that the sign-off command
runs the procedures in the open timer, which picks another register as near
the mean. At the slow corner of run 18, on the same parasitics, its early and
late arrivals lay 1.4 ps and 1.3 ps inside those of the view, so the view was
up to 1.4 ps tighter than sign-off there. This was not measured again on run
21.

The check is seen to fail on a copy of the project's functional
constraints, which source the procedure file, and on a view that names a
port the block does not have (``tests/cases/views_bad``).
