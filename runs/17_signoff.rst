17: full sign-off of main
=========================

``make signoff THREADS=8 SIGNOFF_RUN_CORES=10 SIGNOFF_FLAGS=--record`` ran on
a clean clone of commit ``5d597fe`` with the limits' lock beside it, and with
nothing else running on the machine. It rebuilt every stage from the RTL to
GDS and the hand-off views, ran the project's own checks and the sign-off
command, and ended::

    SIGNOFF PASS lira: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` returned 0, so the scan shift, the four-state reset check on
the routed netlist, the floorplan check, the target check and the check of
the hand-off views passed as well, each after failing on its bad inputs.
The run took 89 minutes, of which the sign-off command took about 76.

The commit holds the release's RTL and run 16's flow. It differs from the
release (``3852212``) in the ECO step of run 15, the scan-enable tree kept
from the repairs (run 16), and documents. The flow stages are deterministic
at a fixed thread count, and every flow figure below equals run 16's.

Sign-off checks
---------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 616 s
    PASS  bench        16 of 16 items passed, 1078 s
    PASS  lvs          7 of 7 items passed, 1161 s
    PASS  coverage     8 of 8 items passed, 1174 s
    PASS  crossings    7 of 7 items passed, 1293 s
    PASS  gatesim      24 of 24 items passed, 1953 s
    PASS  electrical   13 of 13 items passed, 2415 s
    PASS  slack        36 of 36 items passed, 2435 s
    PASS  power        4 of 4 items passed, 2668 s
    PASS  drc          3 of 3 items passed, 2834 s
    PASS  mutants      2 of 2 items passed, 2968 s
    PASS  ir           2 of 2 items passed, 3162 s
    PASS  routing      6 of 6 items passed, 3735 s
    PASS  exceptions   3 of 3 items passed, 4575 s
    PASS  constrained  19 of 19 items passed, 4576 s
    PASS  clocks       16 of 16 items passed, 4577 s
    PASS  sdc          23 of 23 items passed, 4577 s
    PASS  goals        3 of 3 items passed, 0 s

Design, placement, structure, grid, macros, parasitics, corners and rtl
passed too. The figures that the run recorded are in ``signoff.csv``.

==========================================  ======================================
Figure                                      Run 17
==========================================  ======================================
Setup, func, SS / TT / FF                   +49.8 / +229.3 / +291.3 ps
Hold, func, SS / TT / FF                    +24.5 / +10.9 / +4.6 ps
Setup, shift, SS                            +898.7 ps
Worst slew, func SS                         253.7 ps (limit 320)
Port-register skew, ``clk``                 8.7 ps (limit 56.1)
Power, workload, TT                         155.6 mW (estimate)
Static IR drop, VDD / VSS                   2.26% (15.8 mV) / 1.61% (11.3 mV)
DRC                                         0 (184 of 920 windows)
Coverage, lines / branches                  99.6% / 99.4%
Mutants, all / control                      27 of 30 / 19 of 20
Mean and largest CU interval, RTL bench     157 / 388 cycles
Largest CU interval, gate-level goal        390 cycles
Cells after synthesis, logic cells          166,443, 166,059
Die area                                    87,728 um2
==========================================  ======================================

Every timing figure through an SRAM, and the power, rest on the SRAMs'
typical-only views and are estimates. The worst VDD drop stays at the output
FIFO's register file ``u_out_fifo.u_low.u_macro`` (290.43, 32.06), and the
worst VSS drop at ``u_out_fifo.u_high.u_macro`` (269.97, 31.68). The next
worst VDD point, a cell 10 um away, drops 8.1 mV (1.16%), so the two register
files stand well apart from the rest of the map.

The mutant survivors are the four of runs 13 and 14 (14, 16, 24 and 99 in
this draw). ``13_mutant_tests.rst`` gives the reasons why no test at the
ports can catch them.

Worst paths
-----------

From ``make worst-paths SIGNOFF_OUT=build/signoff/full`` on the run's folder:

=====  ======  =====  ==========  ===================================================  ========================================
Mode   Corner  Check  Slack (ps)  Startpoint                                           Endpoint
=====  ======  =====  ==========  ===================================================  ========================================
func   SS      setup  +49.8       ``u_residual_gen.u_predictor_quarter.held_line[0]``  ``u_residual_gen.stage2_prediction[15]``
func   SS      hold   +24.5       ``pwdata[3]``                                        ``u_apb_regs.pic_height[3]``
func   TT      setup  +229.3      ``res_ready``                                        ``u_out_fifo.entry[1][78]``
func   TT      hold   +10.9       ``pwdata[3]``                                        ``u_apb_regs.pic_width[3]``
func   FF      setup  +291.3      ``res_ready``                                        ``u_out_fifo.entry[1][78]``
func   FF      hold   +4.6        ``pwdata[3]``                                        ``u_apb_regs.pic_width[3]``
shift  SS      setup  +898.7      ``u_apb_regs.pic_height[3]``                         ``u_sequencer.bottom_rows[0]``
shift  SS      hold   +24.5       ``pwdata[3]``                                        ``u_apb_regs.pic_height[3]``
shift  TT      setup  +961.8      ``u_apb_regs.pic_height[3]``                         ``u_sequencer.bottom_rows[0]``
shift  TT      hold   +10.9       ``pwdata[3]``                                        ``u_apb_regs.pic_width[3]``
shift  FF      setup  +996.4      ``u_apb_regs.pic_width[10]``                         ``u_sequencer.width_cus[7]``
shift  FF      hold   +4.6        ``pwdata[3]``                                        ``u_apb_regs.pic_width[3]``
=====  ======  =====  ==========  ===================================================  ========================================

=====  ======  =====  =========================  ===================  ===============================================  ==================
Mode   Corner  Check  Clock at start / end (ps)  Data path (ps)       Largest stages (ps)                              Heaviest cell (ps)
=====  ======  =====  =========================  ===================  ===============================================  ==================
func   SS      setup  336.8 / 287.2              1005.5 in 21 stages  FAx1 SN 91.8, SDFHx1 QN 84.5, FAx1 SN 78.9       FAx1 x10, 544.6
func   SS      hold   125.4 / 147.6              60.7 in 5 stages     BUFx2 Y 28.7, AO32x1 Y 28.2, port pwdata[3] 3.8  BUFx2 x1, 28.7
func   TT      setup  258.4 / 220.4              813.8 in 15 stages   input delay 560.0, OR3x4 Y 40.5, BUFx3 Y 40.1    AO21x1 x2, 44.4
func   TT      hold   100.8 / 118.0              43.2 in 5 stages     AO32x1 Y 21.3, BUFx2 Y 19.3, port pwdata[3] 2.6  AO32x1 x1, 21.3
func   FF      setup  219.2 / 188.5              760.7 in 15 stages   input delay 560.0, OR3x4 Y 31.4, BUFx3 Y 31.1    AO21x1 x2, 36.6
func   FF      hold   87.8 / 102.2               33.1 in 5 stages     AO32x1 Y 17.0, BUFx2 Y 14.0, port pwdata[3] 2.0  AO32x1 x1, 17.0
shift  SS      setup  0.0 / --                   176.9 in 4 stages    SDFHx1 QN 70.7, INVx1 Y 56.0, AO32x1 Y 50.2      SDFHx1 x1, 70.7
shift  SS      hold   125.4 / 147.6              60.7 in 5 stages     BUFx2 Y 28.7, AO32x1 Y 28.2, port pwdata[3] 3.8  BUFx2 x1, 28.7
shift  TT      setup  0.0 / --                   121.8 in 4 stages    SDFHx1 QN 49.1, AO32x1 Y 36.5, INVx1 Y 36.3      SDFHx1 x1, 49.1
shift  TT      hold   100.8 / 118.0              43.2 in 5 stages     AO32x1 Y 21.3, BUFx2 Y 19.3, port pwdata[3] 2.6  AO32x1 x1, 21.3
shift  FF      setup  0.0 / --                   93.9 in 4 stages     SDFHx1 QN 36.8, AO32x1 Y 33.3, INVx1 Y 23.8      SDFHx1 x1, 36.8
shift  FF      hold   87.8 / 102.2               33.1 in 5 stages     AO32x1 Y 17.0, BUFx2 Y 14.0, port pwdata[3] 2.0  AO32x1 x1, 17.0
=====  ======  =====  =========================  ===================  ===============================================  ==================

The worst setup path is the residual generator's 4x4 prediction, an adder
chain of ten full adders. The worst hold paths are APB write data into the
picture-size registers, where the input delay is half the ``pclk`` period and
the path is short by design.

Project checks
--------------

================================================  ==============================
Check                                             Result
================================================  ==============================
``make scan-shift``                               16 chains flush, 2,581 cycles
``make reset-x``                                  no control output unknown
``make check-floorplan``                          pass
``make check-targets``                            pass, see below
``make check-views``                              pass
================================================  ==============================

The target check read skew 47.8 / 36.6 ps and insertion delay 338.7 / 225.5
ps at the slow and fast corners, every SRAM clock pin 30.3 to 39.5 ps ahead
of its launching registers at the slow corner, hold buffers at 0.54% of the
cell area and 2.7% SLVT cells.

Global routing
--------------

The route stage's first global route again ended with three gcell edges one
track over their derated capacity, all with free tracks, and detailed routing
finished with no fault. The three edges are an M6 edge over source bank 0's
Cb macro next to its pin edge (eight of that macro's read outputs running
west over it), a vertical edge at the foot of bank 0's Y macro, beside the
mouth of the channel between the line buffer and bank 0 (x = 81 um), and one
edge in the logic band at (148.5, 60.7). Before this run one more attempt was judged at global
route on the same database: the router's reserve was set to 0 on M5 to M7
over every macro by region, since no cell pin lies under one. The router then
reported one or two tracks of capacity on many gcells over the macros and
ended 820 tracks over on 422 edges, so the attempt was dropped. The overflow stays in ``signoff/pending``.

Not checked
-----------

The DRC deck ran on 184 of the die's 920 windows, the number that the sign-off
command draws. The SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS
deck, so the sign-off command traced metal to the cells' pins and extracted
no device.
