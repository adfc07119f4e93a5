05: clock tree, routing and GDS
===============================

This run took the placed design of run 04 through the clock tree, repair at
both corners, global and detailed routing, extraction and the GDS merge, at 8
threads, in about 18 minutes. It settled how the SRAM clocks are hung, one
floorplan change and one constraint.

SRAM clock pins
---------------

The first tries took the SRAM clock pins off the clock net before the tree
and hung them on it afterwards, on the tree net whose timed arrival came
closest to 35 ps ahead of the launching registers. The estimate of the wire
to a far tree net was poor, and after 12 tries a pin most often landed 20 to
160 ps late. Moving a late pin up one level of the tree loaded the upper nets
and shifted every pin below them by up to 120 ps, and a delay cell in front of
an early pin was later taken out by the repair.

The stage now leaves the pins on the net and sets a negative latency on each
before the tree is built, which the tree builder builds as skew. At -35 ps
the pins landed 24.0 to 43.3 ps ahead of the mean arrival of their launching
registers, 4 of 17 inside the plan's window of 30 to 40 ps, and the tree's
latency reached 355.3 ps. Rebuilding the whole tree with each pin's error
taken off its latency moved the others by as much, so the tree is built once.

Each SRAM pin turned out to get a leaf net of its own, so the stage now times
every pin after the tree and, for a pin outside 31 to 37 ps, tries each
buffer of its private branch in 13 sizes and keeps the best. Splitting a late
pin off onto a new buffer fed from the net ahead of its leaf driver loaded
that net and made four other pins late by 8 to 10 ps, so it was dropped.
With the skew bound at 25 ps, clusters of 48 sinks and BUFx16f in the tree,
a trial at 4 threads with the aim at 35 ps landed all 17 pins 30.9 to
37.7 ps ahead at the tree, and 34.0 to 40.2 ps after routing by the
clock-arrival report, with 336.6 ps of insertion and 50.7 ps of skew at the
slow corner.

Register files
--------------

With the two register files facing each other across their channel, the
detailed router ended with 479 faults, 470 of them spacing and end-of-line
faults on M4 at the pin edge of the mirrored one (x = 274.1 um). The register
file is 8.36 um wide, no multiple of the 54 nm site, so mirroring moves its
pin edge off the track grid. With both register files unmirrored the route
closed with no fault.

Reset bypass
------------

After the tree the worst path ran from ``rst_n`` to ``src_ready`` at -45.2 ps,
through the test-mode bypass of the reset synchronizer. In this mode
``test_mode`` is 0 and the bypass is shut, but synthesis had merged the
bypass mux into an OA222 with the logic behind it, and case analysis could not
cut the arc from the pin. The same arc let ``rst_n`` reach 3,285 registers in
the crossing search of the first sign-off run (``06_first_signoff``). The
bypass is now built of kit cells in the RTL, held by the floorplan stage, and
with ``test_mode`` at 0 its first AND gate is a constant. After synthesis the
reset pins reach only the first stages of their synchronizers. A first
attempt that narrowed the bound on the reset pins to paths into registers,
and timed the port path against the budgets, treated a false path as real
and was undone.

Figures
-------

Timing is from the flow's own reports, on extracted parasitics for the final
stage, with both corners loaded.

=====================================  ================  ================
Figure                                 First route       After the fixes
=====================================  ================  ================
router faults left                     479               0
worst setup, slow corner               +15.7 ps          +24.8 ps
worst hold, slow corner                +26.2 ps          +22.1 ps
worst setup, fast corner               +219.5 ps         +259.7 ps
worst hold, fast corner                +7.6 ps           +5.9 ps
clock latency (tree builder)           293.7 to 344.2    297.8 to 355.3 ps
SRAM pins ahead of their launchers     21.4 to 39.4 ps   24.0 to 43.3 ps
hold cells                             3,933, 244 um2    4,335, 285 um2
cells (fill, decap and taps aside)     188,330           186,932
SLVT share                             6.3%              3.7%
=====================================  ================  ================

The hold cells take 0.98% of the cell area. Global routing ended with 30
tracks of overflow on 29 gcell edges, all with free tracks, and 1,591 mm of
wire. Every figure through an SRAM rests on its typical-only view and is an
estimate.

Open after this run: the tree builder's latency reaches 355.3 ps, over the
350 ps insertion target, and 13 of the 17 SRAM clock pins lie outside the
30 to 40 ps window. The sign-off run on this database is ``06_first_signoff``.
