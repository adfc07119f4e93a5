27: release 1.4, the sign-off run of both levels
================================================

Release 1.4 is release 1.2 with the first functional ECO, which now holds
both the ``CU_INTERVAL_MAX`` register of release 1.3 and the right-edge copy
of the reference builder (run 26), made on release 1.2's routed database.
``make signoff THREADS=8 SIGNOFF_RUN_CORES=10 SIGNOFF_FLAGS=--record`` ran on
a clean clone of commit ``0a31907`` with the limits' lock beside it, nothing
else on the machine and empty build folders. An earlier start of the same
run on commit ``2bb1ca2`` was cut off by a restart of the machine during the
block's sign-off, before any verdict, and recorded nothing. This run
started again from nothing.

It rebuilt release 1.2's database to GDS from the frozen scripts, wrote its
hand-off views, built the ECO on that database, ran every project check on
both databases, and ran the sign-off command on both levels. It took 3
hours 52 minutes (the flow to GDS, the ECO and the project's checks about 32
minutes, ``lira`` 84 minutes, ``lira_eco1`` 116 minutes), and it ended::

    SIGNOFF PASS lira: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lira_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` returned 0. The scan shift through all 16 chains, the
four-state reset check on the routed netlist, the floorplan check, the
target check (with the SRAM clock edge) and the check of the hand-off views
passed on both databases, each after failing on its bad inputs. The ECO's
equivalence proof against the patched RTL and its scan flush passed inside
``make eco``. The flow repeated run 21 and the ECO repeated run 26 exactly
at the same thread count: the same cells, slack, clock arrivals and cone
counts (39 changed endpoints, 68 new registers, 537 gates copied, 108
swept).

The ECO's frozen check and goals::

    PASS  frozen       9 of 9 items passed
            note: placement: frozen.except allows 108 changes
            note: clock_tree: frozen.except allows 68 changes
    cells_added | 605 (at most 700)
    cells_moved | 0 (at most 0)
    nets_rerouted | 1109 (at most 1500)
    power_mw | 117.3 (at most 124)
    bench_max_cu_interval_max | 390 (at most 400)

with 108 cells removed and none resized. Ports, pins, pin order, outline,
placement, clock tree and the M8 and M9 layers show no change beyond the
listed exceptions, and no listed exception is left unused. The sign-off
command counts 1,109 rerouted nets, where the ECO's route step reported 890.
The command compares the wiring of every net of the two databases, so it
also counts neighbours whose wires the detailed router moved.

Figures
-------

Both columns are the sign-off command's figures of this run, or the
project's clock-arrival report where marked.

==========================================  =========================  =========================
Figure                                      ``lira`` (1.2 database)    ``lira_eco1`` (1.4)
==========================================  =========================  =========================
Setup, func, SS / TT / FF                   +57.2 / +227.3 /           +57.2 / +226.9 /
                                            +299.4 ps                  +299.6 ps
Hold, func, SS / TT / FF                    +26.3 / +14.2 / +6.4       +23.4 / +13.8 / +7.1
Setup, shift, SS                            +884.4 ps                  +881.0 ps
Worst slew, func SS                         244.9 ps                   292.1 ps (limit 320)
Clock slew, TT                              24.5 ps                    45.2 ps (limit 60)
Port-register skew, ``clk``, SS             5.5 ps                     11.1 ps (limit 56.1)
Skew, slow / fast (clock-arrival report)    46.7 / 33.4 ps             56.9 / 44.7 ps
Insertion, slow / fast (clock-arrival)      318.7 / 211.3 ps           328.9 / 222.6 ps
SRAM pins ahead, slow (clock-arrival)       30.1 to 38.2 ps            30.1 to 38.6 ps
SRAM clock edge, slow / fast                31.5 / 16.6 ps             31.5 / 16.6 ps
Hold buffers / SLVT cells                   0.49% / 2.8%               0.49% / 2.8%
Power, workload, TT                         117.3 mW                   117.3 mW
Static IR drop, VDD / VSS                   1.18% / 1.03%              1.18% / 1.03%
Cells, routed / area                        187,292 / 29,476 um2       187,789 / 29,539 um2
Cells at synthesis                          170,328                    170,501
Wire length                                 1,675,412 um               1,682,042 um
DRC, 184 of 920 windows                     0                          0
Coverage, lines / branches                  99.6% / 99.4%              99.6% / 99.4%
Mutants, all / control                      29 of 30 / 19 of 20        29 of 30 / 19 of 20
Mean / largest CU interval, bench           157 / 390                  157 / 390
Bench runs, RTL, all runs                   19.7 s                     27.5 s
Hand-off models / SDC views, largest gap    3.4 / 0.005 ps             3.4 / 0.006 ps
==========================================  =========================  =========================

The worst data slew of the ECO level is at the scan-enable pin of a new
sequencer flop (``u_sequencer.cu_interval[15]``), and the worst clock slew
and the latest arrival at another, ``u_sequencer.cu_interval_max[13]``. The
scan step hangs each new flop on the leaf of its nearest chain neighbour, so
a flop that the placer put by its data connections can sit at the end of a
long leaf wire. The port register furthest from the mean at ``clk`` is
``u_src_writer.beat_data[15]`` (0.2999 ns against a mean of 0.2888 ns), an
unchanged flop whose leaf wire the detailed router moved. All three stay
well inside their limits.

The ECO level's bench ran the narrow case inside its noise run, as run 26
added it: the largest CU interval there is 390 cycles (the 128-wide picture),
and every decision and residual word matched the model. Release 1.3's RTL
gave 458 cycles on the same case (run 26).

Every figure through an SRAM, the power and the IR drop rest on the SRAMs'
typical-only views and stated power, and are estimates.

Notes and what was not checked
------------------------------

* One mutant of the ECO level's draw survives in the new logic: the value
  of ``entry_link_wait`` after its clear in ``lira_ref_builder`` (the clear
  made once the early copy is done) stuck at 0, so that a queued CU of a
  CTU below the one before it can lose its wait before the copy. By
  reasoning, not by a run, no case of the bench can show it. When the CTU
  before holds 16 CUs or more, the lane readers run at most 6 CUs ahead of
  the residual reader's completed CUs, so the copy is made before the next
  CTU's first CU can be loaded. It can show only after a CTU of fewer than
  16 CUs, as in a picture 8 samples wide with more than one CTU row, with
  ``res_ready`` held low across the row change so that the residual reader
  has not completed the CU at z = 32 when the lanes reach the next row. No
  run sends such a picture with such a stall, and that test is open. The
  second survivor, in the bit counter, is the one argued in
  ``13_mutant_tests.rst``.
* The bench's runs took 27.5 s on the ECO level's RTL, under the 40 s beyond
  which the sign-off command notes that its gate-level and mutant runs slow
  down.
* The narrow case shows the fault at 458 cycles on release 1.3's RTL (run
  26), short of the 570 cycles that the wait can reach, so it is not the
  fault's worst case. Two pictures sent back to back in one enable are not
  run (design review, E10).
* The ``rtl`` check rests 584 of 110,535 compare points (``lira``) and 581
  of 110,739 (``lira_eco1``) on 20,000 random cycles
  rather than a proof, all in the binarizers' bypass logic. The equivalence
  checker's own proofs (``equiv``, and the ECO's proof in ``make eco``)
  cover the whole netlist.
* The DRC deck ran on 184 of the die's 920 windows, the command's sample.
* The global-route overflow of release 1.2 (3 tracks) stands in
  ``signoff/pending`` as before. The ECO's routing step is incremental and
  has no overflow of its own.
* ``make pictures`` redrew ``doc/layout.png`` and ``doc/placement_units.png``
  from release 1.2's database, pixel for pixel the same as before.
