LIRA interface
==============

LIRA sits beside the encoder core's pipeline, which feeds it source samples
and candidate modes and takes residuals and decisions. Every wide port is a
valid/ready stream on ``clk``: a word moves on a rising edge of ``clk`` when
valid and ready are both 1. A sender holds valid and the word until the
transfer, and ready may change at any time. All outputs are driven from
registers, and all inputs are registered at the boundary. Configuration,
status and errors are reached through APB on ``pclk``.

Ports
-----

==================  =====  ======  ================================================
Port                Dir    Width   Function
==================  =====  ======  ================================================
``clk``             in     1       core clock, 891 MHz
``rst_n``           in     1       core reset, active low, asynchronous
``src_valid``       in     1       source beat valid
``src_ready``       out    1       source beat accepted
``src_data``        in     128     16 samples of one component
``cand_valid``      in     1       candidate word valid
``cand_ready``      out    1       candidate word accepted
``cand_data``       in     64      candidate word of one CU
``res_valid``       out    1       residual word valid
``res_ready``       in     1       residual word taken
``res_data``        out    128     twelve coefficients and a tag
``dec_valid``       out    1       decision valid
``dec_ready``       in     1       decision taken
``dec_data``        out    32      decision of one CU
``pclk``            in     1       APB clock, 100 MHz
``presetn``         in     1       APB reset, active low, asynchronous
``psel``            in     1       APB select
``penable``         in     1       APB enable
``pwrite``          in     1       APB write
``paddr``           in     12      APB byte address
``pwdata``          in     32      APB write data
``prdata``          out    32      APB read data
``pready``          out    1       APB ready
``pslverr``         out    1       APB error
``irq``             out    1       interrupt, level, on ``pclk``
``test_mode``       in     1       scan test mode, 0 in operation
``scan_en``         in     1       scan shift enable, 0 in operation
``scan_in``         in     16      scan chain inputs
``scan_out``        out    16      scan chain outputs
==================  =====  ======  ================================================

Source beats
------------

A CTU is sent as exactly 768 beats, whatever part of it lies inside the
picture: the 64 rows of Y, then of Cb, then of Cr, each row as four beats from
left to right. Sample i of a beat is ``src_data[8*i+7:8*i]``, at x = 16 *
(beat mod 4) + i. Rows and columns outside the picture are padding, which is
accepted and never used. CTUs are sent in the order of their candidates.

CTUs are sent in picture raster order within a slice: a CTU whose ``ctu_x``
is one more than the previous CTU's is taken to be its right neighbour in the
same row. LIRA holds two CTUs (ping-pong). ``src_ready`` is 1 while the bank being
filled has room, and the next bank is free only when every read of the CTU
that held it is complete, including the residual generator's.

Candidate word
--------------

One word per CU, in coding order. A CTU's CUs come in z-order, leaving out CUs
outside the picture.

=========  =======  ========================================================
Bits       Field    Meaning
=========  =======  ========================================================
2:0        count    number of candidates, 1 to ``LANES``
38:3       modes    six 6-bit candidate modes, slot k in bits 6k + 8 to 6k + 3;
                    slots from ``count`` up are ignored
44:39      z_index  z-order index of the CU in its CTU, 0 to 63
50:45      ctu_x    CTU column, 0 to 59 at 3840 samples
52:51      command  context command, read on the CU with z-index 0: 0 continue,
                    1 init, 2 restore from ``entry``, 3 reload and restore
                    from ``entry``
58:53      entry    checkpoint entry for commands 2 and 3
62:59      avail    CTU availability, read on z-index 0: bit 59 left, 60
                    above-left, 61 above, 62 above-right
63         bottom   the CTU lies in the bottom CTU row of the picture
=========  =======  ========================================================

The fields ``ctu_x``, ``command``, ``entry``, ``avail`` and ``bottom`` are
taken from the word of the CTU's first CU and hold for the whole CTU. The
encoder core keeps ``ctu_x`` below 60, because entries 60 to 63 are not CTU
checkpoints and a save to entry 63 would overwrite the init set.

The CTU availability bits say which neighbouring CTUs are in the same slice
and already coded. A bit for a CTU left or right of the picture is ignored.
LIRA is not told the CTU row, so in the top CTU row the encoder core sends
bits 60 to 62 as 0. Samples and modes are also unavailable outside the
picture, which is set by ``PIC_WIDTH`` and ``PIC_HEIGHT``. In the bottom CTU
row a CTU holds ``PIC_HEIGHT`` mod 64 lines (64 when that is 0), and its last
CU is the last one inside the picture, z-index 55 at 2160 lines.

Context commands take effect before the CU with z-index 0 is counted.
Continue takes the set committed by the previous CU. Init takes entry 63,
which holds the init set built from ``SLICE_QP`` when the block was enabled.
Restore (2) and reload (3) take entry ``entry``, so a reload with entry 63
starts from the init set. After the last CU of every CTU the committed set is
written to entry ``ctu_x``, before the ``dec_`` transfer of that last CU. A
disable or reset that cuts that CU leaves the entry with its old set or the
new one. A restore or reload of an entry in the CU right after that entry was
written returns the newly written set. The first CU after enable starts from the init
set when its command is continue, and from its command's set otherwise.
Entries 0 to 59 keep their contents through a disable and through either
reset, and an entry that has not been written since power-up holds an
unspecified set. Entry k therefore holds the set of the CTU last coded in
column k, so a restart that needs the set of column k must come before that
column is coded again in a later row.

Neighbours
----------

LIRA predicts a CTU from neighbour samples and modes that it keeps from the
CTUs it has coded, and never reads them from the source of another CTU:

* the left column (x = 64n - 1, the CTU's 64 rows) and the modes of the eight
  CUs at x = 64n - 8 come from the CTU sent just before it;
* the row above (y = 64r - 1, from x = 64n to 64n + 127) comes from the line
  buffer, which holds for each 64-sample column the bottom row of the CTU
  last coded in that column outside the bottom CTU row, or the row that a
  later reload wrote there;
* the above-left sample (x = 64n - 1, y = 64r - 1) comes from the line
  buffer's column n - 1 as it was before the CTU sent just before it wrote
  its own bottom row there.

Here n is ``ctu_x`` and r the CTU row. When every CTU since the last enable
or reload has been sent in raster order within a slice, these are exactly the
picture's neighbours, and the availability bits decide which of them are
used. After an enable LIRA holds no neighbour from before it. Whenever a CTU
marks a neighbour available that LIRA does not hold in this way, for example
after a jump back in the row or the first CTU after an enable in mid-picture,
the encoder core sends it with command 3 and a reload, which replaces all of
them with the picture's own samples and modes.

Dirty-region restart
--------------------

A dirty-region update codes a row again from CTU n on, with new source in
some of its CTUs. The encoder core sends CTU n with command 3, the entry
whose set the first coding of CTU n started from (entry n - 1 when the slice
ran on from CTU n - 1, 63 at a slice start), and its usual availability bits,
and then CTUs n + 1 onwards in raster order with command 0. Each of them must
give exactly the decisions and residuals of a first coding of that row, so
the neighbours of CTU n must be those of the picture: the left column and
left modes of CTU n - 1 of row r, and the bottom row of row r - 1 from
x = 64n - 1 to the right edge of the picture, which the line buffer no longer
holds once a later row was coded there. At n = 0 the set is that of the last
CTU of row r - 1, or of the wavefront entry, and the restart is possible only
while that entry has not been written again.

The reload rewrites the whole line buffer, so that it holds afterwards what
a first coding of the picture up to CTU n - 1 of row r would have left there.
Columns before n get row r's bottom row (y = 64r + 63), which the next row
needs, and columns from n on get row r - 1's (y = 64r - 1). The state of the
block after a reload is therefore the same whatever was coded before it.

A CTU with command 3 is sent on ``src_`` as its 768 source beats and then its
reload. The reload is one header beat, 12 left-column beats and 3A above-row
beats:

===============  =============================================================
Beat             Content
===============  =============================================================
0, bits 47:0     left modes: the mode of the CU at x = 64n - 8,
                 y = 64r + 8i in bits 6i + 5 to 6i, i = 0 to 7
0, bits 71:48    above-left samples at x = 64n - 1, y = 64r - 1: Y in bits
                 55:48, Cb in 63:56, Cr in 71:64
0, bits 79:72    A, the number of line-buffer beats per component
0, bits 127:80   zero, ignored
1 to 12          left column at x = 64n - 1: beat 1 + 4c + j holds rows
                 y = 64r + 16j + i of component c (Y 0, Cb 1, Cr 2) as
                 sample i
13 to 12 + 3A    line buffer: beat 13 + cA + k holds x = 16k + i of
                 component c as sample i, at y = 64r + 63 where x < 64n and
                 at y = 64r - 1 where x >= 64n
===============  =============================================================

The encoder core sends A = ceil(``PIC_WIDTH`` / 16), so that the reload
reaches the right edge of the picture. LIRA takes exactly 13 + 3A beats
whatever A is, and drops line-buffer beats with k of 240 or more. Line-buffer
words from A on keep their contents. Samples and
modes that lie outside the picture, or that the availability bits mark
unavailable, are sent with any value and are not used. A header mode above
34 is taken as DC (1) and raises no error. A reload in the bottom CTU row is
sent the same way.

A reload is expected after the 768 source beats of every CTU whose first CU
is coded from a candidate word with command 3, whatever its ``entry``, and
also where that word raises the ORDER error.

After the last source beat of every CTU, ``src_ready`` is 0 until LIRA has
read that CTU's first candidate word. With a reload it stays 0 until LIRA has
also finished every CTU sent before it, including the reads for their
residual words and their line-buffer writes. The reload then goes into the
line buffer, the left-column store and the left-mode store, and CTU n starts
when its last reload beat is in.

The ``src_`` and ``cand_`` streams are independent. The encoder core must
never make one of them wait for a transfer on the other, and must keep taking
``res_`` and ``dec_`` words while a reload waits, since the CTUs before it
can finish only when their residual words and decisions leave. The reload does not
change the checkpoints, and command 3 restores its entry exactly as command 2
does. A CTU with command 2 has no reload, so a restore without reload is
right only where the neighbours that LIRA keeps are the picture's, as for
the CTU at the start of a row in wavefront order.

The CU interval that ends at the first CU of a CTU with a reload is not
held to the CU interval limits, since that CU waits for the CTUs before it to
drain and for the reload. With ``res_ready`` and ``dec_ready`` at 1, its
``dec_`` transfer comes at most 800 ``clk`` cycles after the transfer of the
last reload beat. The interval from that CU to the next, and every later
one, is held to the limits as usual.

A reset or a disable during a reload drops it with the rest of the traffic,
as anywhere else. The encoder core then enables the block again and sends
the CTU with command 3, the same entry and its whole reload again. Since the
entries survive and the reload rewrites every neighbour, the result is that
of an uninterrupted restart.

Residual words
--------------

Each CU gives 16 residual words, in CU order. The coefficient arrays of the
winner's TBs are concatenated by component, Y, then Cb, then Cr. Within a
component the 8x8 split has one array and the 4x4 split has four, in z-order.
Each array is in raster order (x fastest), and the 192 coefficients are cut
into words of twelve, so a word can hold the end of one component and the
start of the next.

=========  ===========================================================
Bits       Field
=========  ===========================================================
119:0      coefficient j of the word in bits 10j + 9 to 10j, two's complement
123:120    word index in the CU, 0 to 15
124        split of the CU, 1 for four 4x4 TUs
125        last CU of its CTU
127:126    CU sequence number modulo 4, counted from enable
=========  ===========================================================

Decision word
-------------

=========  =======  =====================================================
Bits       Field    Meaning
=========  =======  =====================================================
5:0        mode     winning intra mode
6          split    1 for four 4x4 TUs
7          rdpcm    1 when implicit RDPCM applied (modes 10 and 26)
31:8       cost     the winner's cost in 1/256 bit
=========  =======  =====================================================

The residual and decision streams are independent: each is in CU order, and
the k-th decision belongs to the k-th group of 16 residual words. Neither
waits for the other beyond LIRA's internal buffering (128 residual words and
4 decisions and the output register; the output FIFO holds 131 words with
its output registers). With ``res_ready`` and ``dec_ready`` held at 1, the last
residual word of a CU leaves LIRA at most 180 ``clk`` cycles after the later
of the CU's ``dec_`` transfer and the last residual word of the CU before it.

APB registers
-------------

Registers are 32 bits at word addresses. ``pready`` is 1 in every access
outside reset, so every transfer takes two ``pclk`` cycles. All 12 address
bits are decoded. An access to any other address, unaligned ones included,
reads 0, writes nothing and returns ``pslverr`` = 1. Writes to the read-only
registers are ignored without an error.

=======  ===================  ====  ================================================
Offset   Name                 Type  Fields
=======  ===================  ====  ================================================
0x000    ``CTRL``             RW    [0] ENABLE
0x004    ``SLICE_QP``         RW    [5:0] slice QP, 0 to 51 (larger values count as 51)
0x008    ``PIC_WIDTH``        RW    [11:0] picture width in samples, a multiple of 8
0x00C    ``PIC_HEIGHT``       RW    [11:0] picture height in samples, a multiple of 8
0x010    ``STATUS``           RO    [0] ENABLED, [1] READY (init set built), [2] BUSY
0x014    ``ERROR``            W1C   [0] COUNT, [1] MODE, [2] ORDER, [3] CONFIG,
                                    [4] COMMAND
0x018    ``IRQ_ENABLE``       RW    [4:0] one enable per ``ERROR`` bit
0x01C    ``CU_COUNT``         RO    decisions issued since the last enable
0x020    ``SPS_TOOLS``        RO    fixed tool bits (see below)
0x024    ``ID``               RO    [7:0] 0x4C, [11:8] ``LANES``, [15:12] revision
0x028    ``CU_INTERVAL_MAX``  RO    [15:0] largest CU interval since the last
                                    enable, in ``clk`` cycles
=======  ===================  ====  ================================================

Bits outside the fields read 0, and writes to them are ignored.

``SLICE_QP``, ``PIC_WIDTH`` and ``PIC_HEIGHT`` are configuration. They read
back as written. The core uses ``SLICE_QP`` up to 51, and the picture size
must be a non-zero multiple of 8, at most 3840 by 4095. A write to
them while ``CTRL.ENABLE`` is 1 is ignored, sets ``ERROR.CONFIG`` and returns
``pslverr`` = 1. Reset values are ENABLE 0, ``SLICE_QP`` 32, ``PIC_WIDTH``
3840, ``PIC_HEIGHT`` 2160 and ``IRQ_ENABLE`` 0.

``SPS_TOOLS`` reads 0x0000_005B: bit 0 implicit RDPCM, bit 1 rotation, bit 3
single significance context, bit 4 persistent Rice adaptation, bit 6 intra
smoothing disabled; bit 2 (explicit RDPCM), bit 5 (bypass alignment) and bit 7
(extended precision) are 0.

The status seen on APB lags the core: ``STATUS`` by at most 3 ``pclk``
cycles, ``CU_COUNT`` and ``CU_INTERVAL_MAX`` by at most 10, and an error
reaches ``ERROR`` within 5.
A write to ``CTRL`` reaches the core within 3 ``clk`` cycles.

``STATUS.BUSY`` is 1 while a source beat, candidate word, CU, residual word
or decision is held inside the block. ``STATUS.READY`` is 0 while the core is
disabled or in reset. ``CU_COUNT`` keeps its value after
ENABLE falls and restarts from 0 at the next enable.

``irq`` is 1 while any ``ERROR`` bit with its enable set is 1. An error that
arrives in the same ``pclk`` cycle as a write of 1 to clear its bit leaves the
bit set, so no error is lost.

``ID`` bits 15:12 give the revision of the register map. It reads 1 in this
design. The revision before it (0) has no ``CU_INTERVAL_MAX``, and there an
access to 0x028 returns ``pslverr`` = 1 like any other unmapped address.

CU interval register
--------------------

``CU_INTERVAL_MAX`` lets software confirm the CU rate that the block has
sustained. A CU interval is the number of ``clk`` cycles between the ``dec_``
transfers of two consecutive CUs. The register holds the largest interval
since ENABLE last rose, in bits 15:0, and bits 31:16 read 0. It counts every
cycle between the two transfers, stalls included, so a ``dec_ready`` held at 0,
a source stream that runs dry or a restart all lengthen the interval in
which they fall. An interval of 65,535 cycles or more reads 0xFFFF.

The register is 0 from the rise of ENABLE until the second decision after it,
since the first decision only starts the first interval. The decision count
and the largest interval are taken in the same ``clk`` cycle, and both cross
to ``pclk`` in one snapshot, so every snapshot holds a matching pair. The two
APB reads are separate, though, and a new snapshot can land between them.
Software that needs a consistent pair reads ``CU_COUNT``, then
``CU_INTERVAL_MAX``, then ``CU_COUNT`` again. It repeats the three reads
while the two counts differ, and also while the count is 2 or more and the
maximum reads 0, which no single snapshot can hold. The largest interval
changes only at a decision, in the same cycle as the count, so equal counts
mean that the interval belongs to that count. The second rule covers an APB
reset between the reads, which clears the ``pclk`` copy until the next
snapshot returns the same count. The rule assumes that neither ENABLE rises
nor ``rst_n`` acts between the first and the third read, since the count
could then climb back to its old value. In traffic the count can move between
any two reads, because flat CUs are decided about every 45 ``clk`` cycles
and three reads take about 53, so software that reads during traffic bounds
its retries and reads again later. Once decisions stop, the first three
reads after the lag give a consistent pair.

Every interval counts, including the two that the CU interval limits leave
out: the one that ends at the first CU of a CTU with a reload, and the one
that ends at the first CU after a CTU with fewer than 16 CUs inside the
picture. To compare the block with the 400-cycle limit, software enables the
block, keeps ``src_`` and ``cand_`` valid and ``res_`` and ``dec_`` ready,
sends no restart, and uses a picture in which every CTU holds 16 CUs or
more, such as 3840 x 2160, whose bottom-row CTUs hold 48. It then reads the
register.

==============================  ==============================================
Event                           ``CU_INTERVAL_MAX``
==============================  ==============================================
ENABLE rises                    0, and the next decision starts the first
                                interval
``dec_`` transfer               the interval that it ends is taken into the
                                maximum, saturating at 0xFFFF
ENABLE falls, also mid-CU       keeps its value until ENABLE rises again; the
                                dropped CU ends no interval, but transfers
                                that complete before the core sees the fall
                                still count
restart (command 3)             no special case: the interval that ends at the
                                reloaded CTU's first CU counts, with the drain
                                and the reload in it
``rst_n`` alone                 reads 0 from the time the reset reaches
                                ``pclk`` until the core reports again, and the
                                core starts again from 0 (it sees ENABLE rise
                                if ENABLE is 1)
``presetn`` alone               reads 0 (its reset value) until the first
                                snapshot after the reset, which returns the
                                value that the core kept; ENABLE falls, so
                                the value then holds until the next enable
both resets                     0 until the next enable and its second
                                decision
==============================  ==============================================

An access in the first cycle after either reset ends completes normally: a
read of 0x028 returns the value of the table above, which is 0 until the
first snapshot arrives, and never ``pslverr``. That snapshot lands no
earlier than 3 ``pclk`` cycles after the APB side leaves reset, since the
request must cross to ``clk`` and its acknowledge back through two ``pclk``
flops, so a read in the first cycle after the reset reads 0. An ``rst_n``
reaches the ``pclk`` side through the core's reset synchronizer and a
two-stage synchronizer into ``pclk``, so a read that starts 4 ``pclk``
cycles or more after ``rst_n`` falls returns 0. An access whose setup phase
falls while ``presetn`` still holds the APB registers in reset waits with
``pready`` at 0 and then completes, a write taking effect, with the value and
the error that the register table gives for its address. ``CU_COUNT``
behaves the same way at each event, so the pair stays consistent across every
row of the table.

Errors
------

An error is counted and the block goes on in a defined way.

=========  ==========================================  ================================
Bit        Cause                                       What the block does
=========  ==========================================  ================================
COUNT      ``count`` is 0 or above ``LANES``           uses 1 or ``LANES``
MODE       a used mode slot holds a value above 34     uses DC (1) for that slot
ORDER      ``z_index`` is not the next CU expected     codes the expected CU and
                                                       expects the one after it
CONFIG     configuration written while enabled         keeps the old value
COMMAND    command 2 or 3 with ``entry`` 60, 61 or 62  takes entry 63, the init set
=========  ==========================================  ================================

Enable and disable
------------------

When ``CTRL.ENABLE`` rises, the core copies the configuration into its own
registers, builds the init set into entry 63, and then opens ``src_ready``
and ``cand_ready``. ``STATUS.READY`` shows that this is done. When ENABLE
falls, every CTU, CU and word in flight is dropped: both source banks, the
candidate queue, the counters, the output FIFO and the decision queue are
cleared, and ``res_valid`` and ``dec_valid`` fall. Checkpoint entries keep
their contents.

Resets
------

``rst_n`` resets the core domain alone and ``presetn`` the APB domain alone.
Each reset is synchronized to its own clock on both edges, and that
synchronized reset both resets the logic and closes the ports of its domain
(``src_ready``, ``cand_ready``, ``res_valid``, ``dec_valid``; ``pready``), so
a port changes only on a clock edge and never accepts a transfer while the
logic behind it is in reset. The synchronizer has two stages: the logic and
the ports enter reset at the second rising edge of their clock after the
reset input falls, and leave it at the second rising edge after it rises.
Transfers at the edges before that complete normally. Each reset must be held for at least 40 ns (4
``pclk`` cycles, 36 ``clk`` cycles), and its clock must run.

A core reset alone drops all traffic as a disable does, and the APB registers
keep their values. When it ends, the core sees ENABLE rise again if it is
set, and rebuilds the init set. An APB reset alone returns the registers to
their reset values, so ENABLE falls and the core drops its traffic. The core
ports close within 6 ``clk`` cycles of the second ``pclk`` rise after
``presetn`` falls. The two ends of every crossing are reset by either reset:
status, error events and the count snapshot in flight at a reset are
dropped, and neither side reports an event that the other did not send. After
a core reset alone, ``STATUS`` and ``CU_COUNT`` read 0 until the core reports
again.
