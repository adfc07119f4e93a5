01 First synthesis at four lanes
================================

The first synthesis of the complete RTL ran with ``LANES`` = 4, the plan's
value, through the whole flow to detailed placement.

=====================  ===========
Figure                 Value
=====================  ===========
synthesized cells      230,996
registers              41,557
synthesized area       48,408 um2 (cells and SRAMs)
placed cells           243,557
placed cell area       36,385 um2
utilization            56.2%
WNS, TNS (placed)      -52.7 ps, -1,796 ps
=====================  ===========

The cell count is 4.6 times the plan's estimate of 50,000. Flops per lane
came to 8,377: the two one-CU coefficient stores 3,468, the two binarizers
1,414, the two counters 1,150, the lane's copy of the reference block 781, the
compare stage 518 and the front ends about 1,000. Synthesizing the units
alone (area mode, for a rough share) put a lane at about 42,000 cells, most of
it in the coefficient stores (7,400 cells each), the two front ends (5,400
each), the counters (3,300) and the binarizers (2,900). The shared units added
15,500 cells in the reference builder and 13,200 in the residual generator.

The placed timing met the issue's bound of -56 ps. The worst paths ran from a
predictor's line register through the angular interpolation into the
prediction register.
