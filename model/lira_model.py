#!/usr/bin/env python3
"""Bit-exact reference model of LIRA, the lossless intra mode and split decision."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cost_table import COST_LPS, COST_MPS  # noqa: E402

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "lira_pkg.sv")


def package_lanes(path=PACKAGE_PATH):
    try:
        with open(path) as handle:
            match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    except OSError:
        match = None
    return int(match.group(1)) if match else 4


LANES = package_lanes()
MODE_SLOTS = 6
CTU_SIZE = 64
CUS_PER_CTU = 64
WORDS_PER_CU = 16
COEFFS_PER_WORD = 12
INIT_ENTRY = 63

# context indices
CTX_BYPASS = 0
CTX_PART = 1
CTX_PREV_INTRA = 2
CTX_CHROMA_MODE = 3
CTX_SPLIT = 4
CTX_CBF_LUMA0 = 5
CTX_CBF_LUMA1 = 6
CTX_CBF_CHROMA0 = 7
CTX_CBF_CHROMA1 = 8
CTX_LAST_X_LUMA = 9
CTX_LAST_X_CHROMA = 15
CTX_LAST_Y_LUMA = 18
CTX_LAST_Y_CHROMA = 24
CTX_CSBF = 27
CTX_SIG_LUMA = 31
CTX_SIG_CHROMA = 32
CTX_GT1_LUMA = 33
CTX_GT1_CHROMA = 49
CTX_GT2_LUMA = 57
CTX_GT2_CHROMA = 61
NUM_CTX = 63

# StatCoeff[1] and StatCoeff[3] follow the 63 states in a set
STAT_CHROMA = 63
STAT_LUMA = 64

INIT_VALUES = [
    154, 184, 184, 63, 138, 141, 111, 94, 138,
    110, 110, 124, 125, 140, 153,
    108, 123, 63,
    110, 110, 124, 125, 140, 153,
    108, 123, 63,
    91, 171, 134, 141,
    141, 111,
    140, 92, 137, 138, 140, 152, 138, 139, 153, 74, 149, 92, 139, 107, 122, 152,
    140, 179, 166, 182, 140, 227, 122, 197,
    138, 153, 136, 167,
    152, 152,
]

TRANS_IDX_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]
TRANS_IDX_MPS = [min(state + 1, 62) for state in range(63)] + [63]

# modes 2 to 34
INTRA_PRED_ANGLE = [
    0, 0,
    32, 26, 21, 17, 13, 9, 5, 2, 0, -2, -5, -9, -13, -17, -21,
    -26, -32, -26, -21, -17, -13, -9, -5, -2, 0, 2, 5, 9, 13, 17, 21, 26, 32,
]
INV_ANGLE = {
    11: -4096, 12: -1638, 13: -910, 14: -630, 15: -482, 16: -390, 17: -315, 18: -256,
    19: -315, 20: -390, 21: -482, 22: -630, 23: -910, 24: -1638, 25: -4096,
}

PLANAR = 0
DC = 1
HORIZONTAL = 10
VERTICAL = 26
MAX_MODE = 34

AVAIL_LEFT = 1
AVAIL_ABOVE_LEFT = 2
AVAIL_ABOVE = 4
AVAIL_ABOVE_RIGHT = 8

ERROR_COUNT = 1
ERROR_MODE = 2
ERROR_ORDER = 4
ERROR_COMMAND = 16

# no ceiling in the standard with persistent Rice adaptation; 8-bit samples never pass 8
RICE_LIMIT = 8

COMMAND_CONTINUE = 0
COMMAND_INIT = 1
COMMAND_RESTORE = 2
COMMAND_RELOAD = 3

# reload beats: one header, 12 left-column beats, then 3A line-buffer beats
RELOAD_HEADER_BEATS = 13
LINE_BUFFER_WORDS = 240


# bin cost and next state, indexed by (state << 1) | bin with state = {valMps, pStateIdx}
def _bin_tables():
    cost = [0] * 256
    next_state = [0] * 256
    for mps in (0, 1):
        for probability in range(64):
            state = (mps << 6) | probability
            row = min(probability, 62)
            for value in (0, 1):
                key = (state << 1) | value
                if value == mps:
                    cost[key] = COST_MPS[row]
                    next_state[key] = (mps << 6) | TRANS_IDX_MPS[probability]
                else:
                    cost[key] = COST_LPS[row]
                    flipped = 1 - mps if probability == 0 else mps
                    next_state[key] = (flipped << 6) | TRANS_IDX_LPS[probability]
    return cost, next_state


BIN_COST, NEXT_STATE = _bin_tables()


# scans
def diagonal_scan(size):
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


def scan_order(size, scan_index):
    if scan_index == 0:
        return diagonal_scan(size)
    if scan_index == 1:
        return [(x, y) for y in range(size) for x in range(size)]
    return [(x, y) for x in range(size) for y in range(size)]


def scan_index_for_mode(mode):
    if 6 <= mode <= 14:
        return 2
    if 22 <= mode <= 30:
        return 1
    return 0


def _full_scans():
    scans = {}
    for log2_size in (2, 3):
        size = 1 << log2_size
        groups = size >> 2
        for scan_index in range(3):
            sub_blocks = scan_order(groups, scan_index)
            inner = scan_order(4, scan_index)
            raster = []
            for sub_x, sub_y in sub_blocks:
                for x, y in inner:
                    raster.append((sub_y * 4 + y) * size + sub_x * 4 + x)
            scans[log2_size, scan_index] = (raster, sub_blocks)
    return scans


FULL_SCANS = _full_scans()
LAST_PREFIX = [0, 1, 2, 3, 4, 4, 5, 5]


# z-order
def z_to_xy(z_index):
    x = y = 0
    for bit in range(3):
        x |= ((z_index >> (2 * bit)) & 1) << bit
        y |= ((z_index >> (2 * bit + 1)) & 1) << bit
    return 8 * x, 8 * y


def xy_to_z4(x4, y4):
    z = 0
    for bit in range(4):
        z |= ((x4 >> bit) & 1) << (2 * bit)
        z |= ((y4 >> bit) & 1) << (2 * bit + 1)
    return z


Z4 = [[xy_to_z4(x4, y4) for x4 in range(16)] for y4 in range(16)]
CU_ORIGIN = [z_to_xy(z) for z in range(CUS_PER_CTU)]


# context set
def init_set(slice_qp):
    qp = max(0, min(51, slice_qp))
    states = []
    for value in INIT_VALUES:
        slope = (value >> 4) * 5 - 45
        offset = ((value & 15) << 3) - 16
        pre = max(1, min(126, ((slope * qp) >> 4) + offset))
        if pre > 63:
            states.append((1 << 6) | (pre - 64))
        else:
            states.append(63 - pre)
    return states + [0, 0]


def pack_set(context_set):
    word = 0
    for index in range(NUM_CTX):
        word |= context_set[index] << (7 * index)
    word |= context_set[STAT_CHROMA] << 441
    word |= context_set[STAT_LUMA] << 447
    return word


def unpack_set(word):
    states = [(word >> (7 * index)) & 0x7F for index in range(NUM_CTX)]
    return states + [(word >> 441) & 0x3F, (word >> 447) & 0x3F]


# bit counting
class BitCounter:
    __slots__ = ("set", "context_cost", "context_bins", "bypass_bins")

    def __init__(self, start_set):
        self.set = list(start_set)
        self.context_cost = 0
        self.context_bins = 0
        self.bypass_bins = 0

    def bin(self, context, value):
        key = (self.set[context] << 1) | value
        self.context_cost += BIN_COST[key]
        self.set[context] = NEXT_STATE[key]
        self.context_bins += 1

    def bypass(self, count):
        self.bypass_bins += count

    @property
    def cost(self):
        return self.context_cost + 256 * self.bypass_bins


def remaining_length(value, rice):
    if value < (4 << rice):
        return (value >> rice) + 1 + rice
    rest = value - (4 << rice)
    order = rice + 1
    count = 0
    while rest >= (1 << (count + order + 1)) - (1 << order):
        count += 1
    return 4 + 2 * count + 1 + order


def count_residual(counter, coeffs, log2_size, chroma, scan_index):
    states = counter.set
    size = 1 << log2_size
    raster, sub_blocks = FULL_SCANS[log2_size, scan_index]
    context_cost = 0
    context_bins = 0
    bypass_bins = 0

    last = len(raster) - 1
    while coeffs[raster[last]] == 0:
        last -= 1
    last_x = raster[last] % size
    last_y = raster[last] // size
    if scan_index == 2:
        last_x, last_y = last_y, last_x

    # last position
    largest = 2 * log2_size - 1
    if chroma:
        base_x = CTX_LAST_X_CHROMA
        base_y = CTX_LAST_Y_CHROMA
        shift = log2_size - 2
    else:
        offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
        base_x = CTX_LAST_X_LUMA + offset
        base_y = CTX_LAST_Y_LUMA + offset
        shift = (log2_size + 1) >> 2
    for base, position in ((base_x, last_x), (base_y, last_y)):
        prefix = LAST_PREFIX[position]
        for index in range(prefix + (1 if prefix < largest else 0)):
            context = base + (index >> shift)
            key = (states[context] << 1) | (1 if index < prefix else 0)
            context_cost += BIN_COST[key]
            states[context] = NEXT_STATE[key]
            context_bins += 1
        if prefix > 3:
            bypass_bins += 1

    # sub-blocks, last to first
    groups = size >> 2
    coded_flags = [0] * (groups * groups)
    last_sub_block = last >> 4
    last_position = last & 15
    sig_context = CTX_SIG_CHROMA if chroma else CTX_SIG_LUMA
    csbf_base = CTX_CSBF + (2 if chroma else 0)
    gt1_base = CTX_GT1_CHROMA if chroma else CTX_GT1_LUMA
    gt2_base = CTX_GT2_CHROMA if chroma else CTX_GT2_LUMA
    stat_index = STAT_CHROMA if chroma else STAT_LUMA
    previous_greater1 = None

    for sub_block in range(last_sub_block, -1, -1):
        sub_x, sub_y = sub_blocks[sub_block]
        values = [coeffs[raster[16 * sub_block + n]] for n in range(16)]

        if 0 < sub_block < last_sub_block:
            flag = 1 if any(values) else 0
            right = coded_flags[sub_y * groups + sub_x + 1] if sub_x + 1 < groups else 0
            below = coded_flags[(sub_y + 1) * groups + sub_x] if sub_y + 1 < groups else 0
            context = csbf_base + (1 if right or below else 0)
            key = (states[context] << 1) | flag
            context_cost += BIN_COST[key]
            states[context] = NEXT_STATE[key]
            context_bins += 1
            coded_flags[sub_y * groups + sub_x] = flag
            if not flag:
                continue
            infer_dc = True
        else:
            coded_flags[sub_y * groups + sub_x] = 1
            infer_dc = False

        # significance
        top = last_position if sub_block == last_sub_block else 15
        for n in range(top - 1 if sub_block == last_sub_block else 15, -1, -1):
            if n == 0 and infer_dc:
                break
            significant = 1 if values[n] else 0
            key = (states[sig_context] << 1) | significant
            context_cost += BIN_COST[key]
            states[sig_context] = NEXT_STATE[key]
            context_bins += 1
            if significant:
                infer_dc = False
        levels = [abs(values[n]) for n in range(top, -1, -1) if values[n]]

        # greater1 and greater2
        context_set_index = 0 if (sub_block == 0 or chroma) else 2
        if previous_greater1 == 0:
            context_set_index += 1
        greater1 = 1
        first_greater1 = -1
        for index, level in enumerate(levels[:8]):
            flag = 1 if level > 1 else 0
            context = gt1_base + 4 * context_set_index + min(3, greater1)
            key = (states[context] << 1) | flag
            context_cost += BIN_COST[key]
            states[context] = NEXT_STATE[key]
            context_bins += 1
            if flag:
                greater1 = 0
                if first_greater1 < 0:
                    first_greater1 = index
            elif greater1 > 0:
                greater1 += 1
        previous_greater1 = greater1
        if first_greater1 >= 0:
            context = gt2_base + context_set_index
            key = (states[context] << 1) | (1 if levels[first_greater1] > 2 else 0)
            context_cost += BIN_COST[key]
            states[context] = NEXT_STATE[key]
            context_bins += 1

        # signs and remaining levels
        bypass_bins += len(levels)
        rice = -1
        for index, level in enumerate(levels):
            if index < 8:
                if level == 1:
                    continue
                if index == first_greater1:
                    if level < 3:
                        continue
                    base_level = 3
                else:
                    base_level = 2
            else:
                base_level = 1
            value = level - base_level
            if rice < 0:
                statistic = states[stat_index]
                rice = min(statistic >> 2, RICE_LIMIT)
                if value >= (3 << (statistic >> 2)):
                    states[stat_index] = statistic + 1
                elif 2 * value < (1 << (statistic >> 2)) and statistic > 0:
                    states[stat_index] = statistic - 1
            bypass_bins += remaining_length(value, rice)
            if level > 3 * (1 << rice):
                rice = min(rice + 1, RICE_LIMIT)

    counter.context_cost += context_cost
    counter.context_bins += context_bins
    counter.bypass_bins += bypass_bins


# prediction
def predict(mode, top, left, size):
    """top[i] is p[i - 1][-1] and left[i] is p[-1][i - 1], i = 0 to 2 * size."""
    log2_size = size.bit_length() - 1
    if mode == PLANAR:
        top_right = top[size + 1]
        bottom_left = left[size + 1]
        shift = log2_size + 1
        return [((size - 1 - x) * left[y + 1] + (x + 1) * top_right
                 + (size - 1 - y) * top[x + 1] + (y + 1) * bottom_left + size) >> shift
                for y in range(size) for x in range(size)]
    if mode == DC:
        value = (sum(top[1:size + 1]) + sum(left[1:size + 1]) + size) >> (log2_size + 1)
        return [value] * (size * size)

    angle = INTRA_PRED_ANGLE[mode]
    main, side = (top, left) if mode >= 18 else (left, top)
    reference = [0] * size + list(main)
    if angle < 0:
        reach = (size * angle) >> 5
        if reach < -1:
            inverse = INV_ANGLE[mode]
            for x in range(reach, 0):
                reference[size + x] = side[(x * inverse + 128) >> 8]

    # rows along the main direction
    lines = []
    for along in range(size):
        index = ((along + 1) * angle) >> 5
        fraction = ((along + 1) * angle) & 31
        start = size + index + 1
        if fraction:
            lines.append([((32 - fraction) * reference[start + k] + fraction * reference[start + k + 1] + 16) >> 5
                          for k in range(size)])
        else:
            lines.append(reference[start:start + size])
    if mode >= 18:
        return [value for line in lines for value in line]
    return [lines[x][y] for y in range(size) for x in range(size)]


def residual_coefficients(source, prediction, size, mode):
    residual = [s - p for s, p in zip(source, prediction)]
    if mode == HORIZONTAL:
        residual = [residual[i] - residual[i - 1] if i % size else residual[i] for i in range(size * size)]
    elif mode == VERTICAL:
        residual = [residual[i] - residual[i - size] if i >= size else residual[i] for i in range(size * size)]
    if size == 4:
        residual.reverse()
    return residual


def mpm_list(left_mode, above_mode):
    if left_mode == above_mode:
        if left_mode < 2:
            return [PLANAR, DC, VERTICAL]
        return [left_mode, 2 + ((left_mode + 29) % 32), 2 + ((left_mode - 2 + 1) % 32)]
    third = next(mode for mode in (PLANAR, DC, VERTICAL) if mode not in (left_mode, above_mode))
    return [left_mode, above_mode, third]


# candidate word
def decode_candidate(word):
    return {
        "count": word & 7,
        "modes": [(word >> (3 + 6 * slot)) & 63 for slot in range(MODE_SLOTS)],
        "z_index": (word >> 39) & 63,
        "ctu_x": (word >> 45) & 63,
        "command": (word >> 51) & 3,
        "entry": (word >> 53) & 63,
        "avail": (word >> 59) & 15,
        "bottom": (word >> 63) & 1,
    }


def encode_candidate(count, modes, z_index, ctu_x, command=0, entry=0, avail=0, bottom=0):
    word = count & 7
    for slot, mode in enumerate(list(modes)[:MODE_SLOTS]):
        word |= (mode & 63) << (3 + 6 * slot)
    word |= (z_index & 63) << 39
    word |= (ctu_x & 63) << 45
    word |= (command & 3) << 51
    word |= (entry & 63) << 53
    word |= (avail & 15) << 59
    word |= (bottom & 1) << 63
    return word


def decision_word(mode, split, cost):
    rdpcm = 1 if mode in (HORIZONTAL, VERTICAL) else 0
    return (mode & 63) | (split << 6) | (rdpcm << 7) | ((cost & 0xFFFFFF) << 8)


def residual_words(coefficients, split, last_cu, sequence):
    words = []
    for index in range(WORDS_PER_CU):
        word = 0
        for j, value in enumerate(coefficients[COEFFS_PER_WORD * index:COEFFS_PER_WORD * (index + 1)]):
            word |= (value & 0x3FF) << (10 * j)
        word |= index << 120
        word |= split << 124
        word |= last_cu << 125
        word |= (sequence & 3) << 126
        words.append(word)
    return words


# picture
class Picture:
    """Source samples of every CTU sent, three planes of 64 x 64 each."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.ctus = {}
        self.versions = {}

    def put_ctu(self, ctu_x, ctu_y, planes):
        self.ctus[ctu_x, ctu_y] = [list(plane) for plane in planes]
        self.versions[ctu_x, ctu_y] = self.versions.get((ctu_x, ctu_y), 0) + 1

    def key(self, ctu_x, ctu_y):
        """Names one version of a CTU's samples, or None when the picture has no such CTU."""
        if (ctu_x, ctu_y) not in self.ctus or ctu_x < 0 or ctu_y < 0:
            return None
        return (ctu_x, ctu_y, self.versions[ctu_x, ctu_y])

    def inside(self, x, y):
        return 0 <= x < self.width and 0 <= y < self.height

    def sample(self, component, x, y):
        return self.ctus[x >> 6, y >> 6][component][((y & 63) << 6) | (x & 63)]

    def cu_exists(self, ctu_x, ctu_y, z_index):
        x, y = CU_ORIGIN[z_index]
        return ctu_x * CTU_SIZE + x < self.width and ctu_y * CTU_SIZE + y < self.height

    def existing_cus(self, ctu_x, ctu_y):
        return [z for z in range(CUS_PER_CTU) if self.cu_exists(ctu_x, ctu_y, z)]

    def available(self, x, y, ctu_x, ctu_y, avail, block_z4):
        if x < 0 or y < 0 or x >= self.width or y >= self.height:
            return False
        dx = (x >> 6) - ctu_x
        dy = (y >> 6) - ctu_y
        if dx == 0 and dy == 0:
            return Z4[(y & 63) >> 2][(x & 63) >> 2] < block_z4
        if dy == 0:
            bit = AVAIL_LEFT if dx == -1 else 0
        elif dy == -1:
            bit = {-1: AVAIL_ABOVE_LEFT, 0: AVAIL_ABOVE, 1: AVAIL_ABOVE_RIGHT}.get(dx, 0)
        else:
            bit = 0
        return bool(avail & bit)

    def reference_plan(self, x0, y0, size, block_z4, ctu_x, ctu_y, avail):
        """Reference positions from p[-1][2N - 1] up to the corner and on to p[2N - 1][-1]."""
        positions = [(x0 - 1, y0 + y) for y in range(2 * size - 1, -2, -1)]
        positions += [(x0 + x, y0 - 1) for x in range(2 * size)]
        return [(x, y) if self.available(x, y, ctu_x, ctu_y, avail, block_z4) else None
                for x, y in positions]

    def reference(self, component, plan):
        values = [None if position is None else self.sample(component, *position) for position in plan]
        if all(value is None for value in values):
            values = [128] * len(values)
        else:
            if values[0] is None:
                values[0] = next(value for value in values if value is not None)
            for index in range(1, len(values)):
                if values[index] is None:
                    values[index] = values[index - 1]
        size = (len(values) - 1) // 4
        return values[2 * size:], values[2 * size::-1]

    def block(self, component, x0, y0, size):
        return [self.sample(component, x0 + x, y0 + y) for y in range(size) for x in range(size)]


class CuGeometry:
    """Source blocks and reference arrays of one CU, shared by every candidate."""

    def __init__(self, picture, ctu_x, ctu_y, z_index, avail):
        local_x, local_y = CU_ORIGIN[z_index]
        x0 = ctu_x * CTU_SIZE + local_x
        y0 = ctu_y * CTU_SIZE + local_y
        plan8 = picture.reference_plan(x0, y0, 8, 4 * z_index, ctu_x, ctu_y, avail)
        plans4 = [picture.reference_plan(x0 + 4 * (k & 1), y0 + 4 * (k >> 1), 4, 4 * z_index + k,
                                         ctu_x, ctu_y, avail) for k in range(4)]
        self.source8 = [picture.block(c, x0, y0, 8) for c in range(3)]
        self.source4 = [[picture.block(c, x0 + 4 * (k & 1), y0 + 4 * (k >> 1), 4) for k in range(4)]
                        for c in range(3)]
        self.reference8 = [picture.reference(c, plan8) for c in range(3)]
        self.reference4 = [[picture.reference(c, plans4[k]) for k in range(4)] for c in range(3)]

    def coefficients(self, mode):
        coeff8 = []
        coeff4 = []
        for c in range(3):
            top, left = self.reference8[c]
            coeff8.append(residual_coefficients(self.source8[c], predict(mode, top, left, 8), 8, mode))
            tbs = []
            for k in range(4):
                top, left = self.reference4[c][k]
                tbs.append(residual_coefficients(self.source4[c][k], predict(mode, top, left, 4), 4, mode))
            coeff4.append(tbs)
        return coeff8, coeff4


# CU cost
def count_header(counter, mode, mpm):
    counter.bin(CTX_BYPASS, 1)
    counter.bin(CTX_PART, 1)
    if mode in mpm:
        counter.bin(CTX_PREV_INTRA, 1)
        counter.bypass(1 if mpm.index(mode) == 0 else 2)
    else:
        counter.bin(CTX_PREV_INTRA, 0)
        counter.bypass(5)
    counter.bin(CTX_CHROMA_MODE, 0)


def count_split8(start_set, mode, mpm, coeff8):
    counter = BitCounter(start_set)
    count_header(counter, mode, mpm)
    scan = scan_index_for_mode(mode)
    cbf = [1 if any(block) else 0 for block in coeff8]
    counter.bin(CTX_SPLIT, 0)
    counter.bin(CTX_CBF_CHROMA0, cbf[1])
    counter.bin(CTX_CBF_CHROMA0, cbf[2])
    counter.bin(CTX_CBF_LUMA0, cbf[0])
    for component in range(3):
        if cbf[component]:
            count_residual(counter, coeff8[component], 3, component > 0, scan)
    return counter


def count_split4(start_set, mode, mpm, coeff4):
    counter = BitCounter(start_set)
    count_header(counter, mode, mpm)
    scan = scan_index_for_mode(mode)
    cbf = [[1 if any(block) else 0 for block in blocks] for blocks in coeff4]
    cbf_cb = 1 if any(cbf[1]) else 0
    cbf_cr = 1 if any(cbf[2]) else 0
    counter.bin(CTX_SPLIT, 1)
    counter.bin(CTX_CBF_CHROMA0, cbf_cb)
    counter.bin(CTX_CBF_CHROMA0, cbf_cr)
    for k in range(4):
        if cbf_cb:
            counter.bin(CTX_CBF_CHROMA1, cbf[1][k])
        if cbf_cr:
            counter.bin(CTX_CBF_CHROMA1, cbf[2][k])
        counter.bin(CTX_CBF_LUMA1, cbf[0][k])
        for component in range(3):
            if cbf[component][k]:
                count_residual(counter, coeff4[component][k], 2, component > 0, scan)
    return counter


class SlotResult:
    __slots__ = ("slot", "mode", "mpm_hit", "counters", "costs")

    def __init__(self, slot, mode, mpm_hit, counters):
        self.slot = slot
        self.mode = mode
        self.mpm_hit = mpm_hit
        self.counters = counters
        self.costs = [counter.cost for counter in counters]


class CuResult:
    """Everything LIRA does for one candidate word."""

    def __init__(self):
        self.sequence = 0
        self.ctu = (0, 0)
        self.z_index = 0
        self.word = 0
        self.errors = 0
        self.command = None
        self.start = ""
        self.start_set = None
        self.mpm = []
        self.neighbours = (DC, DC)
        self.slots = []
        self.winner = None
        self.split = 0
        self.cost = 0
        self.last_cu = 0
        self.coefficients = []
        self.residual = []
        self.decision = 0
        self.committed = None


class Slot:
    """One neighbour store entry: the CTU version its values came from (None for values that are
    not the picture's), the values, and the entry that the latest reload replaced, if it wrote this one."""

    __slots__ = ("key", "values", "replaced")

    def __init__(self, key, values, replaced=None):
        self.key = key
        self.values = values
        self.replaced = replaced


class NeighbourStore:
    """What the block keeps for the next CTU: the line buffer per 64-sample column (bottom rows), the
    left column with its modes, the column that the last copy overwrote and a reload's corner."""

    def __init__(self):
        self.line = {}
        self.left = None
        self.saved = None
        self.corner = None
        self.last = None

    def corner_slot(self, ctu_x):
        if self.corner is not None:
            return self.corner
        if self.last is not None and self.last[0] == ctu_x - 1:
            return self.saved
        return self.line.get(ctu_x - 1)

    def slots(self, ctu_x):
        """The entries that a CTU in column ctu_x reads, by availability bit."""
        return {AVAIL_LEFT: self.left, AVAIL_ABOVE_LEFT: self.corner_slot(ctu_x),
                AVAIL_ABOVE: self.line.get(ctu_x), AVAIL_ABOVE_RIGHT: self.line.get(ctu_x + 1)}


NEIGHBOUR_OFFSETS = ((AVAIL_LEFT, -1, 0), (AVAIL_ABOVE_LEFT, -1, -1), (AVAIL_ABOVE, 0, -1),
                     (AVAIL_ABOVE_RIGHT, 1, -1))


class Lira:
    """The block, from enable on: context sets, checkpoints and neighbour store, with the picture
    store and mode map of the whole picture, from which every neighbour is taken."""

    def __init__(self, lanes=LANES):
        if not 1 <= lanes <= MODE_SLOTS:
            raise ValueError("LANES must be 1 to 6")
        self.lanes = lanes
        self.checkpoints = {}
        self.picture = None
        self.modes = {}
        self.enabled = False
        self.reload = []

    def enable(self, slice_qp, pic_width, pic_height):
        # The picture outlives an enable, since a reload may send any part of it. What the block
        # itself holds does not.
        qp = slice_qp & 63
        self.slice_qp = min(qp, 51)
        size = (pic_width & 0xFFF, pic_height & 0xFFF)
        if self.picture is None or (self.picture.width, self.picture.height) != size:
            self.picture = Picture(*size)
            self.modes = {}
        self.checkpoints[INIT_ENTRY] = init_set(self.slice_qp)
        self.store = NeighbourStore()
        self.coded = []
        self.sequence = 0
        self.first_cu = True
        self.committed = None
        self.error = 0
        self.enabled = True

    def preload_ctu(self, ctu_x, ctu_y, planes, modes):
        """Puts a CTU that the block does not code into the picture, with its modes (64, by z-index)."""
        self.picture.put_ctu(ctu_x, ctu_y, planes)
        self.modes[ctu_x, ctu_y] = list(modes)

    def code_ctu(self, ctu_x, ctu_y, planes, words, filler=None, check=True, dc_code=DC, line_beats=None):
        """Codes one CTU: planes are the Y, Cb and Cr samples (64 x 64, row by row) and words the
        candidate words of its CUs. The block never sees ctu_y, but the picture store needs it.
        After a CTU with command 3, self.reload holds its reload beats, with filler(256) or
        filler(64) giving the values that are not the picture's. line_beats sets the reload's A,
        ceil(PIC_WIDTH / 16) when None."""
        if not self.enabled:
            raise RuntimeError("block is not enabled")
        picture = self.picture
        existing = picture.existing_cus(ctu_x, ctu_y)
        if len(words) != len(existing):
            raise ValueError(f"CTU ({ctu_x},{ctu_y}) has {len(existing)} CUs but {len(words)} words")
        first = decode_candidate(words[0])
        if first["ctu_x"] != ctu_x:
            raise ValueError(f"word ctu_x {first['ctu_x']} for CTU {ctu_x}")
        bottom_row = (picture.height - 1) >> 6
        if first["bottom"] != (1 if ctu_y == bottom_row else 0):
            raise ValueError(f"bottom flag {first['bottom']} for CTU row {ctu_y}")
        self.reload = []
        if first["command"] == COMMAND_RELOAD:
            self.reload = self._reload(ctu_x, ctu_y, filler or (lambda limit: 0), dc_code, line_beats)
        if check:
            self._check_neighbours(ctu_x, ctu_y, first["avail"])

        picture.put_ctu(ctu_x, ctu_y, planes)
        self.modes[ctu_x, ctu_y] = [None] * CUS_PER_CTU
        results = []
        for position, word in enumerate(words):
            results.append(self._code_cu(ctu_x, ctu_y, existing, position, word, first))
        self._keep_neighbours(ctu_x, ctu_y)
        self.coded.append((ctu_x, ctu_y))
        return results

    # neighbour store
    def held(self, ctu_x, ctu_y):
        """Availability bits of the neighbours that the block holds for a CTU sent without a reload."""
        bits = 0
        for bit, slot in self.store.slots(ctu_x).items():
            dx, dy = next((dx, dy) for b, dx, dy in NEIGHBOUR_OFFSETS if b == bit)
            key = self.picture.key(ctu_x + dx, ctu_y + dy)
            if key is not None and slot is not None and slot.key == key:
                bits |= bit
        return bits

    def _check_neighbours(self, ctu_x, ctu_y, avail):
        # Every neighbour that a CTU marks available must be held as the picture has it now.
        slots = self.store.slots(ctu_x)
        for bit, dx, dy in NEIGHBOUR_OFFSETS:
            nx, ny = ctu_x + dx, ctu_y + dy
            if not avail & bit or nx < 0 or ny < 0 or nx * CTU_SIZE >= self.picture.width:
                continue
            key = self.picture.key(nx, ny)
            if key is None:
                raise ValueError(f"CTU ({ctu_x},{ctu_y}) marks ({nx},{ny}) available, which the picture lacks")
            slot = slots[bit]
            if slot is None or slot.key != key:
                raise ValueError(f"CTU ({ctu_x},{ctu_y}) marks ({nx},{ny}) available, but the block holds"
                                 f" {None if slot is None else slot.key} there")

    def _keep_neighbours(self, ctu_x, ctu_y):
        store = self.store
        picture = self.picture
        key = picture.key(ctu_x, ctu_y)
        planes = picture.ctus[ctu_x, ctu_y]
        mode_map = self.modes[ctu_x, ctu_y]
        column = [[plane[64 * y + 63] for y in range(CTU_SIZE)] for plane in planes]
        modes = [mode_map[_z_of(CTU_SIZE - 8, 8 * i)] for i in range(8)]
        store.left = Slot(key, (column, modes))
        store.saved = store.line.get(ctu_x)
        if ctu_y != (picture.height - 1) >> 6:
            store.line[ctu_x] = Slot(key, [plane[64 * 63:] for plane in planes])
        store.corner = None
        store.last = (ctu_x, ctu_y)

    def _reload(self, ctu_x, ctu_y, filler, dc_code=DC, line_beats=None):
        """Builds the reload of CTU (ctu_x, ctu_y) from the picture and writes it into the store.
        A left mode of DC is sent as dc_code, which may be any value above 34."""
        picture = self.picture
        store = self.store
        needed = (picture.width + 15) // 16
        words = needed if line_beats is None else line_beats
        if not needed <= words <= 255:
            raise ValueError(f"reload A of {words} for a picture {picture.width} wide")
        beats = [0] * (RELOAD_HEADER_BEATS + 3 * words)

        def sample(component, x, y):
            ctu = picture.ctus.get((x >> 6, y >> 6))
            if ctu is None or not picture.inside(x, y):
                return filler(256)
            return ctu[component][((y & 63) << 6) | (x & 63)]

        # header
        left_modes = self.modes.get((ctu_x - 1, ctu_y)) if ctu_x > 0 else None
        modes = []
        for i in range(8):
            mode = left_modes[_z_of(CTU_SIZE - 8, 8 * i)] if left_modes else None
            modes.append(filler(64) if mode is None else dc_code if mode == DC else mode)
        header = sum(mode << (6 * i) for i, mode in enumerate(modes))
        corner = [sample(c, CTU_SIZE * ctu_x - 1, CTU_SIZE * ctu_y - 1) for c in range(3)]
        header |= sum(value << (48 + 8 * c) for c, value in enumerate(corner))
        header |= words << 72
        beats[0] = header

        # left column
        column = [[sample(c, CTU_SIZE * ctu_x - 1, CTU_SIZE * ctu_y + y) for y in range(CTU_SIZE)]
                  for c in range(3)]
        for c in range(3):
            for j in range(4):
                beats[1 + 4 * c + j] = sum(value << (8 * i) for i, value in enumerate(column[c][16 * j:16 * j + 16]))

        # line buffer
        # Beats from k = 240 on are sent and dropped, so they never reach the store.
        rows = {}
        for c in range(3):
            for k in range(words):
                values = []
                for i in range(16):
                    x = 16 * k + i
                    y = CTU_SIZE * ctu_y + 63 if x < CTU_SIZE * ctu_x else CTU_SIZE * ctu_y - 1
                    values.append(sample(c, x, y))
                beats[RELOAD_HEADER_BEATS + c * words + k] = sum(value << (8 * i) for i, value in enumerate(values))
                if k < LINE_BUFFER_WORDS:
                    rows.setdefault(k >> 2, [[0] * CTU_SIZE for _ in range(3)])[c][16 * (k & 3):16 * (k & 3) + 16] = values

        # store, with what each entry replaced
        line = {}
        for column_x, values in rows.items():
            row = ctu_y if column_x < ctu_x else ctu_y - 1
            key = picture.key(column_x, row) if picture.inside(CTU_SIZE * column_x, CTU_SIZE * row + 63) else None
            line[column_x] = Slot(key, values, store.line.get(column_x))
        left_key = picture.key(ctu_x - 1, ctu_y)
        corner_key = picture.key(ctu_x - 1, ctu_y - 1)
        corner_values = [[0] * 63 + [value] for value in corner]
        store.left = Slot(left_key, (column, [DC if mode > MAX_MODE else mode for mode in modes]), store.left)
        store.corner = Slot(corner_key, corner_values, store.corner_slot(ctu_x))
        store.line = line
        return beats

    # CU
    def _code_cu(self, ctu_x, ctu_y, existing, position, word, first):
        fields = decode_candidate(word)
        result = CuResult()
        result.word = word
        result.sequence = self.sequence
        result.ctu = (ctu_x, ctu_y)
        z_index = existing[position]
        result.z_index = z_index
        avail = first["avail"]

        # input errors
        errors = 0
        if fields["z_index"] != z_index:
            errors |= ERROR_ORDER
        count = fields["count"]
        if count == 0:
            count = 1
            errors |= ERROR_COUNT
        elif count > self.lanes:
            count = self.lanes
            errors |= ERROR_COUNT
        modes = []
        for slot in range(count):
            mode = fields["modes"][slot]
            if mode > MAX_MODE:
                mode = DC
                errors |= ERROR_MODE
            modes.append(mode)

        # starting set
        if position == 0:
            command = first["command"]
            entry = first["entry"]
            result.command = command
            if command in (COMMAND_RESTORE, COMMAND_RELOAD) and 60 <= entry < INIT_ENTRY:
                errors |= ERROR_COMMAND
                entry = INIT_ENTRY
            name = "reload" if command == COMMAND_RELOAD else "restore"
            if command == COMMAND_INIT or (self.first_cu and command == COMMAND_CONTINUE):
                start = self.checkpoints[INIT_ENTRY]
                result.start = "init (first CU after enable)" if self.first_cu else "init"
            elif command in (COMMAND_RESTORE, COMMAND_RELOAD):
                if entry not in self.checkpoints:
                    raise ValueError(f"{name} of entry {entry}, never written")
                start = self.checkpoints[entry]
                result.start = f"{name} {entry}"
            else:
                start = self.committed
                result.start = "continue"
            result.start_set = start
        else:
            start = self.committed
        self.first_cu = False
        result.errors = errors
        self.error |= errors

        # MPM neighbours
        local_x, local_y = CU_ORIGIN[z_index]
        if local_x > 0:
            left_mode = self.modes[ctu_x, ctu_y][_z_of(local_x - 8, local_y)]
        elif avail & AVAIL_LEFT and ctu_x > 0:
            left_mode = self.modes[ctu_x - 1, ctu_y][_z_of(CTU_SIZE - 8, local_y)]
        else:
            left_mode = DC
        above_mode = self.modes[ctu_x, ctu_y][_z_of(local_x, local_y - 8)] if local_y > 0 else DC
        mpm = mpm_list(left_mode, above_mode)
        result.neighbours = (left_mode, above_mode)
        result.mpm = mpm

        # lanes
        geometry = CuGeometry(self.picture, ctu_x, ctu_y, z_index, avail)
        cache = {}
        best = None
        for slot, mode in enumerate(modes):
            if mode not in cache:
                coeff8, coeff4 = geometry.coefficients(mode)
                cache[mode] = (coeff8, coeff4, count_split8(start, mode, mpm, coeff8),
                               count_split4(start, mode, mpm, coeff4))
            coeff8, coeff4, counter8, counter4 = cache[mode]
            slot_result = SlotResult(slot, mode, mode in mpm, (counter8, counter4))
            result.slots.append(slot_result)
            for split in (0, 1):
                key = (slot_result.costs[split], slot, split)
                if best is None or key < best:
                    best = key
        cost, slot, split = best
        if cost >= 1 << 24:
            raise OverflowError("CU cost exceeds 24 bits")
        mode = modes[slot]
        coeff8, coeff4, counter8, counter4 = cache[mode]
        result.winner = slot
        result.split = split
        result.cost = cost
        self.committed = list((counter8, counter4)[split].set)
        result.committed = self.committed
        self.modes[ctu_x, ctu_y][z_index] = mode

        # outputs
        if split:
            coefficients = [value for c in range(3) for block in coeff4[c] for value in block]
        else:
            coefficients = [value for c in range(3) for value in coeff8[c]]
        result.coefficients = coefficients
        result.last_cu = 1 if position == len(existing) - 1 else 0
        result.residual = residual_words(coefficients, split, result.last_cu, self.sequence)
        result.decision = decision_word(mode, split, cost)
        if result.last_cu:
            self.checkpoints[first["ctu_x"]] = list(self.committed)
        self.sequence += 1
        return result


def _z_of(x, y):
    return Z4[y >> 2][x >> 2] >> 2


# debug listing
def describe_cu(result, label=""):
    lines = []
    header = (f"cu {result.sequence} ctu {result.ctu[0]},{result.ctu[1]} z {result.z_index}"
              f" word {result.word:016x}")
    if label:
        header += f" class {label}"
    lines.append(header)
    if result.command is not None:
        lines.append(f"  start {result.start}, command {result.command}")
    if result.errors:
        names = [name for bit, name in ((ERROR_COUNT, "COUNT"), (ERROR_MODE, "MODE"), (ERROR_ORDER, "ORDER"),
                                        (ERROR_COMMAND, "COMMAND")) if result.errors & bit]
        lines.append(f"  errors {' '.join(names)}")
    lines.append(f"  neighbours left {result.neighbours[0]} above {result.neighbours[1]}"
                 f" mpm {' '.join(str(mode) for mode in result.mpm)}")
    for slot in result.slots:
        parts = [f"  slot {slot.slot} mode {slot.mode:2d} mpm {int(slot.mpm_hit)}"]
        for name, counter in zip(("8x8", "4x4"), slot.counters):
            parts.append(f"{name} cost {counter.cost:7d} ctx {counter.context_bins:3d} bypass {counter.bypass_bins:4d}")
        lines.append(" | ".join(parts))
    winner = result.slots[result.winner]
    counter = winner.counters[result.split]
    lines.append(f"  winner slot {result.winner} mode {winner.mode} split {'4x4' if result.split else '8x8'}"
                 f" cost {result.cost} ctx {counter.context_bins} last {result.last_cu}"
                 f" StatCoeff[1] {result.committed[STAT_CHROMA]} StatCoeff[3] {result.committed[STAT_LUMA]}")
    lines.append(f"  decision {result.decision:08x}")
    return "\n".join(lines)


def context_bins(result):
    """Context-coded bins of the winning counter and of the longest counter of the CU."""
    winner = result.slots[result.winner].counters[result.split].context_bins
    worst = max(counter.context_bins for slot in result.slots for counter in slot.counters)
    return winner, worst


# command line
def _read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def main(argv=None):
    parser = argparse.ArgumentParser(description="LIRA reference model tools")
    commands = parser.add_subparsers(dest="command", required=True)
    init_parser = commands.add_parser("init", help="print the init set for a slice QP")
    init_parser.add_argument("qp", type=int)
    decode_parser = commands.add_parser("decode", help="print the fields of a cand, res or dec hex file")
    decode_parser.add_argument("kind", choices=("cand", "res", "dec"))
    decode_parser.add_argument("path")
    arguments = parser.parse_args(argv)

    if arguments.command == "init":
        context_set = init_set(arguments.qp)
        for index in range(NUM_CTX):
            state = context_set[index]
            print(f"{index:2d} init {INIT_VALUES[index]:3d} valMps {state >> 6} pStateIdx {state & 63:2d}")
        print(f"entry {pack_set(context_set):0256x}")
        return 0

    for index, word in enumerate(_read_hex(arguments.path)):
        if arguments.kind == "cand":
            fields = decode_candidate(word)
            modes = " ".join(f"{mode:2d}" for mode in fields["modes"])
            print(f"{index:5d} count {fields['count']} modes {modes} z {fields['z_index']:2d}"
                  f" ctu_x {fields['ctu_x']:2d} command {fields['command']} entry {fields['entry']:2d}"
                  f" avail {fields['avail']:x} bottom {fields['bottom']}")
        elif arguments.kind == "res":
            values = [((word >> (10 * j)) & 0x3FF) - (0x400 if (word >> (10 * j + 9)) & 1 else 0)
                      for j in range(COEFFS_PER_WORD)]
            print(f"{index:6d} word {(word >> 120) & 15:2d} split {(word >> 124) & 1} last {(word >> 125) & 1}"
                  f" sequence {(word >> 126) & 3} " + " ".join(f"{value:4d}" for value in values))
        else:
            print(f"{index:5d} mode {word & 63:2d} split {(word >> 6) & 1} rdpcm {(word >> 7) & 1}"
                  f" cost {word >> 8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
