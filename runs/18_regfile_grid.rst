18: denser straps over the register files, and the sign-off run
==============================================================

Run 17 passed sign-off, but its VDD drop of 2.26% stood above the 2.2% that
the estimated SRAM power calls for, and both worst points lay on the output
FIFO's register files::

    drop/VDD  2.2619 % (at most 2.5), 15.8 mV at u_out_fifo.u_low.u_macro (290.434, 32.064)
    drop/VSS  1.6147 % (at most 2.5), 11.3 mV at u_out_fifo.u_high.u_macro (269.968, 31.68)

Cause
-----

The drop map of run 17 has no broad hot area. Each register file is a point
of its own, 15.8 mV and 14.3 mV on VDD, while the worst cell nearby, 10 um
away, drops 8.1 mV. The extra 6 to 8 mV therefore lies between the macro's
supply pins and the core grid. A register file is 8.36 um wide, so the macro
grid's M5 straps, 4 um apart, leave two straps of each net over it, and its
whole current reaches the M6 straps through the few vias where those two
cross them. The 256x128 and 64x256 macros are two and four times as wide and
have four and eight straps of each net.

Fix
---

The macro grid over the register files has its own pitch of 2 um
(``regfile_strap_pitch`` in the settings), so four straps of each net cross
each register file and twice as many vias carry its current. The other macros
keep 4 um. Only the power grid changed, and the flow was run from the grid
stage at 8 threads. The sign-off IR check alone on that database gave 1.83%
on VDD and 1.53% on VSS, so the change was merged with the reload case of the
restart run, and ``make signoff THREADS=8 SIGNOFF_RUN_CORES=10
SIGNOFF_FLAGS=--record`` ran on a clean clone of ``28b7eae`` with the limits'
lock beside it and nothing else on the machine.

Flow
----

===================================  ==================  ==================
Figure                               Run 17 (5d597fe)    Run 18 (28b7eae)
===================================  ==================  ==================
Cells, routed                        183,123             182,879
Cell area                            29,086 um2          29,054 um2
Flow's final setup, slow             +36.9 ps            +46.2 ps
Flow's final hold, fast / slow       +5.4 / +26.0 ps     +7.0 / +27.8 ps
Overflow, first route / repaired     3 / 3               7 / 2
Router faults                        0                   0
Insertion delay, slow / fast         338.7 / 225.5 ps    319.2 / 212.6 ps
Skew, slow / fast                    47.8 / 36.6 ps      48.5 / 36.1 ps
SRAM pins ahead, slow                30.3 to 39.5 ps     30.9 to 39.0 ps
Hold buffers                         0.54%               0.59%
SLVT cells                           2.7%                2.8%
===================================  ==================  ==================

The denser straps take M5 tracks over the register files, so the placement
came out differently from the placer's routability estimate onwards, and
every later figure moved with it. The first global route now ends 7 tracks
over on 7 edges and the route after repair 2, both at the foot of source bank
0's Y macro beside the mouth of the channel west of it. Detailed routing
finished with no fault.

Sign-off
--------

The run took 82 minutes and ended::

    SIGNOFF PASS lira: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` returned 0, so the scan shift, the four-state reset check on
the routed netlist, the floorplan check, the target check and the check of
the hand-off views passed too, each after failing on its bad inputs.

==========================================  ======================  ======================
Figure                                      Run 17                  Run 18
==========================================  ======================  ======================
Static IR drop, VDD                         2.26% (15.8 mV)         1.83% (12.8 mV)
Static IR drop, VSS                         1.61% (11.3 mV)         1.53% (10.7 mV)
Setup, func, SS / TT / FF                   +49.8 / +229.3 /        +61.3 / +221.5 /
                                            +291.3 ps               +287.3 ps
Hold, func, SS / TT / FF                    +24.5 / +10.9 / +4.6    +27.8 / +14.1 / +5.9
Setup, shift, SS                            +898.7 ps               +905.4 ps
Worst slew, func SS                         253.7 ps                258.7 ps (limit 320)
Port-register skew, ``clk``, SS             8.7 ps                  9.2 ps (limit 56.1)
Power, workload, TT                         155.6 mW                155.0 mW
DRC, 184 of 920 windows                     0                       0
Coverage, lines / branches                  99.6% / 99.4%           99.6% / 99.4%
Mutants, all / control                      27 of 30 / 19 of 20     27 of 30 / 19 of 20
Mean / largest CU interval, RTL bench       157 / 388               157 / 388
==========================================  ======================  ======================

The worst VDD point is still the low register file's supply node, now at
12.8 mV, and the worst VSS point moved off the register files to the clock
buffer ``clkbuf_leaf_12_clk`` at (263.79, 48.06), beside them. Every figure
through an SRAM, the power and the drop rest on the SRAMs' typical-only views
and stated power, and are estimates. ``doc/ir_drop.png`` shows this run's
drop map and ``doc/layout.png`` its routed layout.

The restart run now holds a reload with A = 255 (segment 1, the CTU restored
from entry 1), so 750 more beats, all outside the picture or dropped, and the
bench takes each reload's length from its own header. Its 101,790 cycles
include them, and its decisions are unchanged. The mutant survivors are the
four of runs 13 and 14, with the reasons given in ``13_mutant_tests.rst``.

Worst paths
-----------

From ``make worst-paths SIGNOFF_OUT=build/signoff/full`` on the run's folder:

=====  ======  =====  ==========  ===================================================================  =================================================================
Mode   Corner  Check  Slack (ps)  Startpoint                                                           Endpoint
=====  ======  =====  ==========  ===================================================================  =================================================================
func   SS      setup  +61.3       ``g_lane[1].u_lane.g_split[0].u_front_end.u_predictor.stored[145]``  ``g_lane[1].u_lane.g_split[0].u_front_end.stage2_prediction[62]``
func   SS      hold   +27.8       ``u_src_writer.beat_data[40]``                                       ``u_ref_builder.store[1129]``
func   TT      setup  +221.5      ``res_ready``                                                        ``u_out_fifo.entry[1][103]``
func   TT      hold   +14.1       ``pwdata[2]``                                                        ``u_apb_regs.pic_height[2]``
func   FF      setup  +287.3      ``res_ready``                                                        ``u_out_fifo.entry[1][103]``
func   FF      hold   +5.9        ``pwdata[2]``                                                        ``u_apb_regs.pic_height[2]``
shift  SS      setup  +905.4      ``u_apb_regs.slice_qp_written[3]``                                   ``u_sequencer.slice_qp[0]``
shift  SS      hold   +27.8       ``u_src_writer.beat_data[40]``                                       ``u_ref_builder.store[1129]``
shift  TT      setup  +965.9      ``u_apb_regs.slice_qp_written[3]``                                   ``u_sequencer.slice_qp[0]``
shift  TT      hold   +14.1       ``pwdata[2]``                                                        ``u_apb_regs.pic_height[2]``
shift  FF      setup  +998.1      ``u_apb_regs.slice_qp_written[4]``                                   ``u_sequencer.slice_qp[0]``
shift  FF      hold   +5.9        ``pwdata[2]``                                                        ``u_apb_regs.pic_height[2]``
=====  ======  =====  ==========  ===================================================================  =================================================================

=====  ======  =====  =========================  ==================  ================================================  ==================
Mode   Corner  Check  Clock at start / end (ps)  Data path (ps)      Largest stages (ps)                               Heaviest cell (ps)
=====  ======  =====  =========================  ==================  ================================================  ==================
func   SS      setup  316.2 / 267.3              987.3 in 21 stages  FAx1 SN 108.0, SDFHx1 QN 92.6, FAx1 SN 74.6       FAx1 x14, 720.0
func   SS      hold   270.8 / 315.9              55.4 in 2 stages    SDFHx1 QN 55.4, wire to SI 0.1                    SDFHx1 x1, 55.4
func   TT      setup  242.8 / 204.3              817.2 in 14 stages  input delay 560.0, BUFx6f Y 40.1, HB1xp67 Y 31.9  AO21x1 x2, 45.2
func   TT      hold   101.9 / 119.1              44.1 in 5 stages    AO32x1 Y 21.1, BUFx2 Y 19.9, port pwdata[2] 3.1   AO32x1 x1, 21.1
func   FF      setup  207.0 / 175.1              762.0 in 14 stages  input delay 560.0, BUFx6f Y 32.4, AO21x1 Y 25.5   AO21x1 x2, 36.9
func   FF      hold   89.2 / 103.5               33.7 in 5 stages    AO32x1 Y 16.8, BUFx2 Y 14.4, port pwdata[2] 2.4   AO32x1 x1, 16.8
shift  SS      setup  0.0 / --                   168.3 in 5 stages   SDFHx1 QN 77.0, AO221x1 Y 50.1, AO21x1 Y 31.0     SDFHx1 x1, 77.0
shift  SS      hold   270.8 / 315.9              55.4 in 2 stages    SDFHx1 QN 55.4, wire to SI 0.1                    SDFHx1 x1, 55.4
shift  TT      setup  0.0 / --                   117.3 in 5 stages   SDFHx1 QN 53.3, AO221x1 Y 35.1, AO21x1 Y 21.9     SDFHx1 x1, 53.3
shift  TT      hold   101.9 / 119.1              44.1 in 5 stages    AO32x1 Y 21.1, BUFx2 Y 19.9, port pwdata[2] 3.1   AO32x1 x1, 21.1
shift  FF      setup  0.0 / --                   92.4 in 5 stages    SDFHx1 QN 41.8, AO221x1 Y 28.2, AO21x1 Y 15.5     SDFHx1 x1, 41.8
shift  FF      hold   89.2 / 103.5               33.7 in 5 stages    AO32x1 Y 16.8, BUFx2 Y 14.4, port pwdata[2] 2.4   AO32x1 x1, 16.8
=====  ======  =====  =========================  ==================  ================================================  ==================

The worst setup path is again a predictor's adder chain, now in lane 1's 8x8
front end. The worst hold paths are a scan shift path from the source
writer's beat register into the reference builder at the slow corner and APB
write data into the picture-size registers at the other two.

Not checked
-----------

Global routing still ends over the derated capacity (``signoff/pending``).
The DRC deck ran on the 184 of 920 windows that the sign-off command draws.
The SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS deck, so the
sign-off command traced metal to the cells' pins and extracted no device.
