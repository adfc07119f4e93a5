Runs
====

One line per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty,
with ideal clocks up to run 04. From run 05 on it is the flow's own report
on extracted parasitics after routing, and hold is the worse of the two
corners. Overflow is that of global routing, in tracks, and DRC the router's
faults after detailed routing. Every figure through an SRAM rests on its
typical-only view and is an estimate. A dash means that the stage was not
reached. The record of each run is the file of the same name.

==============================  =====  ================  ========  ========  ====  ========  ===  =======  ==========
Run                             LANES  Stage reached     WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Cells    Area (um2)
==============================  =====  ================  ========  ========  ====  ========  ===  =======  ==========
``01_first_synthesis``          4      detail placement  -52.7     -1,796    --    --        --   243,557  36,385
``02_lanes``                    3      detail placement  +56.1     0         --    --        --   181,416  28,365
``04_scan_budgets``             3      detail placement  +44.9     0         --    --        --   181,435  28,367
``05_clock_tree_and_route``     3      GDS               +24.8     0         +5.9  30        0    186,932  29,160
``07_release``                  3      GDS, sign-off     +40.4     0         +5.5  44        0    183,034  28,920
``08_clock_gates_and_bench``    3      GDS               +37.0     0         +6.9  65        0    183,281  29,073
``09_release``                  3      GDS, sign-off     +37.0     0         +6.9  65        0    183,281  29,073
``10_m5_grid_trial``            3      GDS, IR check     +23.9     0         +7.1  --        0    184,582  29,403
``11_channel_straps``           3      GDS               +35.9     0         +6.8  59        0    183,180  29,067
``12_overflow``                 3      GDS               +32.1     0         +7.9  2         0    182,840  29,052
``14_release``                  3      GDS, sign-off     +34.1     0         +7.6  9         0    182,509  29,119
``15_launching_leaves``         3      ECO, targets      +34.1     0         +7.6  9         0    182,509  29,119
``16_scan_enable_tree``         3      GDS, targets      +36.9     0         +5.4  3         0    183,123  29,086
``17_signoff``                  3      GDS, sign-off     +36.9     0         +5.4  3         0    183,123  29,086
``18_regfile_grid``             3      GDS, sign-off     +46.2     0         +7.0  7         0    182,879  29,054
``19_bank_orientation``         3      global route      +25.6     0         +8.1  18        --   182,040  28,985
``20_sram_clock_gates``         3      GDS, power        +46.2     0         +7.7  3         0    187,292  29,476
``21_release``                  3      GDS, sign-off     +46.2     0         +7.7  3         0    187,292  29,476
``22_eco1_first``               3      ECO, sign-off     +46.2     0         +6.7  --        0    187,641  29,524
``23_eco1_ports``               3      ECO, sign-off     +46.2     0         +7.0  --        0    187,641  29,524
``24_eco1_reset_gates``         3      ECO, sign-off     +46.2     0         +6.0  --        0    187,629  29,523
``25_release_1_3``              3      ECO, sign-off     +46.2     0         +6.0  --        0    187,629  29,523
``26_eco1_right_edge_copy``     3      ECO, targets      +46.2     0         +7.3  --        0    187,789  29,539
``27_release_1_4``              3      ECO, sign-off     +46.2     0         +7.3  --        0    187,789  29,539
==============================  =====  ================  ========  ========  ====  ========  ===  =======  ==========

Cells and area are those of the placed or routed design (scan flops, lockup
latches, the ``scan_en`` tree, the clock tree and repair and hold buffers
included, SRAMs, taps, fillers and decaps excluded). The bench and mutant
runs are recorded in ``03_bench_and_mutants.rst``, and the first sign-off
run, which stopped before its timing checks, in ``06_first_signoff.rst``.
Run 09 is the first complete sign-off run. Run 14, the release run of the
reload change, lost its sign-off report when the machine ran out of memory,
so it recorded nothing. Run 17 is the first to end with SIGNOFF PASS. Run 18
passed as well with denser straps over the register files, and so did run
21, the release run of the SRAM clock gates. ``signoff.csv`` holds the
figures that run 27 recorded for the block (``lira``) and for the first
functional ECO (``lira_eco1``), against which later runs are held. Run 22 is the ECO's first run on release 1.2's database; its
routing step is incremental, so it has no overflow of its own, and it failed
one sign-off item, an input port read without its buffer. Run 23 cleared it
and failed the slew at one pin of a copied reset gate. Run 24 left the reset
gates in place and passed the part of sign-off that it ran. Run 25 is the
release run of 1.3: it rebuilt release 1.2's database from a clean checkout,
repeating run 21 exactly (overflow 3), built the ECO on it, repeating run 24,
and ended with SIGNOFF PASS at both levels; its row gives the ECO's
database. Run 26 added the right-edge copy of the reference builder to the
ECO and rebuilt it on the same database; it passed the project's checks and
the part of sign-off that it ran. Run 27 is the release run of 1.4: it
repeated run 21 and run 26 from a clean checkout and ended with SIGNOFF PASS
at both levels. The mutant tests of the review
case are recorded in ``13_mutant_tests.rst``. Run 19 was a trial that stopped
after the global route and its repair, whose timing it gives, and was
dropped. Run 20 took the change of the SRAM clock gates to GDS and ran the
sign-off power check alone on it.

The worst setup and hold paths of a sign-off run, with the stages that take
their delay, are written for its record by ``make worst-paths
SIGNOFF_OUT=<the run's --out folder>``.
