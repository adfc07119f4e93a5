25: release 1.3, the sign-off run of both levels
================================================

Release 1.3 is release 1.2 with the first functional ECO (``CU_INTERVAL_MAX``
at 0x028 and ID revision 1) made on its routed database, as runs 22 to 24
built it. ``make signoff THREADS=8 SIGNOFF_RUN_CORES=10
SIGNOFF_FLAGS=--record`` ran on a clean clone of commit ``0e3a8b8`` with the
limits' lock beside it and nothing else on the machine, on a machine whose
build folders were empty. It rebuilt release 1.2's database to GDS from the
frozen scripts, wrote its hand-off views, built the ECO on that database,
ran every project check on both databases, and ran the sign-off command on
both levels. It took 3 hours 32 minutes (the flow to GDS, the ECO and the
project's checks about 32 minutes, ``lira`` 88 minutes, ``lira_eco1`` 92
minutes), its largest process peaked at 22.7 GB, and it ended::

    SIGNOFF PASS lira: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lira_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` returned 0. The scan shift through all 16 chains, the
four-state reset check on the routed netlist, the floorplan check, the
target check (with the SRAM clock edge) and the check of the hand-off views
passed on both databases, each after failing on its bad inputs. The ECO's
equivalence proof against the patched RTL and its scan flush passed inside
``make eco``. The flow repeated run 21 and the ECO repeated run 24 exactly
at the same thread count: the same cells, slack, clock arrivals, cone counts
and frozen figures.

The ECO's frozen check and goals::

    PASS  frozen       9 of 9 items passed
            note: placement: frozen.except allows 46 changes
            note: clock_tree: frozen.except allows 65 changes
    cells_added | 383 (at most 700)
    cells_moved | 0 (at most 0)
    nets_rerouted | 711 (at most 1500)
    power_mw | 117.29 (at most 124)

with 46 cells removed and none resized. Ports, pins, pin order, outline,
placement, clock tree and the M8 and M9 layers show no change beyond the
listed exceptions, and no listed exception is left unused.

Figures
-------

Both columns are the sign-off command's figures of this run, or the
project's clock-arrival report where marked.

==========================================  =========================  =========================
Figure                                      ``lira`` (1.2 database)    ``lira_eco1`` (1.3)
==========================================  =========================  =========================
Setup, func, SS / TT / FF                   +57.2 / +227.3 /           +57.2 / +228.0 /
                                            +299.4 ps                  +298.7 ps
Hold, func, SS / TT / FF                    +26.3 / +14.2 / +6.4       +22.4 / +13.0 / +6.0
Setup, shift, SS                            +884.4 ps                  +877.9 ps
Worst slew, func SS                         244.9 ps                   286.8 ps (limit 320)
Clock slew, TT                              24.5 ps                    39.6 ps (limit 60)
Port-register skew, ``clk``, SS             5.5 ps                     5.6 ps (limit 56.1)
Skew, slow / fast (clock-arrival report)    46.7 / 33.4 ps             54.3 / 41.4 ps
Insertion, slow / fast (clock-arrival)      318.7 / 211.3 ps           326.3 / 219.3 ps
SRAM pins ahead, slow (clock-arrival)       30.1 to 38.2 ps            30.1 to 38.2 ps
SRAM clock edge, slow / fast                31.5 / 16.6 ps             31.5 / 16.6 ps
Hold buffers / SLVT cells                   0.49% / 2.8%               0.49% / 2.8%
Power, workload, TT                         117.3 mW                   117.3 mW
Static IR drop, VDD / VSS                   1.18% / 1.03%              1.18% / 1.03%
Cells, routed / area                        187,292 / 29,476 um2       187,629 / 29,523 um2
Cells at synthesis                          170,328                    171,916
Wire length                                 1,675,412 um               1,678,744 um
DRC, 184 of 920 windows                     0                          0
Coverage, lines / branches                  99.6% / 99.4%              99.6% / 99.4%
Mutants, all / control                      29 of 30 / 19 of 20        29 of 30 / 19 of 20
Mean / largest CU interval, RTL bench       157 / 388                  157 / 388
==========================================  =========================  =========================

The worst data slew of the ECO level is at a copied gate (``eco1__248567_``,
pin B1), and the worst clock slew and the latest arrival at a new sequencer
flop, ``u_sequencer.cu_interval[2]``. Both stay inside their limits. The
scan step hangs each new flop on the leaf of its nearest chain neighbour, so
a flop that the placer put by its data connections can sit at the end of a
long leaf wire. A choice of leaf by wire length would keep the new flops
inside release 1.2's spread; it was not tried, since the targets hold.

Every figure through an SRAM, the power and the IR drop rest on the SRAMs'
typical-only views and stated power, and are estimates.

Notes and what was not checked
------------------------------

* The patched bench's runs took 43 s in all, and the sign-off command notes
  that over 40 s its gate-level and mutant runs slow down. The saturation
  case (a 65,600-cycle ``dec_ready`` hold) is most of the growth from
  release 1.2's bench.
* In each level's mutant draw one mutant survives in all and one in control,
  the two argued in ``13_mutant_tests.rst``. The ECO's bench patch adds no
  test for them, so they stay listed.
* The ``rtl`` check of each level rests 584 (``lira``) and 601
  (``lira_eco1``) of about 110,700 compare points on 20,000 random cycles
  rather than a proof, all in the binarizers' bypass logic. The equivalence
  checker's own proofs (``equiv``, and the ECO's proof in ``make eco``)
  cover the whole netlist.
* The DRC deck ran on 184 of the die's 920 windows, the command's sample.
* The global-route overflow of release 1.2 (3 tracks) stands in
  ``signoff/pending`` as before. The ECO's routing step is incremental and
  has no overflow of its own.
