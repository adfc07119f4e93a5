06: first sign-off run
======================

The first ``signoff run signoff/lira.toml`` ran at ``-j 2`` on the routed
database of run 05 (the flow of commit ``408f6dd``, before the clock-tree
changes), and a second run of the layout checks alone went on a copy of the
first routed database beside it. The full run was stopped after 1 hour 22
minutes, once its simulation of the synthesized netlist had shown that the
gate-level runs would take several hours more, and the run of the frozen
design (``07_release``) started in its place. What finished is below.

::

    PASS  design       14 of 14 items passed, 79 s
    OPEN  size         1 of 2 items passed, 107 s
            fail cells: 1.6882e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
    FAIL  structure    4 of 6 items passed, 183 s
            fail latch: 496 latches not listed under [[allow]] what = "latch": scan_lockup_10_0, ...
            fail unread_input: 38 unread inputs not listed under [[allow]] what = "unread_input": cand_data[21], ...
    PASS  grid         7 of 7 items passed, 2932 s
    PASS  lvs          7 of 7 items passed, 3064 s
    FAIL  crossings    1 of 2 items passed, 3878 s
            fail unlisted/func: 3285 crossings with no [[crossing]] entry: presetn (asynchronous) to
            u_cdc.u_preset_to_clk.stage1 (clk), ...
    PASS  placement    4 of 4 items passed, 4708 s

The layout run on the first routed database added ``macros`` (15 of 15),
``routing`` (6 of 6, 41 minutes) and ``antenna`` (not applicable: the kit has
no antenna rules) as passing. Its DRC run had not finished after 40 minutes
and was stopped with it.

Causes and fixes
----------------

``structure`` failed on two lists that the configuration lacked. The 496
latches are the lockup latches of the scan stitching, and the 38 unread
inputs are the candidate slots 3 to 5, which three lanes never read, and the
write data above bit 11, which no register has. Both are listed under
``[[allow]]`` with their reasons.

``crossings`` had no ``[[crossing]]`` entries at all. Of its 3,285 unlisted
crossings, almost all ran from ``rst_n`` and ``presetn`` to ordinary
registers. The reset synchronizer's test-mode bypass had been merged by
synthesis into an OA222 behind it, so the search, which holds ``test_mode``
at 0, still saw the pin reach every register with a synchronous reset. The
bypass is now built of kit cells, and the pins reach only the first stages of
their synchronizers. One crossing was a real fault: ``STATUS.ENABLED`` was a
decode of the two-bit run state, which can glitch between states, taken
straight into a synchronizer. It now comes from a register of its own. The
configuration lists the schemes: the reset pins and the synchronized resets,
the two-flop synchronizers, the configuration copied once after the enable,
and the held ``CU_COUNT`` snapshot.

Not checked in this run: ``bench`` on the netlists (``gatesim``), ``equiv``,
``rtl``, ``coverage``, ``mutants``, every timing check, ``power``, ``ir`` and
``drc``. The simulation of the synthesized netlist had built for 25 minutes
and spent 9 minutes on its first run (the workload) when it was stopped.
