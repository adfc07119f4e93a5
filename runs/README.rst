Runs
====

One line per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty,
with ideal clocks, since no clock tree has been built yet. Every figure
through an SRAM rests on its typical-only view and is an estimate. A dash
means that the stage was not reached. The record of each run is the file of
the same name.

======================  =====  =================  ========  ========  ====  ========  ===  =======  ==========
Run                     LANES  Stage reached      WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Cells    Area (um2)
======================  =====  =================  ========  ========  ====  ========  ===  =======  ==========
``01_first_synthesis``  4      detail placement   -52.7     -1,796    --    --        --   243,557  36,385
``02_lanes``            3      detail placement   +56.1     0         --    --        --   181,416  28,365
``04_scan_budgets``     3      detail placement   +44.9     0         --    --        --   181,435  28,367
======================  =====  =================  ========  ========  ====  ========  ===  =======  ==========

Cells and area are those of the placed design (scan flops, lockup latches,
the ``scan_en`` tree and repair buffers included, SRAMs and taps excluded).
The bench and mutant runs are recorded in ``03_bench_and_mutants.rst``.
