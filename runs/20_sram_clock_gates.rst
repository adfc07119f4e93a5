20: clock gates at the SRAM clock pins
======================================

Release 1.1 drew 155.0 mW on the workload at the typical corner (run 18),
1.24 W for the chip's eight blocks, and the next release aims at 124 mW, a
fifth less. The power check's instance table of run 18, summed by unit and
group with ``scripts/power_units.py``, shows where it goes:

====================  ======  ==========  ==========  =====  =============  ======
Unit (mW)             Stated  SRAM views  Sequential  Clock  Combinational  Total
====================  ======  ==========  ==========  =====  =============  ======
``u_src_writer``      36.00   15.21       0.22        0.00   0.00           51.44
``u_ref_builder``     18.00   7.58        5.73        0.00   0.00           31.31
``u_context_hub``     12.00   10.11       0.43        0.00   0.00           22.54
clock tree            0.00    0.00        0.00        15.88  0.00           15.88
``u_out_fifo``        4.00    9.86        0.46        0.00   0.00           14.32
``g_lane[0].u_lane``  0.00    0.00        4.18        0.03   0.00           4.22
``g_lane[1].u_lane``  0.00    0.00        4.16        0.04   0.00           4.20
``g_lane[2].u_lane``  0.00    0.00        4.13        0.03   0.00           4.16
flattened logic       0.00    0.00        0.00        0.00   3.17           3.17
``u_residual_gen``    0.00    0.00        1.68        0.00   0.00           1.68
``u_sequencer``       0.00    0.00        1.26        0.00   0.00           1.26
``u_set_repeater``    0.00    0.00        0.51        0.00   0.00           0.51
``u_dec_queue``       0.00    0.00        0.15        0.00   0.00           0.15
``u_cdc``             0.00    0.00        0.07        0.00   0.00           0.07
top level             0.00    0.00        0.03        0.00   0.00           0.03
``u_apb_regs``        0.00    0.00        0.01        0.00   0.00           0.01
``u_core_reset``      0.00    0.00        0.00        0.00   0.00           0.00
``u_apb_reset``       0.00    0.00        0.00        0.00   0.00           0.00
total                 70.00   42.75       23.05       15.98  3.17           154.96
====================  ======  ==========  ==========  =====  =============  ======

The script stops with a failure on a ``clocks.log`` cut short and on an
unparsed line of the instance table, as tried on copies of run 18's files.
The stated column is the specification's macro power (6, 3 and 2 mW an
instance), which the check adds whatever the activity. Synthesis keeps unit
names on registers, gates and macros only, so the logic between them is
counted as one group. The largest item that the design controls is the 42.75
mW of the SRAM views. Almost all of it is the clock pin's energy, 2.40 mW at
each of the 17 clock pins, paid on every ``clk`` cycle. Yet the run's
activity puts the enables high in 0.01% of cycles at a checkpoint, 0.2% at a
line buffer and about 10% at a source bank and at the output FIFO.

Change
------

Each SRAM wrapper now holds a clock gate in front of each clock pin of its
macro, enabled by the access enable that already drives ``ce_in``,
``wen_in`` or ``ren_in`` (doc/plan.rst, SRAM clock gates). The change was
specified in the plan and reviewed before its RTL (design review, R22 to
R24). Following R22, the clock-tree stage gives these 17 gates the strong
ICGx8DC instead of the ICGx2 of the register gates, and the tuning of the
SRAM branches and the ECO treat the gate as part of the pin's private
branch. The bench passed bit-exact on the new RTL before the flow ran.

The flow ran from synthesis to GDS at 8 threads on the branch of the change
(commit ``e2eb93c``), and the sign-off command's power check alone
(``signoff run --only power``) ran on its routed database.

Results
-------

=====================================  ==================  ==================
Figure                                 Run 18              Run 20
=====================================  ==================  ==================
Power, workload, typical corner        155.0 mW            117.3 mW
SRAM views                             42.75 mW            4.41 mW
Clock network                          15.98 mW            16.51 mW
Sequential                             23.05 mW            23.04 mW
Combinational                          3.17 mW             3.33 mW
Cells, synthesized                     166,458             170,343
Cells, routed                          182,879             187,292
Cell area, routed                      29,054 um2          29,476 um2
Flow's final setup, slow               +46.2 ps            +46.2 ps
Flow's final hold, fast / slow         +7.0 / +27.8 ps     +7.7 / +27.2 ps
Overflow, first route / repaired       7 / 2               3 / 3
Router faults                          0                   0
Skew, slow / fast                      48.5 / 36.1 ps      46.7 / 33.4 ps
Insertion delay, slow / fast           319.2 / 212.6 ps    318.7 / 211.3 ps
SRAM pins ahead, slow                  30.9 to 39.0 ps     30.1 to 38.2 ps
Hold buffers                           0.59%               0.49%
SLVT cells                             2.8%                2.8%
=====================================  ==================  ==================

The power falls by 37.7 mW, 24%, to 117.3 mW. The SRAM views keep 4.41 mW,
of which 1.9 mW is the leakage of the 15 macros. The 17 gates themselves draw about 1 uW
each. The clock network grew by 0.5 mW, because the SRAM branches now end
in gates of the size of a large buffer. The figures rest on the typical-only
SRAM views and the stated power, so they are estimates.

The tree builder landed the gated pins 20.9 to 34.2 ps ahead of their
launching registers, against 28.0 to 36.6 ps in run 18. It balances a branch
behind a gate less exactly, and the tuning then had only the strong gate
sizes to choose from. The ECO on the routed database brought every pin into
the window (30.1 to 38.2 ps at the slow corner in the clock-arrival report).
Synthesis mapped the same logic into 3,868 more cells than in run 18, mostly
AO21 and OA21 cells where it had used OA332, for 0.8% more area, and we did
not trace why.

The mutant run of the change's branch drew a new sample, since the RTL
changed. Two mutants survive, the same two as before in new places
(``prefer_residual`` held in reset, and lane 1's counter writing back
context 6 without ``read_valid``), whose arguments stand in
``13_mutant_tests.rst``. The sign-off command set aside two mutants by its
rule for changes that touch only a RAM's idle pins, unused reads, order of
words or scan mode, and redrew them: a source macro's gate enable held at
1, which changes only the power, and a term of a line buffer's reload
enable.

Not run on this database: the IR check, the sign-off timing, DRC and LVS.
The release run that follows covers them.
