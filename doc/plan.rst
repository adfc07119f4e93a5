LIRA block plan
===============

LIRA decides the intra prediction mode and the transform split of each 8x8
coding unit (CU) of a 4:4:4, 8-bit screen-content stream that is coded
losslessly (``cu_transquant_bypass_flag`` = 1). The pre-search sends up to
``LANES`` candidate modes for a CU. Each lane predicts the CU with one
candidate, forms the residual, and counts the exact CABAC cost of the CU twice,
once as one 8x8 transform unit (TU) and once as four 4x4 TUs. A compare tree
picks the cheapest of the ``2 x LANES`` results. The winner's context set
becomes every lane's starting set for the next CU, and the winner's residual
and decision go to the entropy coder.

Reconstructed samples equal source samples in lossless coding, so the
prediction of one CU never waits for the decision of the previous one. Only
the context set, the Rice statistics and the most probable mode (MPM)
neighbours carry from one CU to the next.

The block is one flat design, ``lira``, in ASAP7. The core clock ``clk`` runs
at 891 MHz (1122 ps) and the APB clock ``pclk`` at 100 MHz. Syntax and
processes follow ITU-T H.265 with the range extensions: clause 9.3 for CABAC,
clause 8.4.4.2 for intra sample prediction and clause 8.6.8 for the residual
modification of bypass-coded blocks. This document and the Python reference
model in ``model/`` define every rule and table that the RTL implements. The
ports and registers are specified in the interface document.

Coding choices
--------------

=============================  =================================================
Item                           Choice
=============================  =================================================
CU                             8x8, ``part_mode`` PART_2Nx2N, chroma mode 4
                               (derived from luma), I slice
Transform tree                 ``max_transform_hierarchy_depth_intra`` = 1, so a
                               CU is one 8x8 TU or four 4x4 TUs
Chroma format                  4:4:4, so each TU holds a Y, a Cb and a Cr block
                               of the same size
SPS range-extension tools      ``implicit_rdpcm_enabled_flag`` = 1,
                               ``transform_skip_rotation_enabled_flag`` = 1,
                               ``transform_skip_context_enabled_flag`` = 1,
                               ``persistent_rice_adaptation_enabled_flag`` = 1,
                               ``intra_smoothing_disabled_flag`` = 1,
                               ``cabac_bypass_alignment_enabled_flag`` = 0,
                               ``extended_precision_processing_flag`` = 0
Other tools                    no sign data hiding (it is off for bypass CUs),
                               no cross-component prediction, no
                               ``cu_qp_delta``, no chroma QP offsets,
                               ``constrained_intra_pred_flag`` = 0
Context initialization         from ``SLICE_QP`` (APB), initType 0
Bit cost                       sum of a cost in 1/256 bit for every
                               context-coded bin, looked up by the context state
                               and whether the bin equals the MPS, plus 256 for
                               every bypass bin; 24-bit unsigned
Winner                         least cost; on a tie the lower candidate slot,
                               then the 8x8 split before the 4x4 split
=============================  =================================================

The SPS tool bits are fixed in this block. They are listed in the
``SPS_TOOLS`` status register so that the encoder core can check that its
headers agree.

Coded syntax of a CU
--------------------

Both counters of a lane count the whole CU, header included, so the two
splits and the lanes are compared on the same terms. The bins are counted in
this order. A name in brackets is a context index of the context set below.

#. ``cu_transquant_bypass_flag`` = 1, one bin [``CTX_BYPASS``].
#. ``part_mode`` = PART_2Nx2N, one bin of value 1 [``CTX_PART``].
#. ``prev_intra_luma_pred_flag``, one bin [``CTX_PREV_INTRA``], whose value is
   1 when the candidate mode is in the MPM list.
#. ``mpm_idx`` (truncated Rice, cMax 2, bypass: 1 bin for index 0, 2 bins for
   1 and 2) when the flag is 1, else ``rem_intra_luma_pred_mode`` (5 bypass
   bins).
#. ``intra_chroma_pred_mode`` = 4, one bin of value 0 [``CTX_CHROMA_MODE``].
#. ``split_transform_flag``, one bin [``CTX_SPLIT``]: 0 for the 8x8 split, 1
   for the 4x4 split.
#. ``cbf_cb`` and ``cbf_cr`` at depth 0 [``CTX_CBF_CHROMA0``]. In the 4x4
   split each is 1 when any of the four 4x4 blocks of that component has a
   non-zero coefficient.
#. The 8x8 split: ``cbf_luma`` [``CTX_CBF_LUMA0``], then the residual of Y,
   Cb and Cr, each only when its cbf is 1.
#. The 4x4 split, for each TU k = 0 to 3 in z-order: ``cbf_cb`` when the
   depth-0 ``cbf_cb`` is 1 and ``cbf_cr`` when the depth-0 ``cbf_cr`` is 1
   [``CTX_CBF_CHROMA1``], ``cbf_luma`` [``CTX_CBF_LUMA1``], then the residual
   of Y, Cb and Cr of TU k, each only when its cbf is 1.

This is the bitstream order. A counter may take the bins in another order as
long as every context sees its own bins in this order, since a bin's cost
depends only on the state of its own context. Luma and chroma use disjoint
contexts and separate StatCoeff values. A counter therefore takes each TB as
soon as it is written: the header bins, the luma bins TU by TU, the chroma
residuals in bitstream order, and last the cbf flags of Cb and Cr, which need
every chroma block. ``prev_intra_luma_pred_flag`` is taken last of the header,
because it waits for the previous winner's mode. The cost and the final
context set are the same as in bitstream order, and a counter starts on the
luma blocks of the next CU while its chroma blocks are still being written.

The MPM list follows clause 8.4.2. The left neighbour mode A is that of the CU
at (x - 1, y), and the above mode B that of the CU at (x, y - 1). A neighbour
that is outside the picture, in an unavailable CTU or not yet coded gives DC
(1). The above neighbour also gives DC when it lies in the CTU row above, as
the standard says. In z-order the left CU is the one just decided whenever
the CU's z-index is odd, so every bit counter derives the flag, the index and
the bypass length itself, once the winner's mode has arrived with the
broadcast.

=======================  ======================================================
Case                     MPM list
=======================  ======================================================
A = B, A < 2             planar (0), DC (1), vertical (26)
A = B, A >= 2            A, 2 + ((A + 29) mod 32), 2 + ((A - 2 + 1) mod 32)
A != B                   A, B, then the first of planar, DC, 26 that is
                         neither A nor B
=======================  ======================================================

Residual coding
---------------

Each transform block (TB) is coded by ``residual_coding`` of clause 7.3.8.11
with ``transform_skip_flag`` absent, ``explicit_rdpcm_flag`` absent and
``cu_transquant_bypass_flag`` = 1. The coefficient array of a TB is the
residual after implicit RDPCM and, for a 4x4 TB, after rotation (see
Prediction and residual). In this block:

* The scan order follows the intra mode for every TB, since all TBs are 4x4
  or 8x8 and the format is 4:4:4: modes 6 to 14 use the vertical scan
  (scanIdx 2), modes 22 to 30 the horizontal scan (scanIdx 1), and all others
  the up-right diagonal scan (scanIdx 0). With the vertical scan the coded
  last-position x and y are swapped. The 8x8 TB is scanned by 4x4 sub-blocks,
  whose order uses the same scan on the 2x2 grid.
* ``last_sig_coeff_x_prefix`` and ``last_sig_coeff_y_prefix`` are truncated
  unary with cMax = 2 * log2(size) - 1. Bin i uses context offset + (i >>
  shift): offset 3 and shift 1 for an 8x8 luma TB, offset 0 and shift 0 for a
  4x4 luma TB, offset 15 and shift 1 for an 8x8 chroma TB, offset 15 and shift
  0 for a 4x4 chroma TB. A prefix of 4 or 5 adds 1 bypass suffix bin.
* ``coded_sub_block_flag`` (8x8 TBs only) is coded for every sub-block
  between the last one and the DC one, exclusive. Its context is 1 when the
  sub-block to the right or below has its flag set, else 0, plus 2 for
  chroma.
* ``sig_coeff_flag`` has a single context for luma and one for chroma
  (``transform_skip_context_enabled_flag``). It is coded for every position of
  a coded sub-block below the last position, except that the DC position of a
  sub-block whose flag was coded as 1 is inferred as 1 when every other
  position of it is 0. The flag of the last position is inferred.
* ``coeff_abs_level_greater1_flag`` is coded for the first 8 non-zero
  coefficients of a sub-block in reverse scan order. ctxSet is 0 for the
  sub-block with index 0 and for chroma, else 2, plus 1 when the last
  greater1 flag of 1 was coded in the last earlier sub-block of the same TB
  that coded greater1 flags. The greater1 context starts at 1 in each sub-block,
  becomes 0 after a flag of 1 and then stays 0, and otherwise counts up to 3.
  The context index is ctxSet * 4 + greater1 context, plus 16 for chroma.
* ``coeff_abs_level_greater2_flag`` is coded for the first coefficient of the
  sub-block with a greater1 flag of 1. Its context is ctxSet, plus 4 for
  chroma.
* One ``coeff_sign_flag`` bypass bin per non-zero coefficient (sign data
  hiding is off).
* ``coeff_abs_level_remaining`` is coded in reverse scan order, all in bypass
  bins, with the value level - base. For the n-th non-zero coefficient of a
  sub-block (n = 0 first in reverse scan) it is coded as follows.

  ==========================================  ==========  ===================
  Coefficient                                 Base level  Coded when
  ==========================================  ==========  ===================
  n < 8, greater1 flag 0                      1           never
  n < 8, first greater1 flag of 1             3           greater2 flag is 1
  n < 8, a later greater1 flag of 1           2           always
  n >= 8                                      1           always
  ==========================================  ==========  ===================

Rice parameter and StatCoeff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every TB of a bypass CU has sbType = 3 for luma and sbType = 1 for chroma, so
only ``StatCoeff[3]`` and ``StatCoeff[1]`` can change. The other two stay 0
and are not stored. Both are part of the context set and carry from CU to CU
with it. ``StatCoeff`` is held in 6 bits: with 8-bit samples a remaining value
is at most 509, so the increase stops at 32.

At the start of each sub-block, cRiceParam = StatCoeff[sbType] / 4.
For the first ``coeff_abs_level_remaining`` of a sub-block with value v:
StatCoeff increases by 1 when v >= (3 << (StatCoeff / 4)), and decreases by 1
when 2 * v < (1 << (StatCoeff / 4)) and StatCoeff > 0. After each
``coeff_abs_level_remaining`` with level L (base level plus v), cRiceParam
becomes cRiceParam + 1 when L > 3 * (1 << cRiceParam). With persistent Rice
adaptation on, the standard sets no ceiling of 4 here. With 8-bit samples
cRiceParam still stays at 8 or below, so 4 bits hold it.

The length of ``coeff_abs_level_remaining`` v with Rice parameter k is
(v >> k) + 1 + k when v < (4 << k). Otherwise it is 4 plus the length of the
k-th order Exp-Golomb code, with order k + 1, of v - (4 << k): with u = v - (4
<< k) and order m = k + 1, the length is 2 * q + 1 + m, where q is the
smallest count for which u < (1 << (q + m + 1)) - (1 << m).

Context set
-----------

The context set holds every context that the CU syntax above can touch, 63
states of 7 bits each ({valMps, pStateIdx}), and ``StatCoeff[1]`` and
``StatCoeff[3]`` of 6 bits each: 453 bits. In the set, state k lies in bits
7k + 6 to 7k, StatCoeff[1] in bits 446 to 441 and StatCoeff[3] in bits 452 to
447. A checkpoint entry spreads the set over the four macros, 114 bits in the
low end of each macro's 256-bit word (set bits 114k + 113 to 114k in macro
k), and the rest of each word is zero.

=====  ================================  =============  ========================
Index  Syntax element                    ctxInc         initValue (initType 0)
=====  ================================  =============  ========================
0      cu_transquant_bypass_flag         0              154
1      part_mode                         0              184
2      prev_intra_luma_pred_flag         0              184
3      intra_chroma_pred_mode            0              63
4      split_transform_flag              2 (8x8 TU)     138
5      cbf_luma, depth 0                 1              141
6      cbf_luma, depth 1                 0              111
7      cbf_cb and cbf_cr, depth 0        0              94
8      cbf_cb and cbf_cr, depth 1        1              138
9-14   last_sig_coeff_x_prefix, luma     0-5            110 110 124 125 140 153
15-17  last_sig_coeff_x_prefix, chroma   15-17          108 123 63
18-23  last_sig_coeff_y_prefix, luma     0-5            110 110 124 125 140 153
24-26  last_sig_coeff_y_prefix, chroma   15-17          108 123 63
27-30  coded_sub_block_flag              0-3            91 171 134 141
31     sig_coeff_flag, luma              42             141
32     sig_coeff_flag, chroma            16 (+27)       111
33-48  greater1, luma                    0-15           140 92 137 138 140 152
                                                        138 139 153 74 149 92
                                                        139 107 122 152
49-56  greater1, chroma                  16-23          140 179 166 182 140 227
                                                        122 197
57-60  greater2, luma                    0-3            138 153 136 167
61-62  greater2, chroma                  4-5            152 152
=====  ================================  =============  ========================

Initialization follows clause 9.3.2.2 with SliceQpY = ``SLICE_QP`` clipped to
0 to 51: m = (initValue >> 4) * 5 - 45, n = ((initValue & 15) << 3) - 16,
pre = clip(1, 126, ((m * qp) >> 4) + n), valMps = pre > 63, pStateIdx =
valMps ? pre - 64 : 63 - pre. Both StatCoeff values start at 0. The state
transitions after a bin are those of clause 9.3.4.3.2 (transIdxMps,
transIdxLps, and the MPS flips after an LPS in state 0).

Cost table
----------

A context-coded bin in state s costs round(256 * -log2(p)), where p is 1 -
pLPS(s) for the MPS and pLPS(s) for the LPS, and pLPS(s) = 0.5 * a^s with a
= (0.01875 / 0.5)^(1/63), the probability model from which the standard's
tables were built. ``model/cost_table.py`` computes the 63 x 2 entries and
writes ``rtl/lira_cost_rom.sv``; the generated file says so. No entry
exceeds 1,500, so a CU costs at most about 1.3 million, well inside 24 bits.

Prediction and residual
-----------------------

The reference samples of a TB are those of clause 8.4.4.2.2: 2N above
(x = -1 to 2N - 1 at y = -1, the corner first) and 2N to the left (x = -1,
y = 0 to 2N - 1), taken from the source picture, because reconstructed
samples equal the source. A sample is available when it lies inside the
picture, in the current CTU or in a CTU whose availability bit is set, and
precedes the TB in coding order. Unavailable samples are substituted as the
clause says, and 128 is used when none is available. There is no reference
filtering (``intra_smoothing_disabled_flag``), and the DC and angular boundary
filters are off (``disableIntraBoundaryFilter`` is 1 because implicit RDPCM
is on and the CU is bypass-coded). Planar, DC and the angular modes 2 to 34
then follow clauses 8.4.4.2.5 and 8.4.4.2.6 for every component, since chroma
uses the luma mode in 4:4:4.

Availability is settled per region of 4 samples. For the CU at (x0, y0) the
regions are left, below-left, above-left, above and above-right. For the 4x4
TBs of the split, the regions inside the CU are available when the TB that
holds them precedes in z-order, the below-left of TB 1 and TB 3 and the
above-right of TB 3 are never available, and the others are the CU's own
regions.

The residual r = source - prediction is modified in this order, the inverse of
the decoder's order in clause 8.6.2:

#. Implicit RDPCM for modes 10 and 26: for mode 10, d[x][y] = r[x][y] -
   r[x - 1][y] for x > 0; for mode 26, d[x][y] = r[x][y] - r[x][y - 1] for
   y > 0; the first column or row is kept. Values lie in -510 to 510.
#. Rotation of every 4x4 TB: c[x][y] = d[3 - x][3 - y].

c is the coefficient array that is coded, and it is also what ``res_data``
carries. The RDPCM flag of the decision is 1 for modes 10 and 26.

Decision
--------

The cost of a split is the sum over the bins listed above. A lane takes the
cheaper of its two splits (the 8x8 one on a tie). Across lanes the least cost
wins, and on a tie the lower candidate slot. Lanes from slot ``count`` up are
idle for that CU and never win.

A bit counter stops early once its running cost is strictly greater than the
least final cost of a counter that has already finished in the same CU.
Costs only grow, so the winner and the tie rule are unchanged, and a CU takes
as long as its cheap candidates.

The winner's context set, after all the bins of the winning split, is the
starting set of the next CU, unless the next CU starts a CTU with an init or
restore command (see the interface document). The set committed after the
last CU of a CTU is written to checkpoint entry ``ctu_x``. Entry 63 holds the
init set, built from ``SLICE_QP`` each time the block is enabled.

Units
-----

=========================  =====================================================
Unit                       Job
=========================  =====================================================
``lira_src_writer``        writes each ``src_`` beat into the fill bank of the
                           source buffer (bank x 3 + component, address row x 4
                           + beat in row) and releases a bank when the sequencer
                           says its CTU is done
``lira_sequencer``         takes candidate words, checks and cleans them, tracks
                           the expected CU in z-order, works out availability
                           and the MPM neighbours from its mode map, issues each
                           CU to the lanes, the reference builder and the hub,
                           and owns enable, abort and the configuration copy
``lira_ref_builder``       reads the source buffer, the line buffer and its
                           left-column store, and hands one component of a CU
                           at a time (``block_t``) to the lanes and, after the
                           decision, to the residual generator
``lira_lane`` (x LANES)    one candidate: two front ends (predictor and
                           residual, one per split), two coefficient stores, two
                           binarizers, two bit counters and a compare stage
``lira_context_hub``       final compare, best finished cost for early stopping,
                           start sets, checkpoints and the init set
``lira_residual_gen``      recomputes the winner's coefficients and packs them
                           into residual words
``lira_out_fifo``,         residual words to ``res_`` and decisions to ``dec_``
``lira_dec_queue``
``lira_apb_regs``,         registers on ``pclk`` and every crossing between the
``lira_cdc``               two clocks
=========================  =====================================================

Front end
~~~~~~~~~

The reference builder has three lane readers, one per component, so a CU's
Y, Cb and Cr blocks go out side by side, and one residual reader that takes
the components in turn. A block holds the 8x8 source samples, the raw
reference samples above (x = -1 to 15) and to the left (y = 0 to 15), and the
five availability bits. Each lane's front end builds the reference array of
the 8x8 TB or of one 4x4 TB from it, substitutes, predicts 8 samples a cycle
(a row, or a column for the horizontal modes 2 to 17), subtracts, applies
RDPCM and rotation, and writes one line of coefficients a cycle into its
coefficient store.

The left column of a CU at cx = 0 lies in the previous CTU, whose bank may
already be refilled. The lane readers therefore keep its column x = 63 in a
left-column store (64 rows by 3 components), filled from the cx = 7 CUs. The
lane bus runs at most 6 CUs ahead of the residual reader, since the closest
pair of CUs where a cx = 7 CU rewrites rows that a cx = 0 CU still needs is 7
CUs apart. CU (7, 3) rewrites row 31 before CU (0, 4) takes it as its
above-left corner, so row 31 is saved first. The line-buffer copy of a CTU's
row 63 runs before its bank is released, after its last residual read or, at
the right edge of the picture, once its top row has been read (see
Memories). It saves the sample at x = 64(n + 1) - 1 of the row above, which
the next CTU needs as its above-left corner, and writes that word last.

Reload
~~~~~~

A CTU with command 3 brings its neighbours after its source (see the
interface document, Dirty-region restart): a header with the left modes, the
three above-left samples and the line-buffer length A, 12 left-column beats
and 3A line-buffer beats, which rewrite the whole line buffer. The reload is written straight into the stores that the
front end reads, and it must not meet any reader there, so it waits until the
block holds nothing but the reloaded CTU.

#. The sequencer keeps one flag per CTU that it has decoded, set when the
   CTU's first candidate word has command 3. The CTUs are counted in the same
   order by the sequencer and by the source writer, so the writer finds the
   flag of the CTU that it has just filled by its count.
#. After every CTU's 768th beat the source writer closes ``src_ready`` until
   the sequencer has decoded that CTU. Without a reload the bank counts as full
   at once, as before. With a reload the writer waits until the reference
   builder has finished every earlier CTU (its residual reads and its
   line-buffer copy), and then takes the reload beats. The bank counts as full
   only after the last reload beat, so the lane readers, which start a CTU
   only on a full bank, cannot read a store before the reload has written it.
#. The header's modes go to the sequencer's left-column mode store, with
   their decided flags set. The sequencer clears those flags when it decodes
   a CTU with a reload, so its CUs at cx = 0 wait for the header.
#. The header's above-left samples go to the corner register that the
   line-buffer copy uses for the CTU that follows it, and the reloaded CTU
   reads its corner from that register, as if the CTU before it had been CTU
   n - 1 of its row. Line-buffer word 4n - 1 is left as it is, since it holds
   the bottom row of CTU n - 1 of row r that the next row needs.
#. Each left-column beat writes 16 rows of one component into the
   left-column store, and the beat with rows 16 to 31 also sets the saved
   row 31.
#. Line-buffer beat k of component c writes word k of that component's line
   buffer. Words from 240 on are dropped, and the writer takes exactly 3A
   beats whatever A is.
#. A header mode above 34 is stored as DC (1).

Some details follow from these rules. The sequencer numbers its CTUs with a
4-bit count from enable and keeps the reload flag of each under that number.
The source writer asks by its own count and gets the answer a cycle later,
which is early enough because it asks only after a CTU's 768 beats. The
sequencer can be at most nine CTUs ahead, since it stops when the reference
builder holds 8 CUs that the residual reader has not taken. The writer waits
for every earlier CTU by comparing its count with the reference builder's
count of finished CTUs, and takes A from its registered header beat, so
``src_data`` keeps its single port register. Reload beats leave the writer's
beat register with their target decoded (header, left-column group or
line-buffer word), and the bank counts as full one cycle after the last of
them is accepted, in the cycle that writes it.

In the sequencer a reloaded CTU never takes a left mode from the CTU decoded
before it. Decisions of that CTU's column 7 no longer write the left-mode
store, and its CU at (0, 0) does not treat the previous CU as its left
neighbour. The header is written only while the sequencer still holds the
reloaded CTU. It can have moved on only when the left CTU is unavailable, and
then the modes are not used. The reference builder marks the reloaded CTU as
linked to the corner register, so that its CU at (0, 0) reads the header's
corner whatever CTU came before it.

The CTUs after the reloaded one need nothing else. Their row above comes
from the words that the reload wrote, their above-left corner from the usual
copy of the CTU before them (in the bottom CTU row, where nothing is copied,
straight from word 4n + 3, which holds row r - 1 there), and their left
neighbours from the CTU before them, as in raster order. The next row finds
row r's bottom row in every column, from the reload before n and from the
copies from n on.

A restart costs the drain of the CTUs in flight, 13 + 3A beats (733 at
3840 samples), and the first CU's fill and count. The CU interval that ends
at the first CU of a reloaded CTU is therefore left out of the limits.

An ``entry`` of 60 to 62 in command 2 or 3 names no checkpoint. The hub then
reads entry 63 and reports the COMMAND error. The first CU after enable takes
the init set only when its command is continue, so a restart that a reset
or a disable cut short can be sent again with the same entry.

Counting path
~~~~~~~~~~~~~

Each split of each lane holds one whole CU of coefficient magnitudes (192 of
9 bits), one slot per TB, so the front end never waits for a slow lane and
early stopping pays off. A slot of CU n + 1 is written once the binarizer has
released that slot of CU n. A counter that stops early drops the rest of its
CU and releases its slots as they fill.

The binarizer plans each TB from its non-zero map, finds the last position,
and expands it sub-block by sub-block into context-coded bins (index and
value, one a cycle), bypass counts and remaining-level tokens, which travel on
their own path so that they never take a bin cycle. The bit counter reads the
bin's state (with a bypass when the previous bin used the same context),
updates it and writes it back in one cycle, and adds the cost a stage later.
The remaining-level tokens go through a StatCoeff and Rice stage and a length
stage into the same 24-bit sum. A CU whose data is already written takes its
bins plus 4 cycles (8x8 split) or 5 (4x4 split).

Decision and broadcast
~~~~~~~~~~~~~~~~~~~~~~

Once both counters of a lane are done, its compare stage keeps the cheaper
split and the cheaper of its own choice and its outer neighbour's. With three
lanes, lane 0 passes to lane 1, and the hub compares lane 1's choice with
lane 2's. The hub registers the winner, and the start set reaches every lane
through one repeater register, 2 cycles after the compare for a continue and
about 3 more for an init or restore, which reads the checkpoint first. The
best finished cost goes through the same repeater, so a counter sees it
cleared in the cycle of its start.

Throughput
----------

A 2160p30 4:4:4 picture holds 3840 x 2160 / 64 = 129,600 CUs, so the stream
brings 3,888,000 CUs a second and LIRA has 891 / 3.888 = 229 ``clk`` cycles
for each. We plan for 192 cycles a CU on average over the screen-content
workload, which leaves 16% for stalls at the encoder core, and for at most 400
cycles in any CU.

The CU interval is the number of ``clk`` cycles between the ``dec_`` transfers
of two consecutive CUs, with inputs always valid and outputs always ready.
Two intervals are left out of the limits: the one that ends at the first CU
of a CTU with a reload (see Reload), and the one that ends at the first CU of
a CTU that follows a CTU with fewer than 16 CUs inside the picture, such as
the last CTU of a row in a picture whose width is not a multiple of 64, since
so short a CTU cannot hide the next CTU's 768 source beats.
The workload is the testbench's workload case: CTUs 0 to 3 of CTU rows 0 and
1 of a 3840 x 2160 picture at QP 32, 512 CUs of flat fills and gradients,
text, sharp-edged graphics and at least 15% camera-like noise. The testbench
prints two figures.

=====================================  ==========================  =========
Figure                                 Run                         Limit
=====================================  ==========================  =========
``FIGURE cu_interval_mean X``          workload, mean over every   192
                                       pair of consecutive CUs
``FIGURE cu_interval_max X``           every run without stalls,   400
                                       largest interval
=====================================  ==========================  =========

Worst CU
~~~~~~~~

A bit counter takes one context-coded bin a cycle and sums the bypass bins
beside them, so its time is its count of context-coded bins. The worst CU has
every cbf set, and every TB has its last coefficient at the last scan position
and no zero coefficient. The table counts the syntax above for that CU.

============================================  ===================  ===================
Context-coded bins                            4x4 split            8x8 split
============================================  ===================  ===================
CU syntax up to ``split_transform_flag``      5                    5
cbf at depth 0                                2 (Cb, Cr)           3 (Cb, Cr, luma)
cbf at depth 1, Cb, Cr and luma of each TU    12                   0
``last_sig_coeff`` prefixes, x and y          3 + 3                5 + 5
``coded_sub_block_flag``                      0                    2
``sig_coeff_flag``                            15                   15 + 3 x 16 = 63
greater1 flags                                8                    4 x 8 = 32
greater2 flags                                1                    4
bins of one TB                                30                   111
TBs in the CU                                 12                   3
total                                         5 + 14 + 360 = 379   5 + 3 + 333 = 341
============================================  ===================  ===================

The 400-cycle limit therefore leaves 400 - 379 = 21 cycles for the compare
chain, the broadcast and the counter restart, and we plan 9.

=================================================================  ======
Step                                                               Cycles
=================================================================  ======
each lane keeps its cheaper split                                  1
chain compare in lanes 1 and 2                                     1
final compare in the hub                                           1
hub register and repeater stage                                    2
counter restart (MPM flag and index or remainder, first contexts)  4
total                                                              9
=================================================================  ======

The worst CU then takes 379 + 9 = 388 cycles when the next CU is already
waiting in the lanes as the broadcast lands. A binarizer whose counter was
stopped takes the next CU only after it has dropped the rest of the stopped
one. After a CU whose counters stopped in its last few cycles, as when its 8x8
split wins while 4x4 counters still run, the worst CU therefore takes up to
390 cycles, 10 under the limit. The sequencer issues a CU only once its
neighbour modes are known, and only the left neighbour may be the CU still
being decided. A CU right below the CU before it therefore goes to the lanes
after that CU's decision, and takes up to 399 cycles. This occurs only in a
CTU at the right edge of the picture with an odd number of CU columns (z-index
46 after 44 in a picture 88 samples wide, or every CU but the first of a CTU
in a picture 8 samples wide).

Mean interval
~~~~~~~~~~~~~

Early stopping ends a CU soon after its cheapest split has finished, because
every other counter stops as soon as its running cost passes that final cost.
The front end streams the next CU at 8 samples a cycle for each split, 192
samples in 24 cycles, into TB buffers that hold a whole CU for each split, so
the next CU is waiting in the lanes when the broadcast lands. A CU thus takes
about as long as the counting of its cheapest splits plus 9 cycles. It never
takes less than the reads of its samples from the source buffer, 24 to 78
cycles and 43 on average (see below), which set the pace of flat CUs.

The plan's estimate per content class is given below, over an assumed mix
with noise at its minimum share of 15%. The workload run measures the real
figure.

=================================  ==============  =====
Class                              Cycles a CU     Share
=================================  ==============  =====
flat fills and gradients           about 45        35%
text on flat backgrounds           100 to 150      25%
sharp-edged graphics               100 to 150      25%
camera-like noise                  about 390       15%
mix                                about 137
=================================  ==============  =====

The mix works out as 0.35 x 45 + 0.50 x 125 + 0.15 x 390 = 137 cycles. Noise
dominates the mean. The other three classes average about 92 cycles, so the
192-cycle target holds while noise stays under (192 - 92) / (390 - 92), about
a third of the CUs.

Source-buffer reads
~~~~~~~~~~~~~~~~~~~

Each source macro holds one component of one bank and has a single port.
The reference builder has two readers, one that feeds the lanes in CU order
and one that follows for the residual generator with the decided CUs. Each
reader takes the components one after the other and issues one read a cycle.
The two readers run in parallel and alternate only on a macro that both
want. A row of a CU is 8 samples at a multiple of 8, so it lies within one
16-sample word, and one component needs these reads.

===============================================================  =========
Words of one component                                           Reads
===============================================================  =========
the 8 rows of the CU                                             8
the row above, x0 - 1 to x0 + 15, where available                0 to 2
left column, where x0 - 1 lies in the word to the left           8
below-left column, where x0 - 1 lies in the word to the left     8
and the samples are available
one component                                                    8 to 26
one CU, three components                                         24 to 78
===============================================================  =========

The left column lies in the word to the left for the CUs at an even column
inside the CTU (x0 = 16, 32 or 48). At the CTU's left edge it comes from the
left-column store, which holds x = 63 of the CTU before, and for a CU in the
top row of a CTU the row above comes from the line buffer. Over an interior
CTU a component averages 14.3 reads, so a reader needs about 43 cycles a CU.
That is the floor for flat CUs, above the front end's 24 cycles. The source
writer fills the other bank and needs 768 beats a CTU, 12 a CU on average.

Memories
--------

Every macro sits behind its wrapper (``lira_sram_256x128``,
``lira_sram_64x256``, ``lira_rf_128x64``). The labels are those of the
floorplan.

==================  =====================  =====  =========================  =============
Memory              Macro                  Count  Labels                     Size (um)
==================  =====================  =====  =========================  =============
source buffer       fakeram_256x128        6      S0y S0cb S0cr S1y S1cb     16.72 x 84.0
                                                  S1cr
line buffer         fakeram_256x128        3      Ly Lcb Lcr                 16.72 x 84.0
checkpoints         fakeram7_64x256        4      K0 K1 K2 K3                33.25 x 46.8
output FIFO         fakeregfile_128x64     2      F0 F1                      8.36 x 33.6
==================  =====================  =====  =========================  =============

The macros take 9 x 1,404.5 + 4 x 1,556.1 + 2 x 280.9 = 19,430 um2.

Address maps
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Memory
     - Address
     - Word
   * - source bank
     - row x 4 + beat in row, row 0 to 63, beat x / 16
     - one ``src_`` beat as received, sample i in bits 8i + 7 to 8i
   * - line buffer
     - x / 16, 0 to 239 at 3840 samples
     - 16 samples of row 63 of a CTU, in the same layout
   * - checkpoint
     - ``ctu_x`` from 0 to 59, and 63 for the init set
     - set bits 114k + 113 to 114k in bits 113 to 0 of Kk
   * - output FIFO
     - 7-bit write and read pointers, shared by F0 and F1
     - one residual word, bits 63:0 in F0 and 127:64 in F1

A CTU component is 64 rows of four beats, 256 words, so the source writer
only counts beats. Beat k of a CTU goes to component k / 256 at address k mod
256.

Each component's line buffer is written with row 63 of a CTU before the
bank is released, and as a whole by a reload (see Reload). CTUs in the bottom
row are not copied. The copy replaces word 4n + 3 under CTU n, and with it
the sample at x = 64n + 63 that CTU n + 1 still needs as its above-left
reference. The copy therefore saves that one sample per component in a
register first and rewrites that word last.

A CTU that lies right below or below-left of the CTU sent just before it
(the same ``ctu_x`` or one less, after a CTU outside the bottom row) reads in
its top row the words that the earlier CTU's copy writes, so the lane readers
take none of its CUs until that copy is made. In raster order this happens
only at the start of a row in a picture one or two CTUs wide, where the CTU
before is the last of its row. The last CTU of every row is therefore copied
as soon as the residual reader has read one of its CUs at z = 21 or later.
Every CU of a CTU's top row lies at z = 21 or below, so both readers are past
every read of the old words by then, and no CTU to the right needs the old
corner. The next row's first CU then overlaps the tail of the CTU above it,
as any other CU does. For example, in a picture 64 samples wide the lane
readers can start CTU (0, 1) once the residual reader has finished 58 of the
64 CUs of CTU (0, 0), and the copy was made after the 22nd. The CTU is done,
and its bank released, after its last residual read.

Every other CTU is copied after the residual reader has read its last CU,
because the CTU to its right may take its above-left corner straight from
word 4n + 3. Its lane readers can reach their first CU while the CTU before
still has up to six CUs to read, and they then read the word before the copy
has rewritten it.

The set is spread over K0 to K3, a quarter in each (see Context set), so every
macro takes part in every save and restore. The upper 142 bits of each word
are tied low and their outputs left open. The set is smaller than the 1,024
bits that the memories were sized for, because an intra 8x8 CU in lossless
coding touches only 63 contexts. A checkpoint is written once per CTU and
read once per init, restore or reload command.
Entries 60 to 62 are never written.

The output FIFO holds 128 words, eight CUs of 16. F0 and F1 stand side by
side and share their addresses and enables, so a word is written and read in
one cycle.

Clocks, resets and modes
------------------------

==========  ==============  =========  ========  ====================================
Clock       Pin             func       shift     Domain
==========  ==============  =========  ========  ====================================
``clk``     south edge      1.122 ns   10 ns     everything but the APB registers
``pclk``    west edge       10 ns      10 ns     APB registers and their synchronizers
==========  ==============  =========  ========  ====================================

The two clocks are asynchronous. In ``func`` both ``test_mode`` and
``scan_en`` are 0. In ``shift`` both are 1 and both clocks run at 100 MHz.

Resets
~~~~~~

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes a
reset synchronizer (``lira_reset_sync``) in its own domain that synchronizes
both edges with two stages, so the logic and the ports enter and leave reset
on a clock edge. The synchronized reset clears the domain's registers
synchronously and closes its ports: ``src_ready``, ``cand_ready``,
``res_valid`` and ``dec_valid`` on ``clk``, and ``pready`` on ``pclk``.

Every crossing has both its ends reset by either reset. Each reset is
therefore also synchronized into the other domain, and the minimum length
follows from the slower clock. ``rst_n`` must reach the ``pclk`` ends through
two ``pclk`` stages, which takes up to three ``pclk`` edges (30 ns) with an
unknown phase. We ask for 4 ``pclk`` cycles, 40 ns, which gives one cycle of
margin. In ``clk`` cycles that is 40 / 1.122 = 36 cycles, far more than the
two-stage synchronizer and the synchronous clear of the core pipelines need.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - ``CTRL.ENABLE``
     - to ``clk``
     - two-stage level synchronizer
   * - ``SLICE_QP``, ``PIC_WIDTH``, ``PIC_HEIGHT``
     - to ``clk``
     - quasi-static, copied into ``clk`` registers when the synchronized
       ENABLE rises, and written only while ENABLE is 0
   * - ``STATUS`` bits
     - to ``pclk``
     - two-stage level synchronizer for each bit
   * - four error events (COUNT, MODE, ORDER, COMMAND)
     - to ``pclk``
     - toggle synchronizer for each event. CONFIG is raised on the ``pclk``
       side and does not cross.
   * - ``CU_COUNT``, and ``CU_INTERVAL_MAX`` from the first ECO on
     - to ``pclk``
     - snapshot by request and acknowledge, requested from the ``pclk`` side
   * - ``rst_n``, ``presetn``
     - each to the other
     - reset synchronizer, so that either reset clears both ends

Because the core works only on its copy of the configuration, an APB reset
cannot change the picture size or QP under a running core. A falling ENABLE,
``presetn`` or ``rst_n`` drops all core traffic, and events and snapshots in
flight at a reset are dropped.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

Full scan has 16 chains, 15 on ``clk`` and one on ``pclk``. No chain crosses
between the domains, and no chain ends on the first stage of a synchronizer,
so no scan output is driven from a stage that can go metastable. ``scan_en``
drives the test enable of every clock gate, and ``test_mode`` bypasses the
reset synchronizers so that the reset pins control the flops directly during
test.

Clock gates (``lira_clock_gate`` around the ASAP7 ICG) gate each lane, each TB
buffer bank, the hub registers and each SRAM clock pin (see SRAM clock
gates). A register gate is open while its domain's reset is asserted, so the
synchronous reset reaches the gated registers.

Size
----

``LANES`` is the only sizing parameter. Flops dominate the area, so we count
them. The TB buffers hold a whole CU for each split, 192 coefficients, which
makes them the largest item in a lane. They keep 9-bit magnitudes only,
because a sign costs one bypass bin whatever its value.

===========================================================  ============
Storage in each lane                                         Flops
===========================================================  ============
two context sets, one for each bit counter, 2 x 453          906
TB buffers, a whole CU for each split, 2 x 192 x 9           3,456
predictor, residual and counter pipelines                    about 600
lane total                                                   about 4,960
===========================================================  ============

===========================================================  ============
Shared storage                                               Flops
===========================================================  ============
two chain stages, the hub's winner and one repeater stage,   about 1,950
each about 490 bits (set, cost, slot, split, mode)
reference arrays of one CU, three components                 about 2,350
left-column store, 64 rows x 3 components x 8 bits           1,536
port registers with their skid registers                     about 710
residual generator                                           about 1,200
sequencer (candidate queue, MPM mode map, bank state)        about 600
decision queue, APB registers and crossings                  about 400
shared total                                                 about 8,700
===========================================================  ============

=====  ========  ============================
LANES  Flops     Flop area (SDFHx1, 0.36 um2)
=====  ========  ============================
3      23,600    8,600 um2
4      28,550    10,400 um2
5      33,500    12,200 um2
6      38,500    14,000 um2
=====  ========  ============================

These are the plan's counts. Synthesis found more: 41,557 registers and
230,996 cells at 4 lanes, and 35,790 registers and 169,203 cells at 3 lanes,
because the lane's block copy, the binarizers, the compare stages and the
reference builder's block registers hold more than counted here, and the
logic around the coefficient stores and predictors is larger than the plan
assumed. Three lanes come nearest 50,000 cells, so ``LANES`` is 3. The runs
``01_first_synthesis`` and ``02_lanes`` in ``runs/`` give the figures, and
``signoff/pending`` lists the size as open.

Floorplan
---------

The outline follows from the area at 52% utilization, counted as cells and
macros over the core, and an aspect ratio of 1.8:1. Until the first synthesis
the cell area is the plan's estimate.

=========================================  ==================
Item                                       Plan's estimate
=========================================  ==================
cell area                                  about 11,000 um2
macro area                                 19,430 um2
core area, 30,430 / 0.52                   58,520 um2
width, sqrt(58,520 x 1.8)                  325 um
height, 58,520 / 325                       180 um
=========================================  ==================

At 3 lanes (run ``02_lanes``) synthesis gives 24,779 um2 of cells and the
macros 19,427 um2, so the core is 44,206 / 0.52 = 85,081 um2, 390.96 x 217.62
um (1.80:1), in a die of 395.28 x 221.94 um with a 2.16 um margin. The outline
was fixed at these dimensions at RTL freeze and is set in the flow's settings.
The floorplan stage stops if a later netlist fills the fixed core at more than
one point away from 52%.

Macro row
~~~~~~~~~

The macros stand along the north edge, away from the crowded south edge, in
the order line buffer, source bank 0, source bank 1, then the checkpoints.
Every SRAM pin is on M4 at the macro's west edge, and the macros block M1 to
M4. Pairs of macros therefore face each other, one of them mirrored, across a
channel that carries the pins of both. The channels hold no cells and are
covered by placement blockages.

A channel is sized from the signals that leave it at its south end on the
vertical layers M3, M5 and M7. Their pitches of 36, 48 and 64 nm give 64
tracks a micron, and we allow 70% of them, 45 signals a micron.

=========================================  =======  =========
Channel                                    Signals  Width
=========================================  =======  =========
facing pair of 256x128 (267 pins each)     534      12 um
single 256x128                             267      6 um
checkpoint stack (114 data bits in and     about    21 um
out of each of K0 to K3, and control)      940
output FIFO pair (210 pins each)           420      10 um
=========================================  =======  =========

Escapes that do not fit continue over the macros on M5 to M7. The nine
256x128 macros form four facing pairs and a single macro, S1cr, whose
channel lies against the back of S1cb. They take 9 x 16.72 + 4 x 12 + 6 = 204
um, about 210 um with the halos. The checkpoints form a 2 x 2 stack
at the north-east corner, 2 x 33.25 + 21 = 88 um wide and 93.6 um tall. K0 and
K1, which hold the set, form the lower pair nearer the hub. The row takes
about 298 um of the 325 um edge. If the synthesized area gives a core narrower
than about 305 um (cells under about 7,500 um2), the checkpoint stack moves to
the west edge.

The lanes fill the band between the macros and the port registers, with the
hub at the centre so that the winner's set travels at most half the width.
The reference builder, sequencer and residual generator sit under the source
banks. The output FIFO's F0 and F1 stand side by side just north of the
``res_`` port registers, both with their pins to the west. A register file is
8.36 um wide, no multiple of the 54 nm site, so a mirrored one puts its pin
edge off the track grid, and the router left 470 spacing faults at those pins
in the first routed run (``runs/05_clock_tree_and_route.rst``).

::

                    north edge, 325 um (plan's estimate, not to scale)
   +-----------------------------------------------------------------------------+
   | Ly> <Lcb  Lcr> <S0y  S0cb> <S0cr  S1y> <S1cb <S1cr          K2>  <K3        |
   |      84 um tall, channels between > and <                   K0>  <K1        |
   |     reference builder       sequencer       residual generator              |
   | APB                                                                         |
   |       lane 0        lane 1         hub         lane 2        lane 3         |
   | test                                             <F0 <F1                    |
   |  src_ registers   cand_ registers   clk   res_ registers   dec_ registers   |
   +-----------------------------------------------------------------------------+
      src_ ..........  cand_ .........  clk rst_n  res_ ...........  dec_ .....
                        south edge, where the encoder core abuts

The marks ">" and "<" show the pin edge of each macro.

.. figure:: placement_units.png
   :width: 100%

   Detailed placement of run ``09_release`` (commit ``33f64a7``), each cell
   coloured by its unit, drawn by ``make unit-picture``. Registers keep
   their unit in their names, and every other cell takes the unit of most of
   its neighbours on nets of up to 24 pins.

The placer keeps the order of the data flow from west to east but not the
drawing above. The reference builder sits under the line buffer and source
bank 0, next to the macros that it reads, and the source writer's port
registers line the ``src_`` pins. The sequencer and the residual generator
sit in the south-west between the reference builder and the ``src_`` pins,
not under the source banks. The three lanes are stacked from north to south
in the middle and east of the die (lane 2, lane 0, lane 1), and lane 2 also
takes the gap in the macro row east of S1cr. Most of the context hub and the
set repeater sit under the checkpoint stack at the east edge rather than at
the centre, so the winner's set travels west from there to every lane. The
output FIFO's port registers line the ``res_`` pins below F0 and F1, the
decision queue's sit about 40 um north-west of the ``dec_`` pins, and the
APB registers sit on the west edge. In the layout, K0 and K1 form the upper
pair of the checkpoint stack and F1 stands west of F0.

Pins
~~~~

All four wide interfaces sit on the south edge in the encoder core's bus
order, and APB and the test pins on the west edge. Each list below runs in
order along its edge, with every bus from bit 0 upward, and the pins are
spread evenly along the edge. The south edge carries 362 pins, about one every
0.9 um, and ``clk`` lands near its centre.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Pins in order
   * - south, west to east
     - ``src_valid``, ``src_ready``, ``src_data[0]`` to ``src_data[127]``,
       ``cand_valid``, ``cand_ready``, ``cand_data[0]`` to ``cand_data[63]``,
       ``clk``, ``rst_n``, ``res_valid``, ``res_ready``, ``res_data[0]`` to
       ``res_data[127]``, ``dec_valid``, ``dec_ready``, ``dec_data[0]`` to
       ``dec_data[31]``
   * - west, north to south
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0]``
       to ``paddr[11]``, ``pwdata[0]`` to ``pwdata[31]``, ``prdata[0]`` to
       ``prdata[31]``, ``pready``, ``pslverr``, ``irq``, ``test_mode``,
       ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``1ba6140``. That commit made the last two
changes that the first full pass called for, both from the crossing search of
the first sign-off run (``runs/06_first_signoff.rst``): the test-mode bypass
of each reset synchronizer is built of kit cells, so that case analysis cuts
the reset pin off in functional mode, and ``STATUS.ENABLED`` comes from a
register of its own before its synchronizer. The outline is fixed with the
RTL at 390.96 x 217.62 um of core. A later RTL change needs a reason from a
report, a review or a failing test, and its run record names that reason.

One change has been made since. Finding L1 of the design review showed that
a dirty-region restart was predicted from the wrong neighbours, so command 3
and its reload over ``src_`` were added (see Reload). The change was
specified and reviewed before its RTL (findings R14 to R21), and the outline
stayed as it was.

A second change gates the SRAM clock pins (see SRAM clock gates). Its reason
is the power check of run 18, whose instance table, summed by unit and
group with ``scripts/power_units.py``, puts 42.75 mW of the 155.0 mW in the
SRAM views, nearly all of it clock-pin energy paid in every cycle. The
change was specified and reviewed before its RTL (findings R22 to R24), and
the outline stays as it was.

Power grid and IR
-----------------

==========  ============  =================================================
Layer       Direction     Use
==========  ============  =================================================
M1, M2      along rows    VDD and VSS rails of every cell row
M5          vertical      straps from the rails up, one more of each net in
                          every SRAM channel (placed by query before global
                          routing), and a macro grid over each SRAM tied to
                          its M4 supply pins, with straps 4 um apart over
                          the 256x128 and 64x256 macros and 2 um apart over
                          the narrower register files
M6          horizontal    straps
M8          horizontal    straps, denser over the macro row
M9          vertical      straps 1.5 um wide, a VDD strap every 5 um and a
                          VSS strap between, which carry the feed points
==========  ============  =================================================

Signals route on M1 to M7, so the M5 and M6 straps take a share of those
layers, and M8 and M9 carry power only.

IR drop is judged at 2.5% of the supply on each rail, 17.5 mV on VDD and on
VSS at the typical corner's 0.7 V. The supply is fed at points on the M9
straps on a 30 um grid, the pitch at which the encoder core's grid must land
on the block, and the analysis feeds it only there, not at every pin. In a
hierarchy the limit is shared between the levels, because their drops add. The
2.5% is this block's share, counted from its feed points, and the drop of the
encoder core's grid above must fit within the core's share.

=================================  ============================
Load                               Power
=================================  ============================
9 x fakeram_256x128 at 6 mW        54 mW
4 x fakeram7_64x256 at 3 mW        12 mW
2 x fakeregfile_128x64 at 2 mW     4 mW
SRAMs together                     70 mW
logic (plan's estimate)            40 mW
total                              110 mW, 157 mA a rail
=================================  ============================

The 256x128 row draws 54 mW over 12,640 um2, about 4.3 W/mm2, against about
1 W/mm2 for the logic. A 30 um grid gives 11 x 6 = 66 feed points a rail, and
a point over the macro row serves 900 um2, about 3.9 mW or 5.5 mA. Drops
scaled from measured ASAP7 grids gave 3.5% to 7% with feeds 50 um apart. For
a spread load the drop goes with the square of the feed pitch, so 30 um gives
0.36 times that, 1.3% to 2.5%. The upper end sits at the limit, which is why
M8 and M9 are denser over the macro row. These figures are the plan's
estimate. The sign-off IR check of run 18 gave 1.83% on VDD and 1.53% on
VSS, with the worst VDD point at the output FIFO's own supply pins, which is
why the straps over the register files stand twice as close. With the SRAM
clock gates, run 21 gave 1.18% and 1.03%.

Clock plan
----------

One tree carries ``clk`` from its pin near the centre of the south edge to
every register and to the clock pins of all 15 macros. It is built of the SLVT
BUFx12f and BUFx16f buffers. A lane register sits behind two clock gates, the
lane's and its TB buffer line's, so before the tree is built the clock-tree
stage gives each of the 154 gates the SLVT ICGx2 cell in place of the RTL's
ICGx1. With the kit's smallest gates and BUFx4 and BUFx8 leaf stages the
insertion delay was 353 ps after routing (run 07), and with these cells 323 ps
(run 08), both measured with the 5% late derate.

The SRAM clock pins hang on the register tree rather than on a macro tree of
their own, and are balanced to arrive 30 to 40 ps before the registers that
launch into them. The stage sets a negative latency on each SRAM clock pin
before the tree is built, and the tree builder turns that latency into an
early branch of the register tree, with a leaf net of its own for each pin.
The builder lands a pin within about 10 ps of its aim, so the stage then
times each pin against the mean arrival of its launching registers and
resizes the buffers of the pin's private branch where the pin lies outside 33
to 37 ps. The aim is the window's centre, 35 ps, with a lead of 3 ps because
the builder lands pins a little late on average. Routing moves the pins by
up to 16 ps, and an ECO on the routed design, on extracted parasitics, swaps
branch buffers between the SLVT, LVT and RVT flavours of the same footprint
wherever a pin lies outside 30.5 to 39.5 ps. Such a swap changes no wire.
Where a branch is a single buffer and one swap is not enough, the ECO also
swaps the buffers above it that drive SRAM clock pins alone, and keeps a swap
only when the pins under that buffer come nearer the window together.

The reason is hold at the SRAM inputs. The typical-only SRAM view asks for
50 ps of hold, and with the 8 ps hold uncertainty an input path needs 58 ps
when the clocks are aligned. An SRAM clock 30 ps late would raise that to 88
ps, about eight hold buffers on each of the 2,586 SRAM inputs, 1,200 um2 or
11% of the cell area. Arriving 35 ps early lowers it to about 23 ps, which the
launching flop's clock-to-output and one or two buffers cover, about 300 um2.
The early clock also gives the SRAM read paths, which fan out to every lane,
the same 30 to 40 ps of extra time. These hold figures rest on the
typical-only SRAM views and are estimates.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper holds a clock gate (``lira_clock_gate``) in front of each
clock pin of its macro, so a macro sees a rising edge only in a cycle in
which it is accessed. The reason is power. In the workload run of run 18 the
SRAM views drew 2.40 mW at each clock pin (4.80 mW at a register file, which
has two), about 41 mW of the 155 mW at the typical corner, although a
checkpoint is accessed in about 0.01% of cycles, a line buffer in 0.2%, and
a source bank and the output FIFO in about 10%.

=============================  =====  ===================================  ======================
Wrapper                        Gates  Enable                               Macro pin
=============================  =====  ===================================  ======================
``lira_sram_256x128`` (9)      1      ``enable``                           ``clk``
``lira_sram_64x256`` (4)       1      ``enable``                           ``clk``
``lira_rf_128x64`` (2)         2      ``write_enable``, ``read_enable``    ``wclk``, ``rclk``
=============================  =====  ===================================  ======================

The gate's enable is the same signal that drives the macro's ``ce_in``,
``wen_in`` or ``ren_in``. A unit raises it in cycle n, from its registers,
for an access that the macro performs at the rising edge that ends cycle n.
The gate's latch takes the enable while the clock is low in the second half
of cycle n and passes that edge, so the macro sees the edge together with
the enable that it samples there. There is no separate enable register, and
no cycle is added to any access. Reads in consecutive cycles keep the gate
open, and the first access after an idle stretch gets its edge like any
other. The two gates of a register file are independent, so a word can be
written and another read in the same cycle, with the read returning the old
word as before.

Removing the other edges changes nothing that the macro does. A macro writes
only with its enable high at the edge, and its read data hold their value
until the next edge at which the enable is high. The gates take ``scan_en``
as their test enable, as every gate does, so in shift every macro gets every
edge. Their reset input is tied low, because a macro holds no state that a
reset clears. The gates follow the enables during a reset as at any other
time, so a macro is accessed in reset exactly when it was before.

The clock-tree stage gives these 17 gates the kit's ICGx8DC rather than the
ICGx2 of the 154 register gates. Into one macro clock pin (25 fF) and 6 fF
of wire, ICGx8DC in SLVT takes 30 ps at the slow corner with a 42 ps edge,
about what a BUFx12f leaf of the tree takes into the same pin (27 ps). ICGx2
would take 80 ps with a 158 ps edge at the slow corner and 106 ps at
typical. The sign-off clock check holds clock pins to 60 ps at typical but
leaves macro pins out, and the SRAM views give the same clock-to-output at
any edge rate, so nothing else would catch a slow edge there.

The project's clock-arrival report therefore gives the edge at each of the
17 SRAM clock pins, and the targets check holds it to 60 ps at the slow and
the fast corner. That is the bar that sign-off puts on the registers' clock
pins at typical. We apply it at the slow corner too, where edges are
slowest, so a pin that meets it there meets it at typical as well. The SRAM
views set no limit on the clock pin, and their tables take clock edges from
9 to 227 ps, so 60 ps is the tighter bound. Run 21's database has 31.5 ps at
the slow corner and 16.6 ps at the fast one, both at K0.

The enable is now also timed to the gate's clock pin, which the clock
reaches one gate delay before the macro pin. It pays the gate's delay and
setup in place of the macro's own 50 ps setup, about 40 ps at the slow
corner in SLVT and 60 ps in LVT. In the sign-off of run 18 the enables had
242 ps or more of setup slack at the slow corner (``ce_in`` of Lcr), so this
is affordable. The gate's clock pin becomes the tree's sink in place of the
macro pin, and the stage still sets each macro pin 30 to 40 ps ahead of the
registers that launch into it, as above, with the gate's delay counted in
the aim. The gate then belongs to the pin's private branch, and the branch
tuning and the ECO may change its size and flavour like a branch buffer.
Sign-off times the gate's enable (clock-gating setup and hold) in every mode
at both corners.

We expected the gated pins to draw their clock power only in access
cycles, about 38 mW less at the typical corner, estimated from run 18's
enable activity. The power check of run 20 measured 117.3 mW on the
workload, 37.7 mW less than run 18, with the SRAM views down from 42.75 to
4.41 mW. These power figures rest on the typical-only SRAM views and are
estimates.

``pclk`` has a small tree of its own at the west edge.

=====================================  ==============================
Target                                 Value
=====================================  ==============================
skew over flops and SRAM clock pins    80 ps
insertion delay                        at most 350 ps
SRAM clock pins                        30 to 40 ps before their
                                       launching registers
base flavour                           LVT
SLVT                                   at most 25% of cells
hold buffers                           under 10% of cell area
SRAM clock edge                        at most 60 ps
=====================================  ==============================

The project's clock-arrival report measures these targets for each macro and
the register banks around it: the arrival at each SRAM clock pin against its
launching and capturing registers, the skew, the insertion delay and the
share of hold buffers.

Timing budgets
--------------

The limits give each interface a delay budget outside the block, which holds
for all its ports in both directions. Budgets count from the mean clock
arrival at the registers, and every minimum delay is 0.

==================  =====  =========  ==========  ======
Ports               Mode   Input max  Output max  Load
==================  =====  =========  ==========  ======
``src_``            func   505 ps     505 ps      4 fF
``cand_``           func   450 ps     450 ps      4 fF
``res_``            func   560 ps     560 ps      4 fF
``dec_``            func   450 ps     450 ps      4 fF
APB and ``irq``     func   5 ns       5 ns        10 fF
every port          shift  5 ns       5 ns        10 fF
==================  =====  =========  ==========  ======

Every input is driven by a BUFx2_ASAP7_75t_R.
Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both modes.
Derates are 5% early and late on cells and nets, and 10% on the SRAM
instances, whose views are typical only. All ports are registered at the
boundary, so the inside of each budget holds only a buffer, a short wire and
the port register.

====================  ==============================  =========
Ports                 Inside the block                Time
====================  ==============================  =========
``src_``              1,122 - 505 - 30                587 ps
``cand_``, ``dec_``   1,122 - 450 - 30                642 ps
``res_``              1,122 - 560 - 30                532 ps
APB, shift mode       10,000 - 5,000 - 30             4,970 ps
====================  ==============================  =========

With a minimum delay of 0, an input register needs its clock no later than
the mean, so the port registers are balanced at or just before the mean
arrival.

The SRAM figures are estimates from the typical-only views with the 10%
derate. A read gives data 218 ps after the SRAM clock, 240 ps derated, and
setup and hold are 50 ps, 55 ps derated. A read that fans out to the lanes
then has 1,122 + 35 - 240 - 30, about 890 ps, for wire, buffers and the
capturing flop's setup. A path into an SRAM loses the 35 ps instead and keeps
1,122 - 35 - 55 - 30, about 1,000 ps.

Crossings between ``clk`` and ``pclk`` are bounded by a maximum delay of
1.1 ns that ignores clock latency, with no hold check, and so are the reset
pins into their synchronizers. LIRA is one flat level, so timing across a
hierarchy has nothing to check here.

First functional ECO: CU interval register and right-edge copy
---------------------------------------------------------------

Release 1.2 is the frozen design. Its RTL and flow scripts stay as they are,
so that make rebuilds its routed database, and the two changes below are made
as one ECO on that database. Software gets a register that shows the CU rate
that the block has sustained, which release 1.2 showed only in simulation.
The reference builder copies the last CTU of a row into the line buffer as
soon as its top row has been read (see Memories), so that in pictures one or
two CTUs wide the first CU of a row no longer waits for the whole CTU above.

Change
~~~~~~

``CU_INTERVAL_MAX`` (0x028) holds the largest CU interval since ENABLE last
rose, and ``ID[15:12]`` reads 1 so that software can tell the revision from
release 1.2. The interface document gives the register's behaviour at every
event and reset. No port, pin, clock, macro or outline changes.

The sequencer measures the interval next to ``cu_total``, the decision count
behind ``CU_COUNT``, from the same registered ``dec_`` transfer
(``decision_sent``). A 16-bit counter restarts at 1 in the cycle after each
transfer and otherwise counts up, stopping at 0xFFFF. At a transfer the
counter holds the cycles since the previous one, and the maximum takes it
when it is larger and when a previous transfer has been seen since the
enable. The rise of ENABLE clears the maximum and the seen flag in the same
cycle in which it clears ``cu_total``, and the core reset clears all three.
The maximum and the count therefore always change in the same cycle.

Registers and cones
~~~~~~~~~~~~~~~~~~~

The cell counts below are our estimates before synthesis. The ECO's run
record gives the counts that the change really took.

====================================================  =====  =====  ===================================
Registers                                             Flops  Clock  Change
====================================================  =====  =====  ===================================
``u_sequencer.cu_interval[15:0]``                     16     clk    new: cycles since the last transfer
``u_sequencer.cu_interval_max[15:0]``                 16     clk    new: largest interval
``u_sequencer.cu_interval_open``                      1      clk    new: a transfer seen since enable
``u_cdc.u_decision_count.captured[47:32]``            16     clk    new: snapshot word widened
``u_cdc.u_decision_count.destination_value[47:32]``   16     pclk   new: snapshot copy widened
``u_apb_regs.prdata[15:0]``                           16     pclk   read mux: 0x028, and ID bit 12
``u_apb_regs.pslverr``                                1      pclk   decode: 0x028 is mapped
====================================================  =====  =====  ===================================

That is 65 new flops (49 on ``clk``, 16 on ``pclk``) and 17 registers whose
fan-in cones change. The new logic is a 16-bit saturating incrementer, a
16-bit compare and its load mux in the sequencer (about 120 gates), and the
load enables of the 32 new snapshot flops (about 32 gates). The 17 changed
cones are the read mux of ``prdata`` bits 15 to 0 and the address decode of
``pslverr``. Each is copied whole from the new synthesis, up to about 24 gates
a bit, so up to about 400 gates, and the gates of the old cones that nothing
else reads are swept. Every other register keeps its cone, since the
configuration, status, errors and the upper 16 bits of ``prdata`` (0 at
0x028 as before) do not change.

Run 22 measured the change. The cone step found exactly these 17 changed
endpoints and 65 new registers, the logic step copied 330 gates, created the
65 flops and swept 46 gates of the old read mux, and hold repair added no
buffer, so 395 cells were added against the estimate of about 680.

Crossing
~~~~~~~~

``CU_INTERVAL_MAX`` crosses in the snapshot that already carries
``CU_COUNT``, widened from 32 to 48 bits, with the maximum in bits 47:32.
The scheme is unchanged: the ``pclk`` side flips a request, the ``clk`` side
sees it through two flops and loads ``captured`` in that cycle, then flips an
acknowledge, and the ``pclk`` side loads its copy once the acknowledge has
crossed back through two flops. The word is stable from its capture until the
next request, which comes only after the copy is loaded, so the 16 new bits
have the same settling time as the 32 old ones, at least one ``pclk`` cycle,
against the 1.1 ns maximum delay that bounds every crossing path.
Both halves are loaded by the same enable in the same cycle, so a copy never
mixes two snapshots. The new flops of ``captured`` have no reset, as the old
ones, and the copy's new flops are reset by either reset, so the reset
behaviour of the pair is that of ``CU_COUNT``. The crossing stays a
qualified crossing of the sign-off configuration, from the same
``captured`` register name.

Right-edge copy
~~~~~~~~~~~~~~~

Release 1.2 copies every CTU into the line buffer after its last CU, and a
CTU that waits for that copy starts only when the CTU before it is done. The
ECO copies a CTU at the right edge of the picture once the residual reader
has completed one of its CUs at z = 21 or later, and a waiting CTU starts as
soon as the copy is made (see Memories). The copy's five steps drive the line
buffer and the source bank exactly as before, so the cones of the SRAM
inputs do not change.

=====================================================  =====  =================================================
Registers (``u_ref_builder``)                          Flops  Change
=====================================================  =====  =================================================
``row_end``                                            1      new: the residual reader's CTU is the last of its
                                                              row
``copy_made``                                          1      new: set when that CTU makes its copy early,
                                                              cleared when it is done, at a disable and at
                                                              the core reset
``finish_waiting``                                     1      new: its last CU is read and its copy still runs
``copy_active``, ``copy_step[2:0]``                    4      the copy also starts at z = 21 or later
``copy_ctu_x[5:0]``, ``copy_bank``                     7      taken when the copy starts
``done_count[1:0]``, ``ctu_done``                      3      done at the last CU once the copy is made
``entry_link_wait[7:0]``                               8      cleared once the CTU before has made its copy
=====================================================  =====  =================================================

That is 3 new flops and 22 registers whose cones change. The residual reader
passes on the z-index of the CU that it completes, and the sequencer the
picture width in CUs, both from registers that exist already. The waiting CTU
is released by clearing the flag of its queued CUs rather than by a new term
in the lane readers' start condition, because that condition drives the load
enable of about 300 reader flops, whose cones the ECO would then copy whole.

ECO flow
~~~~~~~~

The ECO has its own build folder and sign-off level, ``lira_eco1``, with the
block's limits.

#. make builds release 1.2's routed database from the frozen scripts.
#. make copies ``rtl/``, ``tb/`` and the case table, applies the RTL patch
   and the testbench patch from ``eco/`` to the copies, and synthesizes the
   patched RTL with the release's synthesis script and constraints. The
   testbench patch adds the case ``narrow``, which the noise run takes after
   its own case.
#. The cone step compares the two synthesized netlists endpoint by
   endpoint (register, clock gate and macro inputs, and output ports). The
   comparison is by function, not by structure: synthesis of the patched
   RTL maps most unchanged logic differently (run 22: 35,817 of 38,985
   shared endpoints differ cell for cell), so both netlists' logic goes into
   one miter over the shared register outputs, ports and macro pins, and a
   SAT sweep proves which endpoints are equal. An endpoint left undecided
   counts as changed, which only makes the patch larger. The step prints the
   changed endpoints and the new registers, which the run record compares
   with the 17 and 65 above.
#. The logic step copies the fan-in cone of each changed endpoint and new
   register from the new netlist into the routed database, with its leaves
   joined to the nets of the matching registers, ports and macro pins. New
   registers become mux-scan flops as in the scan swap, and gates that drive
   nothing any more are swept.
#. The placement step removes the filler cells, puts each new cell at the
   mean of the pins that it connects to and legalizes with every unchanged
   cell locked, so that only new cells move. The step stops if any cell of
   the release moved.
#. The scan step stitches each new flop into the chain right after a
   neighbour on the same clock branch: the nearest flop of its own register
   if the release has other bits of it (the new bits of ``captured`` and
   ``destination_value``), else the nearest flop of its own unit (the
   sequencer's next to ``cu_total`` and its neighbours). The new flop takes
   that neighbour's clock-tree leaf and ``scan_en`` net, so the new paths
   run between flops on the same or nearby leaves, like the old ones beside
   them, and no lockup latch is needed. The chain file is written again for
   the scan shift simulation.
#. The routing step runs an incremental global route over the new and
   changed nets and repairs hold at both corners with buffers alone, only
   where an endpoint misses. The repair reads the functional constraints,
   as the release's flow does; the scan links rest on the neighbour rule
   above, and sign-off judges hold in both modes. The release's fillers go
   back wherever no new cell stands, the gaps beside the new cells get
   fillers of their own, and the touched nets are routed in detail and
   checked for antennas. The step stops if the M8 and M9 grid changed.
#. The final step writes the DEF, netlist, parasitics and GDS as the
   release does, and the equivalence checker proves the ECO netlist equal
   to the patched RTL.

Each step saves its database, so a change to a later step starts from the
one before it.

Frozen items and own targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration of the ECO compares the final layout with release
1.2's routed DEF and keeps the ports, pin shapes, pin order, outline,
placement, clock tree, and the M8 and M9 power grid. The exceptions are the
swept gates, which the placement comparison counts as removed, and the new
flops, which the clock-tree comparison counts as added sinks.
``scripts/frozen_except.py`` writes that list from the logic step, and
``make eco`` fails if the configuration's list differs from it. The
comparison leaves filler cells out. No start cell may move.

=================  =====  ================================================
Figure             Bound  Reason
=================  =====  ================================================
``cells_added``    700    68 flops, the copied cones (537 gates in run 26:
                          about 320 for the register and its read mux,
                          about 220 for the copy control), and at most one
                          hold buffer for each new flop, 673 in all
``cells_moved``    0      unchanged cells are locked through legalization
``nets_rerouted``  1,500  the nets of the added cells (700), the nets that
                          gain a pin at the cone leaves, clock leaves, scan
                          and ``scan_en`` (about 250), the nets that lose a
                          pin to a swept gate (about 300), and about 250 for
                          the neighbours that the detailed router repairs
``power_mw``       124    the block's power goal of release 1.2, on the
                          same workload run; the run record also compares
                          the figure with release 1.2's 117.3 mW, against
                          the change's own share of about 0.1 mW
=================  =====  ================================================

Every other limit is that of the block. Mutants and coverage run on the
patched RTL with the patched testbench.
