23: first functional ECO, input buffers
=======================================

Run 23 repeated the ECO of run 22 with the logic step's fix for input ports
(commit ``eaa9462`` and its successors up to ``12b0373``) and the final bench
patch with the review cases E1 and E8. ``make eco THREADS=8`` rebuilt the
ECO from release 1.2's database, ``make eco-checks THREADS=4`` passed every
project check on it (scan shift, four-state reset on the patched RTL and the
ECO's netlist, floorplan, targets, views), and ``signoff run
signoff/lira_eco1.toml -j 8 --record`` cleared the port buffers but failed a
new electrical item::

    fail slew/func/SS: 1 pins over; worst eco1_u_core_reset.u_bypass/B 0.3219 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst eco1_u_core_reset.u_bypass/B 0.3219 ns (at most 0.32)
    fail pending/port_buffers: nothing fails under the pending row lira_eco1:electrical:port_buffers: remove the row

Cause and fix
-------------

The read-mux flops take the APB domain's synchronized reset, which comes
through the reset synchronizer's gates (``u_apb_reset.u_bypass`` and its
neighbours). The RTL instantiates those gates by name, so they are logic
cells in both netlists, and the cone step copied them into each new cone as
it did the rest of the logic. One copy, of the core reset's bypass gate,
read ``rst_n`` from the pin at the south edge over a wire long enough to
pass the slew limit by 1.9 ps. The cone step now takes every cell that the
RTL instantiates by name, and that both netlists have, as a leaf, so the
new logic reads the layout's own reset gates. Built with that fix (run 24),
the ECO copies 318 gates instead of 330, adds 383 cells, reroutes 518 nets,
and its netlist is again proved equal to the patched RTL (run 24). The
rest of run 23's sign-off passed: 28 checks, with power 117.3 mW and hold
+6.9 ps at the fast corner.

Figures
-------

==========================================  ======================  ======================
Figure                                      Run 22                  Run 23
==========================================  ======================  ======================
Setup, func, SS (flow, extracted)           +46.2 ps                +46.2 ps
Hold, fast corner (flow, extracted)         +6.7 ps                 +7.0 ps
Cells added / removed / moved               395 / 46 / 0            395 / 46 / 0
Skew, slow / fast                           48.3 / 37.6 ps          47.8 / 37.2 ps
Insertion delay, slow / fast                320.2 / 215.5 ps        319.7 / 215.1 ps
SRAM pins ahead, slow                       30.1 to 38.2 ps         30.1 to 38.2 ps
SRAM clock edge, slow / fast                31.5 / 16.6 ps          31.5 / 16.6 ps
Power, workload, TT                         117.3 mW                117.3 mW
Nets rerouted (sign-off)                    599                     602
Sign-off failures                           port buffers            slew at one pin
==========================================  ======================  ======================

The latest clock arrival is now at a new flop, ``u_sequencer.cu_interval[4]``,
215.1 ps at the fast corner against release 1.2's 211.3 ps, since the
sequencer's new flops hang on leaves of ``cu_total`` and its neighbours
and lengthen them. Both figures are inside the 350 ps target.
