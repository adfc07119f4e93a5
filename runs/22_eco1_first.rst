22: first functional ECO, first run
===================================

The first functional ECO adds ``CU_INTERVAL_MAX`` and the ID revision (plan,
First functional ECO) to release 1.2's routed database. This run built the
ECO with ``make eco THREADS=8`` on commit ``f17d554``, starting from release
1.2's database as the frozen scripts build it (run 21's build, whose stage
sums matched, so no release stage ran again), and then ran ``make
eco-checks THREADS=4`` and ``signoff run signoff/lira_eco1.toml -j 8
--record``. The bench patch was the first version (``c74e9b1``), before the
two review cases E1 and E8 were added. The run failed one sign-off item::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 14 ports meet logic with no buffer or pad between: paddr[0], paddr[10], paddr[11], paddr[1], paddr[2] and 9 more
    SIGNOFF FAIL lira_eco1 (not signed off): 28 passed; failed: electrical

Cause and fix
-------------

The copied read-mux cones of ``prdata`` and ``pslverr`` read ``paddr``,
``psel`` and ``pwrite`` as leaves. In the patched synthesis those leaves are
the ports, so the logic step joined the new gates to the port nets. In the
release each data input meets only the input buffer that the flow put in,
and the old gates read the buffer's output. The logic step now takes the
buffer's output where a port meets a single buffer, and the port net
otherwise, as for ``presetn`` and ``test_mode``, which drive the reset
synchronizer's cells directly. Run 23 repeats the ECO with that fix.

What the steps did
------------------

Synthesis of the patched RTL gave 171,916 cells against release 1.2's
170,343 for 65 more registers, because it maps most unchanged logic
differently. A comparison by structure is therefore useless::

    eco cones: 38985 endpoints in both netlists, 35817 with a cone that differs cell for cell
    eco cones: 17 endpoints differ in function: u_apb_regs 17
    eco cones: 17 changed endpoints, 65 new registers, 0 registers dropped, 330 cells to copy, 155 leaves

The SAT sweep of the two netlists' logic found exactly the plan's 17
changed endpoints and 65 new registers. The logic step copied 330 gates,
created the 65 flops as scan flops and swept 46 gates of the old read mux. Placement moved no cell of the release (largest step of a new cell
from its first place 7.8 um). The 49 new ``clk`` flops joined chain 0
(2,381 to 2,430 flops) and the 16 new ``pclk`` flops chain 15 (139 to 155),
the bits of ``captured`` and ``destination_value`` each next to an old bit of
their own register and the sequencer's next to ``cu_total`` and its
neighbours. Hold repair added no buffer. 242,458 fillers of the release
went back, 392 gave their place to new cells, and detailed routing ended
with no fault and the M8 and M9 grid unchanged. The equivalence checker
proved the ECO's routed netlist equal to the patched RTL, and the scan
shift simulation flushed all 16 chains.

The first frozen comparison, run on an earlier build whose routing step had
placed every filler anew, flagged only the swept gates and the new flops,
so the frozen comparison leaves fillers out (review E3).

Figures
-------

==========================================  ======================  ======================
Figure                                      Release 1.2 (run 21)    ECO (run 22)
==========================================  ======================  ======================
Setup, func, SS / TT / FF                   +57.2 / +227.3 /        +57.2 / +227.8 /
                                            +299.4 ps               +299.3 ps
Hold, func, SS / TT / FF                    +26.3 / +14.2 / +6.4    +24.7 / +13.4 / +6.6
Setup, shift, SS                            +884.4 ps               +877.9 ps
Skew, slow / fast                           46.7 / 33.4 ps          48.3 / 37.6 ps
Insertion delay, slow / fast                318.7 / 211.3 ps        320.2 / 215.5 ps
SRAM pins ahead, slow                       30.1 to 38.2 ps         30.1 to 38.2 ps
SRAM clock edge, slow / fast                31.5 / 16.6 ps          31.5 / 16.6 ps
Hold buffers                                0.49%                   0.49%
SLVT cells                                  2.8%                    2.8%
Power, workload, TT                         117.3 mW                117.3 mW
Static IR drop, VDD                         1.18%                   1.18%
Cells added / removed / resized / moved     --                      395 / 46 / 0 / 0
Nets rerouted                               --                      599
Coverage, lines / branches                  99.6 / 99.4%            99.6 / 99.4%
Mutants, all / control                      29 of 30, 19 of 20      29 of 30, 19 of 20
DRC                                         0 (184 windows)         0 (184 windows)
==========================================  ======================  ======================

The ECO's own targets hold: 395 cells added against 700, none moved, and
599 nets rerouted against 1,500. The power is release 1.2's to 0.02 mW, well
inside the change's estimated share of 0.1 mW. The power and every figure
through the SRAMs rest on the typical-only SRAM views and are estimates.
The two surviving mutants are those of run 21 (draws 15 and 100), argued in
``runs/13_mutant_tests.rst``. The bench runs took 41 s together in this run,
on a loaded machine, against the 40 s that the sign-off command advises.

The skew and insertion figures come from the project's clock-arrival report
on the ECO's database (``make eco-checks``), which also passed the scan
shift, the four-state reset check on the patched RTL and the ECO's netlist,
the floorplan check, the target check and the check of the views written
from the ECO's database. The four-state check first failed to read the
patched copy, because it took the RTL's file names from the design file's
folder; it now takes them from the project's root, as the sign-off command
does.

Synthesis growth of release 1.2
-------------------------------

Release 1.2's synthesis gave 170,343 cells against release 1.1's 166,458
(+3,885) with the same registers (35,854). The 17 new clock gates account for
17. Buffers fell by 10 and inverters by 217, and the growth is plain logic
(+4,093: AO21 +2,475, OA21 +1,653, AO332 +867, OAI21 +670, less OA332 -949
and OA222 -628), so it is not buffering for a changed timing picture, and
the synthesis estimate of the worst path improved (a miss of 29 ps before,
23 ps after).

Counting each gate to the unit whose registers it feeds, three front-end
copies grew: lane 1's 4x4 split by 1,954 cells, lane 2's 8x8 split by 1,062
and lane 1's 8x8 split by 869, +3,456 in the lanes together, with shared
logic +1,068 and the rest scattered (reference builder -480). The cause is
the 3-bit line select of ``lira_source_line``, which picks a row or column
of 512 source bits. Synthesis builds it either by decoding the select first
or as a mux tree for each bit, and the mux tree is about 1,400 cells larger
per copy. In release 1.1 two copies took the mux tree; in release 1.2 three
more did. A second synthesis of each release with another seed gave the same
choice in the same copies (+3,331 cells), so it follows from the RTL change
and not from chance, though the part of the change that tips it was not
found. The function is unchanged, equivalence and sign-off passed, and the
signed-off power already includes it, so it stays in the frozen release.
Writing the select as an explicit decode would recover it in a later RTL
release.

Not checked here: the two review cases E1 and E8, whose bench cases came
after this run, and the bench runs at their final length.
