Design review
=============

Before design work the plan was checked against the requirements by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and its budgets for area, pins, timing, clocks and power. Each fault
below was shown with a failing case, and the plan was changed to fix it. Later
changes to the architecture were checked in the same way.

Severity is high where the case breaks a requirement or corrupts the output,
and medium where it needs an unlikely timing or a margin that the plan could
not show. The last column names the test or run that covers the case, not its
result.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The compare waited for the slowest counter. A colour ramp that mode 26
       predicts exactly costs 11 bins, but with mode 10 also offered that lane
       counts 367 bins, so the CU takes 377 cycles and a workload rich in
       gradients misses the 192-cycle mean.
     - high
     - A counter stops once its running cost is strictly greater than the
       least final cost of a finished counter, which keeps the tie rule. The
       expected mean of each content class is stated.
     - workload run (``cu_interval_mean``), review run (gradient with modes
       26 and 10, equal-cost tie)
   * - R2
     - A noise CU raises StatCoeff from 0 to 4, but the binarizer formed the
       next CU's Rice lengths with 0, so a remaining level of 0 was counted as
       one bin instead of two. The two splits' StatCoeff also differ within a
       CU.
     - high
     - The binarizer passes each coefficient's base level and remaining value,
       and each counter derives cRiceParam from its own StatCoeff after the
       broadcast.
     - review run (noise CU followed by a low-level CU, both splits), noise
       run
   * - R3
     - The left neighbour of CU 1 is CU 0, whose winner is still unknown when
       CU 1's bins are formed, so whether mode 26 is an MPM, and with it the
       flag, its context update and four bypass bins, cannot be settled in the
       binarizer.
     - high
     - The winner's mode travels with the broadcast, and each counter derives
       the MPM flag and the index or remainder during its restart.
     - review run (CU pairs whose left or above winner equals or differs from
       the candidate)
   * - R4
     - Two availability bits cannot describe a slice that starts in mid-row.
       CTU (x - 1, y + 1) then has its above neighbour unavailable but its
       above-right available, and CTU (x, y + 1) the reverse for above-left.
       At CTU 59 the above-right samples lie beyond x = 3839.
     - high
     - Four CTU availability bits (left, above-left, above, above-right),
       picture width and height registers, and samples outside the picture
       are unavailable.
     - edges run (slice starting at CTU (58, 33), CTU 59 at the right edge)
   * - R5
     - In the 48-line bottom CTU row, CUs 40 to 47 and 56 to 63 do not exist.
       The sequencer waited for CU 63 before handing over the bank and writing
       the checkpoint, so the source fill stalled at every picture end, and
       below-left samples at y = 2160 were taken as available.
     - high
     - A bottom-row flag in the candidate word and a picture height register.
       The CTU ends at z-index 55, and samples below the picture are
       unavailable.
     - edges run (48-line bottom row, last CU at z-index 55)
   * - R6
     - Units behind closed clock gates saw no clock edge during reset, so
       their state machines and done flags stayed unknown and ``dec_valid``
       went X after reset.
     - high
     - A clock gate is open while its domain's reset is asserted.
     - four-state simulation with idle lanes, resets run (core reset alone
       with two candidates)
   * - R7
     - After an odd number of error events, ``rst_n`` alone cleared the core
       side of a toggle crossing while the APB side kept its copy, so the APB
       side saw a phantom event and raised ``irq``. The count snapshot failed
       in the same way after ``presetn`` alone.
     - high
     - Both ends of every crossing are reset by either reset, each
       synchronized into the other domain. Each reset lasts at least 4
       ``pclk`` cycles, and events in flight are dropped.
     - resets run (each reset alone at 40 ns), cdc run (each reset in each
       cycle of a crossing transfer)
   * - R8
     - ``rst_n`` falls just after an edge at which ``src_valid`` and
       ``src_ready`` are both 1. The registered ready stays high until the
       next edge, so the encoder core retires a beat that the resetting writer
       drops. ``cand_`` and an APB write fail in the same way.
     - medium
     - The ports close while their logic is in reset. The first fix gated
       them with the raw reset, and case L4 below replaced that with the
       synchronized reset.
     - resets run (reset asserted within a transfer cycle on every port)
   * - R9
     - The plan clocked the SRAMs about 30 ps after their launching
       registers. A late capture clock raises the hold need from 58 ps to 88
       ps, about eight buffers on each of 2,586 SRAM inputs, which exceeds the
       10% share of hold buffers.
     - high
     - SRAM clock pins arrive 30 to 40 ps before their launching registers,
       inside the 80 ps skew.
     - clock-arrival report (per macro, with the hold-buffer share)
   * - R10
     - The plan's own estimate of 12,000 cells a lane plus 12,000 gives
       60,000 cells, so its sizing rule would pick 3 lanes. Lane storage was
       not counted, and the flops alone could exceed the area behind the
       planned outline.
     - high
     - A flop budget per lane and shared, and an outline derived from the
       counted area at 52% utilization.
     - first synthesis, with its cell and flop counts in ``runs/``
   * - R11
     - Eight working context sets converged on the central hub, about 5,000
       wires across the cut beside it against about 7,000 horizontal tracks.
     - high
     - Each lane picks its cheaper split first, and the compare chains lane 0
       into lane 1 and lane 3 into lane 2 before the hub, so no cut carries
       more than two sets.
     - global route congestion map
   * - R12
     - The 256x128 row draws 54 mW over 12,640 um2, 4.3 W/mm2. Scaled from
       measured ASAP7 grids, feeds 50 um apart give a drop of 3.5% to 7%.
     - medium
     - Dense M8 and M9 straps over the macro row, and the supply fed at
       points on a 30 um grid on M9, which the integration notes ask of the
       encoder core.
     - signoff IR run with the stated feed points
   * - R13
     - Nine 256x128 and four 64x256 macros take 217 um of a 314 um north
       edge. The remaining 97 um must hold the channels for 534 pin escapes
       of each facing pair and over 2,000 at the checkpoint stack, and the
       plan had sized none of them.
     - medium
     - Channels sized from the pin counts, at least 12 um for a facing pair,
       escapes over the macros on M5 to M7, the checkpoints on the west edge
       if the row does not fit, and the outline derived from the counted area.
     - global route congestion map at the floorplan stage

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The encoder core codes CTUs 5 to 20 of a row, then restores entry 5
       to code CTU 6 again. The contexts and StatCoeff are right, but the
       left-column store and the left modes hold CTU 20's right column and
       the line buffer holds what was written last, so CTU 6 is predicted
       from the wrong neighbours.
     - high
     - Command 3 restores an entry and is followed on ``src_`` by a reload of
       the left column, the left modes, the above-left samples and the whole
       line buffer, taken from the picture (see Reload in the plan). The
       change was reviewed before its RTL (R14 to R21 below).
     - restart run
   * - L2
     - Lanes were fed in lockstep, and each split buffered only the TB being
       counted and one waiting. The front end could load no more than the
       first TB of the next CU, and it stalled on whichever lane was slowest
       to free a buffer, so the rest of the next CU streamed only after the
       broadcast and early stopping gained little.
     - high
     - Each split of each lane buffers a whole CU, 192 coefficients, so the
       front end runs a CU ahead and never waits for one slow lane. The
       counters take each TB as soon as it is written, luma before chroma,
       so a CU does not wait for the last chroma block of the one before.
     - workload run (``cu_interval_mean``)
   * - L3
     - ``presetn`` alone returns ``SLICE_QP``, ``PIC_WIDTH`` and
       ``PIC_HEIGHT`` to their reset values. The core read these registers
       directly, so the picture size changed under a running core in the
       middle of a CTU.
     - high
     - The configuration is copied into ``clk`` registers when ENABLE rises.
       A falling ENABLE, ``presetn`` or ``rst_n`` drops all core traffic.
     - resets run
   * - L4
     - Gating ``src_ready``, ``cand_ready``, ``res_valid``, ``dec_valid`` and
       ``pready`` with the raw reset, as R8 first did, makes them fall between
       clock edges. The encoder core can then see a ready or valid change
       inside its setup window and retire a word in some of its flops only.
     - medium
     - Both edges of each reset are synchronized to its own clock, and that
       registered reset closes the ports and resets the logic. This replaces
       the gating of R8, whose case stays covered.
     - resets run
   * - L5
     - ``res_ready`` is held low across a CTU boundary. The reference builder
       moves on to the next CTU and the bank is handed to the source writer,
       while the residual generator still has to read the last CUs of the old
       CTU from it, so their residual words come from the next CTU's samples.
     - high
     - A bank is released only after the residual generator's last read of
       its CTU.
     - stalls run, seed 2 (``res_ready`` low across a CTU boundary)
   * - L6
     - A bottom-row CTU of a 2160-line picture holds 48 lines. Nothing said
       whether the encoder core sends 48 or 64 rows a component, and a core
       that sends 576 beats shifts every later CTU by 192 beats in the source
       buffer.
     - high
     - Every CTU is exactly 768 beats, and the rows outside the picture are
       padding.
     - edges run

Review of the reload change
---------------------------

The reload was reviewed before its RTL against the requirements and the
change's plan alone. Every finding below was shown with its case and fixed
in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A reset or a disable hits during the reload of a restart at CTU 20
       from entry 19. The CTU is sent again after enable, but the first CU
       after enable took the init set whatever its command, so CTUs 20 to
       59 were counted from the wrong contexts.
     - high
     - The first CU after enable takes the init set only for continue, and
       its command's entry otherwise. The entries survive a disable and both
       resets, and an entry is written before the ``dec_`` transfer of its
       CTU's last CU.
     - restart_resets run
   * - R15
     - Row 5 is coded through CTU 59 and row 6 through CTU 3, then row 5 is
       restarted at CTU 20. A reload of the words from column 20 on leaves
       row 6's bottom row in columns 0 to 19, so row 6's CTU 0 is predicted
       from the wrong row above.
     - high
     - The reload rewrites the whole line buffer: row r's bottom row before
       column n and row r - 1's from column n on. The block's state after a
       reload no longer depends on what was coded before it.
     - restart run, the next row after a restart
   * - R16
     - A core that sends all of a CTU's candidate words before its reload
       waits forever, because LIRA takes only a few words ahead of a CTU
       whose bank is not yet full, and a core that stops taking ``res_`` or
       ``dec_`` during a reload stops the drain that the reload waits for.
     - high
     - The two input streams are stated to be independent, ``src_ready``
       waits for each CTU's first candidate word, and the outputs must be
       taken while a reload waits.
     - restart_resets run, with stalls drawn on every port
   * - R17
     - A restart at CTU 0 names no entry, and entry k is overwritten once
       column k is coded in a later row.
     - medium
     - The specification names the entry at n = 0 and states that a restart
       is possible only while its entry has not been written again.
     - restart run, restart at CTU 0 with entry 63 and with a restore
   * - R18
     - In a picture 3784 samples wide the last CTU of a row holds 8 CUs, too
       short to hide the next CTU's 768 source beats, so the next CU interval
       exceeds 400 cycles without any stall.
     - medium
     - The interval that ends at the first CU after a CTU of fewer than 16
       CUs is left out of the limits, as is the one that ends at the first CU
       of a reloaded CTU.
     - edges run
   * - R19
     - The header left open A above 240, a command-3 word that also raises
       ORDER, and header modes above 34, so the model and the RTL could
       differ on where the reload ends.
     - low
     - LIRA takes exactly 13 + 3A beats and drops words from 240 on, a
       reload follows every CTU whose first CU is coded from a command-3
       word, and a header mode above 34 is taken as DC.
     - restart run (a DC mode sent as 63), errors run (a command-3 word with
       a wrong z-index, entries 61 and 62); no committed case sends an A
       above 240
   * - R20
     - Leaving out "the first CU of a reloaded CTU" was not precise enough to
       test, and the 800-cycle bound had no starting point.
     - low
     - Exactly the interval that ends at that CU is left out, and the bound
       runs from the last reload beat's transfer to that CU's ``dec_``
       transfer.
     - restart run (``FIGURE reload_latency_max``)
   * - R21
     - The neighbour rules said that the line buffer holds the bottom row of
       the CTU last coded in each column, but bottom-row CTUs are not copied.
     - low
     - The rules say "outside the bottom CTU row", and the address maps list
       the reload as a line-buffer writer.
     - restart run, restart in the 48-line bottom row

Review of the SRAM clock gates
------------------------------

The gates in front of the SRAM clock pins were reviewed before their RTL
against the requirements, the change's plan, the existing RTL and the SRAM
views. Gate and leaf delays below are from the kit's Liberty, each cell timed
alone into one macro clock pin (25 fF) and 6 fF of wire. Enable slacks and
duties are those of the sign-off run of run 18.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The clock-tree stage gives every ICG the ICGx2 cell, so the SRAM gates
       get it too. In SLVT it takes 80 ps to the macro pin at the slow corner
       with a 158 ps edge (106 ps at typical), where a BUFx12f leaf of the
       tree takes 27 ps with a 34 ps edge. The tree must make up 53 ps above
       each gate to keep the pin 30 to 40 ps early, the gate's own size and
       flavour steps of 16 to 29 ps are wider than the tuning window, and
       nothing checks the edge, because sign-off holds clock pins to 60 ps at
       typical but leaves macro pins out.
     - medium
     - The SRAM gates take ICGx8DC, kept out of the ICGx2 swap. In SLVT it
       takes 30 ps with a 42 ps edge, close to that leaf, and its flavour
       step is 6 ps. The aim at the macro pin counts the gate's delay. The
       plan's SRAM clock gates subsection is changed.
     - clock-arrival report at the slow corner (each SRAM pin against its
       launching registers); nothing covers the edge at the macro pins
   * - R23
     - The plan priced the enable's new check at 30 to 40 ps against 222 ps
       of slack. The enable now meets the gate's setup one gate delay before
       the macro pin in place of the macro's 50 ps setup at the pin. With
       ICGx2 that costs 80 + 37 - 50 = 67 ps at the slow corner in SLVT and
       91 ps in LVT. The 222 ps matches the worst setup of the whole design
       at typical (from ``res_ready``), while the enables' worst at the slow
       corner was 242 ps (``ce_in`` of Lcr).
     - low
     - With ICGx8DC (R22) the cost is 39 ps in SLVT and 59 ps in LVT, which
       leaves at least 183 ps. The plan gives these figures.
     - sign-off slack check, ``gating_setup`` and ``gating_hold`` items in
       both modes at every corner
   * - R24
     - The plan took run 18's power by unit and group from
       ``runs/20_sram_clock_gates.rst``, which is not in the repository, so
       the 42.75 mW could not be checked where the plan pointed. It does
       follow from run 18's power check: 17 clock pins at 2.40 mW give 40.8
       mW, and the 15 macros' leakage 1.9 mW.
     - low
     - The plan cites run 18's instance table, summed by
       ``scripts/power_units.py``.
     - sign-off power check of the change's first full run

The other cases gave no fault. A gate passes exactly the edges at which its
macro's enable is high, and a macro acts only at such edges, so consecutive
reads, the first access after an idle stretch, the reload of a restart, a
falling or rising ENABLE with its abort, each reset alone and in mid-transfer,
and the first access after each reset all see the macros behave as before. The
output FIFO writes and reads one register file in the same cycle only at
different addresses, because it reads only when not empty and writes only when
not full. In run 18's netlist the 30 enable and write pins of the macros are
driven from ``clk`` registers of the core units alone, never from a port. In
shift ``scan_en`` opens every gate, and capture follows the enables as in
operation. Hold at a gate's enable gains the pin's lead and the gate's delay.
From the slow to the fast corner the gate speeds up more than the tree's
buffers, so the pins' lead does not shrink and hold at the SRAM inputs keeps
its margin. The 38 mW saving holds: run 18's enable duties of 0.012%
(checkpoints), 0.20% (line buffer), 10.06% (source banks) and 10.0% (output
FIFO) give 38.3 mW less.

Review of the first functional ECO
----------------------------------

The ECO that adds ``CU_INTERVAL_MAX`` was reviewed before its patch was
written, against the requirements, the plan's ECO section and the interface
document alone, by working each case below by hand.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The core holds ``CU_COUNT`` 1,000 and a maximum of 250 with ENABLE
       at 0. Software reads 1,000, then ``presetn`` clears the ``pclk`` copy
       to 0 and 0, software reads the maximum as 0 before the next snapshot
       lands, and the third read gives 1,000 again. The counts agree, so the
       three-read rule accepts a pair that no snapshot held. A fall and rise
       of ENABLE between the reads can do the same once the new count climbs
       back.
     - medium
     - The interface adds a second rule: repeat while the count is 2 or more
       and the maximum is 0, which no snapshot can hold. It states that the
       rule assumes no rise of ENABLE and no ``rst_n`` between the reads.
     - testbench, APB reset between the reads of a pair
   * - E2
     - At 3840 x 2120 every bottom-row CTU holds 8 CUs, and the interval
       after it (about 515 cycles of bank release and 768 beats) is one of
       the plan's excluded intervals, so the register reads over 400 although
       the limits hold. The interface's recipe for the 400-cycle check asked
       only for a width that is a multiple of 64, and left out that inputs
       must stay valid.
     - medium
     - The recipe asks for a picture in which every CTU holds 16 CUs or more
       and for inputs always valid and outputs always ready.
     - interface text; testbench runs compare the register with the
       bench's own largest interval, whatever the picture
   * - E3
     - The placement step removes the fillers and the routing step puts them
       back, so fillers of release 1.2 at sites that new cells take vanish
       and the frozen placement comparison counts them as removed.
     - medium
     - The routing step puts every release filler back where no new cell
       stands and lists those that gave their place. The frozen comparison
       turned out to leave fillers out: run 22's first comparison, with
       every filler placed anew, flagged only the 46 swept gates.
     - ``lira_eco1`` frozen check
   * - E4
     - The new loads go on shared nets (the snapshot's load enable grows from
       32 to 48 loads, ``decision_sent`` gains three users). Synthesis buffers
       these nets differently, so the cones of ``captured[31:0]``,
       ``destination_value[31:0]`` and ``cu_total`` differ in structure, and
       copying them would add up to 96 cones against a bound with 20 cells to
       spare.
     - medium
     - The cone step compares by function, with a SAT sweep of both
       netlists in one miter, because leaving buffers and inverters out was
       not enough (35,817 of 38,985 unchanged cones differ cell for cell in
       run 22). It printed 17 changed endpoints and 65 new registers, the
       plan's numbers.
     - the logic step's list in the ECO's run record; equivalence of the ECO
       netlist with the patched RTL
   * - E5
     - New flops hung each on the leaf of some nearby flop can land on
       different leaves, and the short paths from ``cu_interval`` to
       ``cu_interval_max`` and on to ``captured[47:32]`` then see tens of ps
       of skew, more than one hold buffer a flop. The new scan links exist
       only in shift, which a repair in the functional constraints misses.
     - medium
     - Each new flop hangs on the leaf of the nearest flop of its own
       register (the old bits of ``captured`` and ``destination_value``), or
       else of its own unit (the sequencer's, next to ``cu_total``), and is
       stitched right after it. Hold is repaired on the functional
       constraints, as in the release's flow, and sign-off judges both
       modes.
     - ``lira_eco1`` hold in both modes at both corners
   * - E6
     - The power bound of 124 mW is 6.7 mW above release 1.2's 117.3 mW,
       while the change adds about 0.1 mW, so the goal alone would not show
       a mistake such as a clock gate left open.
     - low
     - None to the goal, which is the release's power target. The run record
       compares the ECO's figure with 117.3 mW and the change's share.
     - ``lira_eco1`` power check and the run record
   * - E7
     - The crossing text gave the new snapshot bits more than three ``pclk``
       cycles to settle. An acknowledge that toggles just before a ``pclk``
       edge has the copy loaded one or two cycles after the capture. The
       conclusion against the 1.1 ns bound holds.
     - low
     - The plan says at least one ``pclk`` cycle.
     - text only
   * - E8
     - The interface left open what an access returns when its setup phase
       falls while ``presetn`` still holds the APB registers in reset, which
       are the cones that the ECO rebuilds. A read of 0x02C completing as the
       reset ends must still return ``pslverr``.
     - low
     - The interface states that such an access waits with ``pready`` at 0
       and completes with the register table's value and error.
     - testbench, reads of 0x024, 0x028 and 0x02C started in the cycles
       around the end of an APB reset

The other cases gave no fault. Intervals of exactly 65,535 cycles and longer
read 0xFFFF, and transfers in consecutive cycles give 1. APB cannot hold
ENABLE at 0 for less than two ``pclk`` cycles, so the core always sees both
the fall and the rise, and a dropped CU ends no interval. A reset in the
middle of a snapshot, alone or with the other, puts the ``clk`` end into
reset before the ``pclk`` end leaves it, so no stale request is captured, and
a false acknowledge at reset entry only reloads the same stable word. The
restart interval counts, as documented. Each new flop stays in its own
domain, is no synchronizer's first stage and sits ahead of any lockup latch.
The widened crossing has no hold check by design. Ports, pins, outline, clock
tree and the M8 and M9 grid fit a change that needs no pin. The flop, cone
and bound arithmetic adds up, and the 10-cycle lag holds, since the oldest
value read is about 8 ``pclk`` cycles old with the registered ``prdata``.

Review of the right-edge copy
-----------------------------

The change that copies a CTU into the line buffer before its last CU was
checked against the requirements, the plan and the interface document alone,
by working the cases below by hand. The text under review copied every CTU
once its top row had been read and moved the choice of the corner register
to that early copy. The design keeps the corner rule of release 1.2 and
copies early only at the right edge of the picture (see Memories in the
plan), which is where a CTU can wait for the copy in raster order.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E9
     - At 3840 x 2160 CTU (59, 32) makes the last copy before the bottom
       row and leaves x = 3839 of row 2047 in the corner register. CTU
       (1, 33) follows (0, 33), which makes no copy, so a rule that links
       every CTU to the register after a CTU of its own row gives it that
       sample instead of x = 63 of row 2111, and so on along the whole
       bottom row.
     - high
     - A CTU takes its corner from the register only after a CTU of its own
       row outside the bottom row, or after its own reload, as in release
       1.2. Every other CTU reads the corner from the line buffer.
     - testbench edges run (48-line bottom row)
   * - E10
     - Pictures 64 x 64 sent back to back: each CTU has the ``ctu_x`` of the
       one before, so it is taken to lie below it and waits for a copy that
       a bottom-row CTU never makes, which brings back the long interval at
       the start of each picture.
     - medium
     - No CTU waits after a bottom-row CTU, as in release 1.2; the plan now
       states the rule.
     - plan text only; the rule is that of release 1.2, and no run sends
       two pictures in one segment
   * - E11
     - The plan never stated when a CTU waits for the copy of the CTU before
       it, said in three places that the copy follows the last residual
       read, and did not say what sets and clears the flag that records an
       early copy.
     - low
     - Memories states the waiting rule and both copy times, Reference
       builder points to it, and the ECO section lists ``copy_made`` and
       when it changes (set by the early copy, cleared when the CTU is done,
       by a disable and by the core reset).
     - text only
   * - E12
     - The copy holds the line buffer and the CTU's bank for five cycles.
       Early, the hold falls on the residual reader in the middle of a CTU,
       on a CU with up to 54 reads, where the interface promises each CU's
       last residual word within 180 cycles of its decision.
     - medium
     - None to the design: the hold is five cycles once per right-edge CTU,
       and the bound is checked in every run.
     - testbench residual latency check in every run, and the noise run's
       narrow case, in which every CTU lies at the right edge
