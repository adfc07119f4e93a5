19: source bank 0's Cb macro turned toward its readers
======================================================

Global routing of run 18 ends 7 tracks over the router's derated capacity at
the first route and 2 after repair. Three of the seven edges lie on M6 over
source bank 0's Cb macro (S0cb), beside its pin edge at x = 114.4 um. S0cb is
mirrored, with its pins to the east, and faces S0cr across their channel.
Every read bus of the row goes to the block readers' capture muxes, and
those of the source banks also to the line buffer's write muxes. The placer
puts 96% of the loads of the read outputs between x = 60 and 100 um, under
Lcr and S0y. The reads of S0cb and of every macro east of it therefore run
west, and the router takes them over S0cb on M6, the only horizontal layer
over a macro. The edges of run 18's first route hold these nets:

=========================  =================  ==========================================
Edges                      Usage / capacity   Nets
=========================  =================  ==========================================
3 on M6 over S0cb,         8 / 7 each         reads of S0cb (3), S0cr, S1y, S1cb, S1cr
x = 112.9 to 114.0 um
2 vertical at the foot of  9 / 8 each         8 write-data nets of the six source
S0y, x = 78.7 um                              macros, one read of S0y
2 in the logic band,       21 / 21, 19 / 18   lane capture registers
(146, 62) um
=========================  =================  ==========================================

Change
------

The floorplan took the row's orientations from a list in the settings and
gave every pin edge that no neighbour's pins face a channel of its own. S0cb
was turned to R0, so that its pins face west into a new channel against the
back of S0y, and S0cr kept R0 with a channel of its own where it had shared
S0cb's. Drawn as in the plan, the row became::

   Ly> <Lcb  Lcr> <S0y  <S0cb  <S0cr  S1y> <S1cb  S1cr>

The row then needs 312.7 um of the core's 391.0 um (302.7 um before), and
bank 1 stands 9.9 um further east. No macro moved off the site grid or the
2.16 um grid of the M4 pin tracks.

Results
-------

The flow ran from the floorplan to the clock tree at 4 threads (``make cts
THREADS=4``). A copy of the routing stage that stops before the filler cells
then did the channel straps, the global route, the repair and the
incremental route on the clock-tree database, as the flow does. The same
copy on run 18's clock-tree database, rebuilt at 4 threads, gave run 18's
figures exactly (7 and 2 tracks, the same corner lines), so the two columns
below compare like with like.

=====================================  ==================  ==================
Figure                                 Run 18              S0cb facing west
=====================================  ==================  ==================
Overflow, first global route           7 on 7 edges        18 on 16 edges
Overflow after repair                  2 on 2 edges        18 on 18 edges
Die above what detailed routing fills  0.2%                0.5%
Setup / hold, slow, clock tree         +26.7 / +15.6 ps    +36.8 / +24.5 ps
Setup / hold, fast, clock tree         +248.7 / +5.5 ps    +249.4 / +5.5 ps
Setup / hold, slow, first route        +19.6 / -18.4 ps    +7.4 / +21.8 ps
Setup / hold, fast, first route        +276.9 / -21.5 ps   +278.7 / -5.3 ps
Setup / hold, slow, after repair       +44.0 / +29.0 ps    +25.6 / +27.3 ps
Setup / hold, fast, after repair       +264.7 / +5.9 ps    +283.0 / +8.1 ps
SRAM pins ahead, clock tree            28.0 to 36.4 ps,    24.5 to 36.6 ps,
                                       2 of 17 outside     7 of 17 outside
Cells after repair, area               182,879,            182,040,
                                       29,054 um2          28,985 um2
=====================================  ==================  ==================

The M6 edges over S0cb are gone, and the overflow now gathers at the mouth of
the channel between Lcr and S0y, on 14 vertical edges at x = 66 to 83 um and
y = 133 to 136 um, with two edges left in the logic band. The first route
ended::

    [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (74.1, 119.7) (76.4, 122.0) um: 108% of what detailed routing can fill; 0.5% of the die is above 100%.

Two of the 14 edges are 2 tracks over, which brings the router's count to
18. After the repair, 15 edges at the same mouth and 3 in the logic
band are 1 track over.

These edges carry reads of every source macro, not of bank 0 alone. The edge
at (75.8, 133.4) um, for one, holds reads of S0y, S0cb, S0cr, S1y, S1cb, S1cr
and Lcr, 29 routes on 28 tracks. The router still brings the reads from the
east over the row on M6, and now turns them down in the one channel whose
mouth lies over the readers. In run 18 the buses crowded where they passed
the pin edges of S0cb and S0cr, and here where they come down. The overflow
follows the end of the read buses, where 9 x 128 bits gather in a strip
about 40 um wide, and turning one macro only moves it.

The clock tree met its timing, but 7 SRAM clock pins ended outside the window
of 30 to 40 ps ahead of their launching registers at the clock-tree stage,
against 2 in run 18::

    sram repaired u_ref_builder.g_line\[2\].u_sram.u_macro/clk: 24.5 ps before its launching registers
    sram repaired u_ref_builder.g_line\[0\].u_sram.u_macro/clk: 27.4 ps before its launching registers
    sram repaired u_ref_builder.g_line\[1\].u_sram.u_macro/clk: 28.0 ps before its launching registers
    sram repaired u_out_fifo.u_high.u_macro/wclk: 28.3 ps before its launching registers

The output FIFO's other three pins lay at 28.6 to 29.5 ps. Setup slack after
the repair fell from +44.0 to +25.6 ps at the slow corner.

The change was dropped, because the overflow rose from 7 to 18 tracks at the
first route and from 2 to 18 after repair. The flow, the plan and the
floorplan check are as in run 18.

Not run
-------

Detailed routing, the ECO, the final views and the sign-off command did not
run on the trial, so its router faults, its SRAM pins after the ECO and its
IR drop are unknown. The floorplan check was not adapted to the new
orientations, since the change was dropped, and neither ``make
check-floorplan`` nor ``make check-targets`` ran on the trial. Its worst
setup path at the global route was not examined. The congestion map of run
18 against the trial (``make congestion-map``) was drawn for the diagnosis
and not kept.
