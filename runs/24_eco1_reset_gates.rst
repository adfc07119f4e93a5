24: first functional ECO, reset gates left in place
===================================================

Run 24 built the ECO with the cone step's fix of run 23 (commit
``dc1d75d``): cells that the RTL instantiates by name, the ten gates of the
two reset synchronizers, are leaves of a cone rather than part of it. The
cone step reported::

    eco cones: 10 cells instantiated by name taken as leaves
    eco cones: 17 endpoints differ in function: u_apb_regs 17
    eco cones: 17 changed endpoints, 65 new registers, 0 registers dropped, 318 cells to copy, 152 leaves

The ECO copied 318 gates, created the 65 flops and swept the same 46 gates,
so the frozen exceptions did not change. The equivalence checker proved the
routed netlist equal to the patched RTL, the scan shift flushed all 16
chains, and ``make eco-checks`` passed every project check on the new
database. The time left in the session allowed only part of the sign-off
command: ``signoff run signoff/lira_eco1.toml -j 8 --only
electrical,slack,frozen,structure,equiv``. All five passed but for the
pending row of run 23, which the command asks to remove, since the slew
miss is gone::

    fail pending/slew: nothing fails under the pending row lira_eco1:electrical:slew: remove the row
    PASS  slack        36 of 36 items passed

The row is removed. The rest of the sign-off checks were not run on this
database; they passed on run 23's, which differs from it only in the 12
reset-gate copies and their wires, and the release run will run them all.

==========================================  ======================  ======================
Figure                                      Run 23                  Run 24
==========================================  ======================  ======================
Cells added / removed / resized / moved     395 / 46 / 0 / 0        383 / 46 / 0 / 0
Nets rerouted (sign-off)                    602                     711
Setup, func, SS / TT / FF                   +57.2 / +227.1 /        +57.2 / +228.0 /
                                            +298.5 ps               +298.7 ps
Hold, func, SS / TT / FF                    +25.2 / +13.8 / +6.9    +22.4 / +13.0 / +6.0
Setup, shift, SS                            +880.5 ps               +877.9 ps
Worst slew, SS                              321.9 ps (one pin)      under 320 ps
Skew, slow / fast                           47.8 / 37.2 ps          54.3 / 41.4 ps
Insertion delay, slow / fast                319.7 / 215.1 ps        326.3 / 219.3 ps
SRAM pins ahead, slow                       30.1 to 38.2 ps         30.1 to 38.2 ps
SRAM clock edge, slow / fast                31.5 / 16.6 ps          31.5 / 16.6 ps
==========================================  ======================  ======================

Both columns are the sign-off command's figures. The latest clock arrival is
again at a new sequencer flop, ``u_sequencer.cu_interval[2]``, 326.3 ps at
the slow corner, 7.6 ps later than release 1.2's latest register. The
scan step picks a neighbour by the distance between the flops, not by the
length of the clock wire from the neighbour's leaf buffer to the new flop,
so a new flop placed by its data connections can end up on a long leaf
wire. The skew and insertion targets (80 and 350 ps) still hold with 25.7
and 23.7 ps to spare, but a choice of leaf by wire length would keep the new
flops inside the release's spread.
