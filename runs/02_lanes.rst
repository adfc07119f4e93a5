02 Lane count
=============

``LANES`` is set, within 3 to 6, to come nearest the planned 50,000 cells.
Each lane costs about 47,000 cells after synthesis, so three lanes come
nearest, and we set ``LANES`` = 3.

======  ====================  ==============  =================  ===========
LANES   Synthesized cells     Registers       Placed WNS (ps)    Utilization
======  ====================  ==============  =================  ===========
4       230,996               41,557          -52.7              56.2%
3       169,203               35,790          +56.1              56.2%
======  ====================  ==============  =================  ===========

At three lanes the outline from the synthesized area at 52% and 1.8:1 is a
core of 390.96 x 217.62 um (die 395.28 x 221.94 um). The north row of nine
256x128 macros takes 302.73 um of the width, so the four checkpoint macros
stand as a 2x2 stack at the north-east corner.

Even three lanes are 3.4 times the planned size, and 1.69 times the locked
planned size of 100,000 cells, so the sign-off size check (at most 1.5 times)
will fail. The miss is listed in ``signoff/pending``. Function was not cut to
reach a size. The largest shares are the one-CU coefficient stores that each
split keeps so that the front end never waits for a slow lane, the predictors
(two per lane and two in the residual generator), and the reference blocks
held on the lane bus.

Placed at the slow corner with scan flops, clock gates, 5% OCV and 30 ps of
uncertainty, the worst setup slack is +56.1 ps with no failing endpoint, using
ideal clocks. SLVT cells are 3.5% of the placed cells.
