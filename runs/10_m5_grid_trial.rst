10: M5 supply straps at half the pitch (trial)
==============================================

Run 09 failed static IR on VDD at 2.90%, at two clock buffers at the top of
the channel between the line buffer and source bank 0, whose east side lies
8.6 um along the M2 rail from the only VDD strap on M5 in the channel. This
trial halved the core grid's M5 pitch from 10.8 to 5.4 um, which puts a VDD
strap 3.2 um from that place, and rebuilt the flow from the floorplan of
commit ``243e594`` at 8 threads in 10.5 minutes. Only ``power`` and ``ir`` of
the sign-off command ran on it, with the project's target check. The change
was not committed.

=====================================  ================  ================
Figure                                 Run 09            This trial
=====================================  ================  ================
static drop, VDD                       2.90%             2.26% (pass)
static drop, VSS                       1.61%             1.60%
place of the worst VDD drop            clock buffers in  output FIFO,
                                       the channel       south edge
power, workload at the typical corner  155.3 mW          155.4 mW
insertion delay, slow                  323.0 ps          350.4 ps (fail)
skew, slow / fast                      50.3 / 34.1 ps    56.0 / 41.7 ps
SRAM pins ahead of their registers     30.8 to 36.4 ps   26.5 to 38.7 ps,
                                                         5 of 17 outside
flow's worst setup, slow corner        +37.0 ps          +23.9 ps
flow's worst hold, fast corner         +6.9 ps           +7.1 ps
cells, SLVT share                      183,281, 3.0%     184,582, 3.5%
=====================================  ================  ================

The grid closes the drop, and the worst place moves to the output FIFO's
macro pins, 15.8 mV. But the extra straps took M5 tracks from the placer's
and the router's view, the placement moved, and the clock tree came out
27 ps slower, and routing left ten SRAM pins 21.6 to 29.3 ps ahead of their
registers, late of the window. The ECO's swap to SLVT gained about 5 ps on
each late branch, and no shared buffer helped, so five pins stayed 0.4 to
3.5 ps late. The tree builder's response to a change ahead of it is the
same as in runs 05 and 07: its latency varies by 20 to 30 ps between builds
of one setting.

The drop is kept in ``signoff/pending``. The next trial keeps the M5 pitch
and adds a VDD and VSS strap pair only in the four 12 um channels of the
north row, and builds the tree with a lead that leaves the ECO room in both
directions.
