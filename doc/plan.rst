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

At the start of each sub-block, cRiceParam = min(StatCoeff[sbType] / 4, 4).
For the first ``coeff_abs_level_remaining`` of a sub-block with value v:
StatCoeff increases by 1 when v >= (3 << (StatCoeff / 4)), and decreases by 1
when 2 * v < (1 << (StatCoeff / 4)) and StatCoeff > 0. After each
``coeff_abs_level_remaining`` with level L (base level plus v), cRiceParam
becomes min(cRiceParam + 1, 4) when L > 3 * (1 << cRiceParam).

The length of ``coeff_abs_level_remaining`` v with Rice parameter k is
(v >> k) + 1 + k when v < (4 << k). Otherwise it is 4 plus the length of the
k-th order Exp-Golomb code, with order k + 1, of v - (4 << k): with u = v - (4
<< k) and order m = k + 1, the length is 2 * q + 1 + m, where q is the
smallest count for which u < (1 << (q + m + 1)) - (1 << m).

Context set
-----------

The context set holds every context that the CU syntax above can touch, 63
states of 7 bits each ({valMps, pStateIdx}), and ``StatCoeff[1]`` and
``StatCoeff[3]`` of 6 bits each: 453 bits. A checkpoint entry holds one set
in bits 452 to 0 of its 1,024-bit word (state k in bits 7k + 6 to 7k,
StatCoeff[1] in bits 446 to 441, StatCoeff[3] in bits 452 to 447) and zeros
above.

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
