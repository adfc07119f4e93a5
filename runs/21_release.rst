21: release 1.2, the sign-off run
=================================

Release 1.2 gathers the clock gates at the SRAM clock pins (run 20), the
standalone SDC views, the pictures that every sign-off run now redraws, and
the workload power goal of 124 mW in the sign-off configuration. ``make
signoff THREADS=8 SIGNOFF_RUN_CORES=10 SIGNOFF_FLAGS=--record`` ran on a
clean clone of commit ``0297b67`` with the limits' lock beside it and
nothing else on the machine. It took 92 minutes and ended::

    SIGNOFF PASS lira: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    goals | power_mw | 117.3 (at most 124)

``make signoff`` returned 0, so the scan shift through all 16 chains, the
four-state reset check on the routed netlist, the floorplan check, the
target check and the check of the hand-off views passed too, each after
failing on its bad inputs. The flow repeated run 20 exactly at the same
thread count, with the same cells, slack and SRAM pin arrivals.

Figures
-------

==========================================  ======================  ======================
Figure                                      Run 18 (1.1)            Run 21 (1.2)
==========================================  ======================  ======================
Power, workload, TT                         155.0 mW                117.3 mW
Static IR drop, VDD                         1.83% (12.8 mV)         1.18% (8.3 mV)
Static IR drop, VSS                         1.53% (10.7 mV)         1.03% (7.2 mV)
Setup, func, SS / TT / FF                   +61.3 / +221.5 /        +57.2 / +227.3 /
                                            +287.3 ps               +299.4 ps
Hold, func, SS / TT / FF                    +27.8 / +14.1 / +5.9    +26.3 / +14.2 / +6.4
Setup, shift, SS                            +905.4 ps               +884.4 ps
Worst slew, func SS                         258.7 ps                244.9 ps (limit 320)
Clock slew, TT                              --                      24.5 ps (limit 60)
Port-register skew, ``clk``, SS             9.2 ps                  5.5 ps (limit 56.1)
Skew, slow / fast                           48.5 / 36.1 ps          46.7 / 33.4 ps
Insertion delay, slow / fast                319.2 / 212.6 ps        318.7 / 211.3 ps
SRAM pins ahead, slow                       30.9 to 39.0 ps         30.1 to 38.2 ps
Hold buffers                                0.59%                   0.49%
SLVT cells                                  2.8%                    2.8%
Cells, routed / area                        182,879 / 29,054 um2    187,292 / 29,476 um2
Overflow, first route / repaired            7 / 2                   3 / 3
DRC, 184 of 920 windows                     0                       0
Coverage, lines / branches                  99.6% / 99.4%           99.6% / 99.4%
Mutants, all / control                      27 of 30 / 19 of 20     29 of 30 / 19 of 20
Mean / largest CU interval, RTL bench       157 / 388               157 / 388
Hand-off SDC views against the block        --                      within 0.007 ps
==========================================  ======================  ======================

The drop fell with the power, since the SRAM views now draw 4.4 mW in place
of 42.8 mW, while the specification's stated 70 mW still stands at the
macros. The worst VDD point is a cell at (296.0, 42.4) beside the output
FIFO and the worst VSS point a clock buffer at (264.0, 20.5). The mutant run
drew a new sample because the RTL changed. Its one survivor in each draw is
one of the survivors argued in ``13_mutant_tests.rst`` (``prefer_residual``
held in reset, and lane 1's counter writing back context 6 without
``read_valid``), and the command set aside two mutants by its rule for
changes to a RAM's idle pins (a source macro's gate enable held at 1 and a
term of a line buffer's reload enable). Every figure through an SRAM, the
power and the drop rest on the SRAMs' typical-only views and stated power,
and are estimates.

The power of this run by unit and group, from ``scripts/power_units.py``:

====================  ======  ==========  ==========  =====  =============  ======
Unit (mW)             Stated  SRAM views  Sequential  Clock  Combinational  Total
====================  ======  ==========  ==========  =====  =============  ======
``u_src_writer``      36.00   2.27        0.23        0.01   0.00           38.50
``u_ref_builder``     18.00   0.40        5.74        0.00   0.00           24.14
clock tree            0.00    0.00        0.00        16.40  0.00           16.40
``u_context_hub``     12.00   0.52        0.43        0.00   0.00           12.95
``u_out_fifo``        4.00    1.22        0.46        0.01   0.00           5.69
``g_lane[0].u_lane``  0.00    0.00        4.17        0.04   0.00           4.21
``g_lane[1].u_lane``  0.00    0.00        4.16        0.03   0.00           4.19
``g_lane[2].u_lane``  0.00    0.00        4.14        0.03   0.00           4.17
flattened logic       0.00    0.00        0.00        0.00   3.33           3.33
``u_residual_gen``    0.00    0.00        1.68        0.00   0.00           1.68
``u_sequencer``       0.00    0.00        1.26        0.00   0.00           1.26
``u_set_repeater``    0.00    0.00        0.51        0.00   0.00           0.51
``u_dec_queue``       0.00    0.00        0.15        0.00   0.00           0.15
``u_cdc``             0.00    0.00        0.07        0.00   0.00           0.07
top level             0.00    0.00        0.03        0.00   0.00           0.03
``u_apb_regs``        0.00    0.00        0.01        0.00   0.00           0.01
``u_core_reset``      0.00    0.00        0.00        0.00   0.00           0.00
``u_apb_reset``       0.00    0.00        0.00        0.00   0.00           0.00
total                 70.00   4.41        23.04       16.51  3.33           117.30
====================  ======  ==========  ==========  =====  =============  ======

Worst paths
-----------

From ``make worst-paths SIGNOFF_OUT=build/signoff/full`` on the run's folder:

=====  ======  =====  ==========  ======================================================================  =================================================================
Mode   Corner  Check  Slack (ps)  Startpoint                                                              Endpoint
=====  ======  =====  ==========  ======================================================================  =================================================================
func   SS      setup  +57.2       ``g_lane[1].u_lane.g_split[1].u_front_end.u_predictor.held_offset[7]``  ``g_lane[1].u_lane.g_split[1].u_front_end.stage2_prediction[47]``
func   SS      hold   +26.3       ``u_residual_gen.fifo_write_data[55]``                                  ``u_residual_gen.fifo_write_data[95]``
func   TT      setup  +227.3      ``src_valid``                                                           ``u_src_writer.ready_register``
func   TT      hold   +14.2       ``u_residual_gen.held[68]``                                             ``u_residual_gen.fifo_write_data[106]``
func   FF      setup  +299.4      ``res_ready``                                                           ``u_out_fifo.entry[1][116]``
func   FF      hold   +6.4        ``pwdata[7]``                                                           ``u_apb_regs.pic_height[7]``
shift  SS      setup  +884.4      ``u_apb_regs.slice_qp_written[3]``                                      ``u_sequencer.slice_qp[0]``
shift  SS      hold   +26.3       ``u_residual_gen.fifo_write_data[55]``                                  ``u_residual_gen.fifo_write_data[95]``
shift  TT      setup  +950.8      ``u_apb_regs.slice_qp_written[3]``                                      ``u_sequencer.slice_qp[0]``
shift  TT      hold   +14.2       ``u_residual_gen.held[68]``                                             ``u_residual_gen.fifo_write_data[106]``
shift  FF      setup  +986.5      ``u_apb_regs.slice_qp_written[4]``                                      ``u_sequencer.slice_qp[0]``
shift  FF      hold   +6.4        ``pwdata[7]``                                                           ``u_apb_regs.pic_height[7]``
=====  ======  =====  ==========  ======================================================================  =================================================================

=====  ======  =====  =========================  ==================  =================================================  ==================
Mode   Corner  Check  Clock at start / end (ps)  Data path (ps)      Largest stages (ps)                                Heaviest cell (ps)
=====  ======  =====  =========================  ==================  =================================================  ==================
func   SS      setup  318.0 / 270.1              997.5 in 28 stages  SDFHx1 QN 78.0, FAx1 SN 67.6, OR5x2 Y 62.5         FAx1 x14, 523.0
func   SS      hold   264.9 / 314.4              57.8 in 2 stages    SDFHx1 QN 57.7, wire to SI 0.1                     SDFHx1 x1, 57.7
func   TT      setup  241.5 / 213.5              820.9 in 16 stages  input delay 505.0, OA33x2 Y 50.8, BUFx2 Y 40.6     OA33x2 x1, 50.8
func   TT      hold   207.3 / 245.9              38.5 in 2 stages    SDFHx1 QN 38.3, wire to SI 0.1                     SDFHx1 x1, 38.3
func   FF      setup  204.3 / 178.2              753.3 in 15 stages  input delay 560.0, BUFx6f Y 24.8, HB1xp67 Y 23.3   BUFx6f x2, 43.8
func   FF      hold   91.3 / 106.2               34.9 in 5 stages    HB1xp67 Y 18.4, AO32x1 Y 15.4, port pwdata[7] 1.1  HB1xp67 x1, 18.4
shift  SS      setup  0.0 / --                   188.8 in 5 stages   SDFHx1 QN 76.2, AO221x1 Y 62.5, AO21x1 Y 39.2      SDFHx1 x1, 76.2
shift  SS      hold   264.9 / 314.4              57.8 in 2 stages    SDFHx1 QN 57.7, wire to SI 0.1                     SDFHx1 x1, 57.7
shift  TT      setup  0.0 / --                   131.9 in 5 stages   SDFHx1 QN 52.7, AO221x1 Y 43.2, AO21x1 Y 28.5      SDFHx1 x1, 52.7
shift  TT      hold   207.3 / 245.9              38.5 in 2 stages    SDFHx1 QN 38.3, wire to SI 0.1                     SDFHx1 x1, 38.3
shift  FF      setup  0.0 / --                   103.3 in 5 stages   SDFHx1 QN 41.7, AO221x1 Y 34.4, AO21x1 Y 20.0      SDFHx1 x1, 41.7
shift  FF      hold   91.3 / 106.2               34.9 in 5 stages    HB1xp67 Y 18.4, AO32x1 Y 15.4, port pwdata[7] 1.1  HB1xp67 x1, 18.4
=====  ======  =====  =========================  ==================  =================================================  ==================

The worst setup path is again a predictor's adder chain in lane 1's 8x8
front end. The 17 SRAM clock gates are not among the worst. Timed on the
final database with the flow's own parasitics at the slow corner, in a
session of the router's timer outside the sign-off command, their enables
have 128.6 ps of setup slack and 253.0 ps of hold slack at worst, and the
SRAM clock pins see edges of 31.5 ps at most. The worst hold paths are scan
shift paths inside the residual generator at the slow and typical corners
and APB write data into the picture-size registers at the fast corner.

Not checked
-----------

Global routing still ends over the derated capacity (``signoff/pending``).
The DRC deck ran on the 184 of 920 windows that the sign-off command draws.
The SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS deck, so the
sign-off command traced metal to the cells' pins and extracted no device.
The clock edge at the SRAM clock pins, which no sign-off check holds to a
limit (design review, R22), was measured only in the session above, at the
slow corner.
