26: first functional ECO with the right-edge copy
================================================

In pictures one or two CTUs wide the first CU of each CTU row came 430 to
570 cycles after the CU before it when it was a worst-case CU, against the
400-cycle limit. The reference builder held every CTU that lies right below
or below-left of the CTU sent before it until that CTU was done: its last
decision, the residual reads of its last CU and the line-buffer copy of its
row 63. The wait guards a real hazard, since the new CTU reads in its top
row the words that the copy writes, but the copy ran later than it had to.
Row 63 is in the bank from the CTU's start, and the words that the copy
overwrites are read only by the CTU's own top row and, for its above-left
corner, by the CTU to its right.

The fix, added to the first functional ECO's RTL patch, copies the last CTU
of a row once the residual reader has completed one of its CUs at z = 21 or
later, and clears the waiting flag of the next CTU's queued CUs when the copy
is made. Every other CTU is copied after its last CU as before, because the
CTU to its right may read the old corner word before the copy. The plan
(Memories, and the ECO section) describes the rule, and the design review
records the review of the change (E9 to E12).

Test
----

The ECO bench's noise run now also runs a case ``narrow``: pictures 64 x 192
and 128 x 192, every CTU full, a worst-case CU at z = 0 of every CTU and
random CUs at z = 60 to 62, inputs always valid and outputs always ready. It
fails above 400 cycles. Both sign-off bench runs below used the patched
testbench of commit ``107f1ba``:

=================================  ======================  ======================
Noise run                          Release 1.3's RTL       Patched RTL
=================================  ======================  ======================
noise case, first 12 CUs           388                     388
narrow, 64 wide (segment 0)        434 (CU 64), 433        370
narrow, 128 wide (segment 1)       458 (CU 128), 458       390
verdict                            ``BENCH FAIL CU 128 of  ``BENCH PASS``
                                   case narrow segment 1
                                   took 458 cycles, above
                                   400``
=================================  ======================  ======================

The slowest narrow CUs measured 458 cycles, short of the 570 cycles that the
wait can reach; the case shows the fault but is not its worst case. With the
patched RTL the workload run gave release 1.3's figures (mean 157, largest
interval 388, residual latency 127 cycles, 82,218 cycles) and the restart
runs the same reload latency (69 cycles). The largest interval over all runs
is now 390 (narrow, 128 wide) and the longest residual latency over all runs
152 cycles, against 180. The twelve runs took 33.9 s in all.

Layout
------

The ECO was rebuilt on release 1.2's routed database, which ``make final``
rebuilt with 8 threads exactly as run 21 left it (187,292 cells, WNS +46.2
ps). The first build failed setup by 7.7 ps::

    Startpoint: u_ref_builder.g_reader[3].u_reader.ctu_x[0]$_DFFE_PP_
    Endpoint: u_ref_builder.copy_step[0]$_SDFFE_PP0P_
      447.6 ^ ...u_reader.ctu_x[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1025.9 ^ eco1__198513_/Y (AO21x1_ASAP7_75t_L)
     1380.5 v u_ref_builder.copy_step[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                              -7.7   slack (VIOLATED)

The test for the right edge, a 9-bit sum and compare on the residual
reader's ``ctu_x``, sat in series with the copy's start logic, and the x1
flop that drives ``ctu_x[0]`` had six loads and a 189 ps slew. The reader's
``ctu_x`` settles long before one of its CUs at z = 21 or later completes,
so the test was moved into a register of its own (``row_end``), and the
second build met setup with the release's own worst path.

==========================================  ======================  ======================
Figure                                      First build             Second build
==========================================  ======================  ======================
Changed endpoints / new registers           39 / 67                 39 / 68
Gates copied / swept                        543 / 108               537 / 108
Cells added / moved                         610 / 0                 605 / 0
Hold buffers added                          0                       0
Nets rerouted                               893                     890
Setup, slow, after routing                  -7.7 ps                 +46.2 ps
Hold, slow / fast, after routing            +22.9 / +7.8 ps         +23.6 / +7.3 ps
DRC after detailed routing                  0                       0
==========================================  ======================  ======================

The cone step found the 17 endpoints of the register change and the 22 of
the copy control that the plan lists, and no other. The equivalence checker
proved the routed netlist equal to the patched RTL, the scan flush passed on
all 16 chains (chain 0 now 2,433 flops), and the frozen exceptions were
written again from the logic step (108 swept gates and 68 new flops).

``make eco-checks`` passed the scan shift, the four-state reset check, the
floorplan and the targets (skew 56.9 / 44.7 ps, insertion 328.9 / 222.6 ps at
the slow and fast corners), but failed the check of the SDC views at the slow
corner::

    FAIL sdc/lira_func_slow/slack: 874 port checks against the project's constraints,
         largest difference -0.118 ps (paddr[2] setup)

The views counted the port delays from the mean clock arrival, while the
constraints count them from the register nearest the mean. At ``pclk`` that
register now lies 0.116 ps from the mean, beyond the 0.05 ps to which the
check holds the views. The view script now takes that register's own early
and late arrival (commit ``2bb1ca2``), and the check passed with a largest
difference of 0.006 ps. The views of release 1.2's database move by at most
the same offset there, under 0.01 ps.

Not checked in this run
-----------------------

The sign-off command ran on this database only in part, with the bench
before the narrow case: lock, size, placement, structure, grid, design,
frozen, bench and equiv passed, and the run was then stopped to start the
release run, which runs every check on both levels.
