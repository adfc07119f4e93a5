13 Mutant tests
===============

Run 09's mutant check (its index numbers are used below) passed with one mutant to spare: 26 of 30 caught over
all modules and 19 of 20 in control logic. This record covers the five
survivors. Two of them now fail the bench, through a second segment of the
review case. For the other three we give the reason why no check written from
the interface document can fail them.

The RTL, the bench and ``design.json`` are those of run 09 (no file under
``rtl/`` or ``tb/lira_tb.sv`` has changed since 33f64a7), so each survivor was
repeated with run 09's mutated bench, as its ``runs/N.log.cmd`` does, but from
this checkout and with ``+test=review``. The full mutant check was not run
again.

New segment of the review case
------------------------------

Segment 1 of the review case holds two CTUs of a 128x64 picture. Each CU is
filled in z-order TB by TB with the exact 4x4 prediction of one planned mode,
every TB from its own neighbours, so the 4x4 split of that mode wins in its
slot, while the 8x8 split of the same mode misses in TBs 1 to 3. As in the 8x8
rotation of segment 0, the planned mode must differ from every other mode's
prediction, and the generator checks with the model that the 4x4 split of the
planned slot wins without a tie. All 105 pairs of mode and slot win this way,
with 23 noise CUs between them.

Every planned CU also carries one coefficient of magnitude 64, a lone bit 6.
CU j of a slot puts it at store slot j mod 12 (3 * TB + component) and at
store entry 7j mod 16 of that lane's 4x4 coefficient store. We transpose the
position for modes 2 to 17, because the store keeps TBs written by columns
transposed. Over a lane's 35 CUs, the bit reaches 35 of the 192 places of its
store.

The segment adds 128 CUs to the review run, which took 4.8 s of CPU against
2.8 s in run 09.

Survivors
---------

=====  ================================================  ==========================================
Index  Mutant                                            Result
=====  ================================================  ==========================================
2      ``stored[213]`` stuck at 0 in the non-zero map    caught by review, segment 1, CU 66
       of lane 2's 4x4 store (slot 1, entry 7, bit 6)
17     bit 2 of the mode stuck at 1 in one               caught by review, segment 1, CU 80
       ``mode == m`` compare of lane 2's 4x4
       predictor angle
14     ``prefer_residual`` of the reference builder      survives, timing within the interface's
       held in reset                                     bounds, see below
24     checkpoint macro 3 clocked on the falling edge    survives, no port differs, see below
98     (control) lane 1's 8x8 counter writes back        survives, no port differs from any reset
       context 6 without ``read_valid``                  state that the check uses, see below
=====  ================================================  ==========================================

Mutant 2 shows at the planned CU, the one of slot 2 whose 64 lies in its Cb
TB 0 at store entry 7 (mode 3, stored transposed)::

    decision mismatch in case review segment 1, CU 66
      expected: mode 3 split 1 rdpcm 0 cost 6593
      received: mode 3 split 1 rdpcm 0 cost 6078

Mutant 17 changes mode 9 in lane 2's 4x4 predictor, not mode 2 (the compare
that the mutant hits is evidently the one for mode 9). Mode 9 then predicts
with the wrong angle, and the lane's 4x4 cost goes up::

    decision mismatch in case review segment 1, CU 80
      candidate: count 3 modes 21 33 9 0 z 16 ctu_x 1 command 0 entry 0 avail 0001 bottom 1
      expected: mode 9 split 1 rdpcm 0 cost 6172
      received: mode 9 split 1 rdpcm 0 cost 28009

Mutants 14, 24 and 98 pass the review run as they pass the other nine.

Reference builder arbitration (14)
----------------------------------

When a lane reader and the residual reader want the same source or line
macro and neither or both have started their component, ``prefer_residual``
makes them alternate. The mutant holds it at 0, so the lane reader always wins
these ties. Data and order stay the same, and only the cycle in which some
residual words leave changes. We compared the transfer cycles of every
residual word and decision with and without the mutant, on a copy of the bench
that prints them:

=========  ================  ===================  ===================  ================
Run        Words moved       Largest shift        Decisions moved      Latency maximum
=========  ================  ===================  ===================  ================
edges      3,078 of 3,584    +44 cycles           190 of 224           152 in both
workload   151 of 8,192      -29 to +11 cycles    none                 127 in both
commands   11 of 2,560       +9 cycles            none                 121 in both
=========  ================  ===================  ===================  ================

The interface document fixes neither the arbitration nor the cycle of each
word. It bounds the residual latency at 180 cycles, and the mutant keeps the
same maximum as the design in every run. The mutant is therefore a legal
implementation of the interface, and a check that failed it would have to
hold the bench to the cycle timing of this RTL. We wrote none. If the team
wants the alternation kept, the plan has to state it as a rule that can be
seen at the ports, for example a tighter latency bound for a case that makes
the two readers collide.

Checkpoint macro clock (24)
---------------------------

The mutant clocks checkpoint macro 3 on the falling edge of ``clk``. Its
enable, write, address and write data come from registers on the rising edge
of ``clk`` (the set register through its clock gate, whose enable is latched
while ``clk`` is low), so they are stable from one rising edge to the next.
The falling edge therefore samples exactly what the next rising edge would,
and the write or read happens half a cycle earlier with the same inputs. Its
read data is used only by the set register, in ``HUB_LOAD``, the cycle after
the read in ``HUB_READ``. No write or read is issued in ``HUB_LOAD``, so the
output word is the same at that rising edge in both cases. With
``test_mode`` at 1 the reset follows ``rst_n`` directly, but the hub's
registers take it synchronously, so this holds there too. In zero-delay
simulation no port can differ in any cycle. The copied bench confirms it: the
transfer cycles of every word agree in the edges, workload and commands runs.
Only a timing check sees this mutant, and the clock-arrival and timing checks
of sign-off cover the macro's clock pin.

Context 6 in lane 1's 8x8 counter (98)
--------------------------------------

The mutant writes ``next_state`` into context 6 whenever ``read_context`` is
6, even in a cycle without a bin. Context 6 is ``cbf_luma`` of a 4x4 TB, which
the 8x8 binarizer never emits, since every CBF item of the 8x8 split has
``code[6]`` at 0. ``read_context`` is loaded only with the context of a bin
taken, and it has no reset. It can thus hold 6 only from power-up, until the
counter takes its first bin. Sign-off's mutant runs start from all ones
(``read_context`` = 63) and its proofs from zeros (0). From either start no
sequence at the ports brings the mutant into play, and no output differs. From
a random start in which this register happens to hold 6, the counter's first
CU would carry a wrong context 6 in its set, and that could show at the ports
once its 8x8 split won. The bench cannot set that start state, because it
does not reach inside the design.

Source writer beat flag (16 of run 14)
--------------------------------------

Run 14's mutant check drew a new survivor in ``rtl/lira_src_writer.sv``:
``beat_valid`` held at 0. The flag is 1 in the cycle after a beat is taken,
and its only reader is ``holding``, which feeds ``STATUS.BUSY``. The other
terms of ``holding`` are already 1 in every such cycle, so the mutant is
equivalent to the design. A beat is taken only while ``src_ready`` is 1,
which needs the port register set, no reset and no abort, and the register
is set only for a next state of ``FILL_SOURCE`` or ``FILL_RELOAD``. The
cycle after a beat is then one of three kinds:

- a source beat other than the CTU's last: ``accept_count`` has moved off 0;
- the CTU's last source beat: the state has moved to ``FILL_DECODE``;
- a reload beat: the state is ``FILL_RELOAD`` or ``FILL_CLOSE``.

In each case ``holding`` is 1 with or without the flag, and in every other
cycle the flag is 0 in both. No sequence at the ports, ``STATUS`` included,
can tell the mutant from the design, and no test was written. We reasoned
this from the RTL and ran no proof of it.

Counts
------

The full mutant check was not repeated. Counted from run 09's verdicts with
the two new catches:

=========================  =======================  =======================
Draw                       Run 09                   With segment 1
=========================  =======================  =======================
all modules (26 needed)    26 of 30                 28 of 30
control logic (14 needed)  19 of 20                 19 of 20
=========================  =======================  =======================

The draw comes from the text of each expression, and no RTL changed, so the
same draw is expected. Whether it stays the same is unchecked until the next
mutant run.

Bench time
----------

``signoff run signoff/lira.toml --only design,bench -j 4`` passed on this
checkout. The ten runs took 32.4 s of CPU together, with the review run at
4.8 s, on a loaded machine where run 09's runs took 27.8 s. The workload run
gave ``cu_interval_mean`` 157.0, ``cu_interval_max`` 388 and a residual
latency of at most 127 cycles, as before.
