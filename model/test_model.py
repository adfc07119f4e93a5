#!/usr/bin/env python3
"""Self-test of the LIRA reference model: worked examples and cross-checks."""

import copy
import os
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lira_model as model  # noqa: E402
from workload import Random  # noqa: E402


class PackageTest(unittest.TestCase):
    def test_constants_match_rtl_package(self):
        with open(model.PACKAGE_PATH) as handle:
            text = handle.read()
        values = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
        for name, value in values.items():
            if (name.startswith("CTX_") and name != "CTX_BITS") or name in ("NUM_CTX", "INIT_ENTRY"):
                self.assertEqual(getattr(model, name), value, name)
        self.assertEqual(values["LANES"], model.LANES)
        self.assertEqual(values["NUM_CTX"] * values["CTX_BITS"] + 2 * values["STAT_BITS"], 453)
        self.assertEqual(len(model.INIT_VALUES), model.NUM_CTX)


class BinarizationTest(unittest.TestCase):
    def test_remaining_length(self):
        # Rice 0: unary up to 3, then 1111 and an order-1 Exp-Golomb code
        self.assertEqual([model.remaining_length(v, 0) for v in range(8)], [1, 2, 3, 4, 6, 6, 8, 8])
        self.assertEqual(model.remaining_length(7, 1), 5)
        self.assertEqual(model.remaining_length(8, 1), 7)
        self.assertEqual(model.remaining_length(63, 4), 8)
        self.assertEqual(model.remaining_length(64, 4), 10)
        self.assertEqual(model.remaining_length(509, 0), 20)

    def test_mpm_lists(self):
        self.assertEqual(model.mpm_list(1, 1), [0, 1, 26])
        self.assertEqual(model.mpm_list(0, 0), [0, 1, 26])
        self.assertEqual(model.mpm_list(10, 10), [10, 9, 11])
        self.assertEqual(model.mpm_list(2, 2), [2, 33, 3])
        self.assertEqual(model.mpm_list(34, 34), [34, 33, 3])
        self.assertEqual(model.mpm_list(0, 26), [0, 26, 1])
        self.assertEqual(model.mpm_list(1, 0), [1, 0, 26])
        self.assertEqual(model.mpm_list(10, 26), [10, 26, 0])

    def test_init_states_at_qp_26(self):
        states = model.init_set(26)
        # {valMps, pStateIdx}
        expected = {0: (1, 0), 1: (1, 0), 3: (0, 8), 4: (0, 8), 5: (1, 15), 9: (1, 7)}
        for index, (mps, probability) in expected.items():
            self.assertEqual((states[index] >> 6, states[index] & 63), (mps, probability), index)
        self.assertEqual(states[model.STAT_CHROMA:], [0, 0])
        self.assertEqual(model.init_set(60), model.init_set(51))
        self.assertEqual(model.init_set(-4), model.init_set(0))

    def test_set_packing(self):
        states = model.init_set(33)
        states[model.STAT_CHROMA] = 5
        states[model.STAT_LUMA] = 32
        word = model.pack_set(states)
        self.assertLess(word, 1 << 453)
        self.assertEqual((word >> 441) & 63, 5)
        self.assertEqual((word >> 447) & 63, 32)
        self.assertEqual(model.unpack_set(word), states)

    def test_state_transitions(self):
        self.assertEqual([model.TRANS_IDX_LPS[state] for state in range(0, 64, 5)],
                         [0, 4, 8, 12, 16, 19, 23, 26, 29, 32, 34, 36, 37])
        mps_state = (1 << 6) | 0
        self.assertEqual(model.NEXT_STATE[(mps_state << 1) | 0], 0)
        self.assertEqual(model.NEXT_STATE[(mps_state << 1) | 1], (1 << 6) | 1)
        self.assertEqual(model.NEXT_STATE[(((1 << 6) | 62) << 1) | 1], (1 << 6) | 62)
        self.assertEqual(model.NEXT_STATE[(((1 << 6) | 20) << 1) | 0], (1 << 6) | 16)
        self.assertEqual(model.BIN_COST[(20 << 1) | 0], model.COST_MPS[20])
        self.assertEqual(model.BIN_COST[(20 << 1) | 1], model.COST_LPS[20])


class PredictionTest(unittest.TestCase):
    def test_dc_4x4(self):
        top = [0, 50, 60, 70, 80, 0, 0, 0, 0]
        left = [0, 10, 20, 30, 40, 0, 0, 0, 0]
        self.assertEqual(model.predict(model.DC, top, left, 4), [45] * 16)

    def test_planar_4x4(self):
        top = [0, 0, 0, 0, 0, 60, 60, 60, 60]
        left = [0] * 9
        # ((x + 1) * 60 + 4) >> 3
        self.assertEqual(model.predict(model.PLANAR, top, left, 4), [8, 15, 23, 30] * 4)

    def test_pure_directions(self):
        top = [7] + [10 * k for k in range(1, 9)]
        left = [7] + [100 + k for k in range(1, 9)]
        vertical = model.predict(26, top, left, 4)
        horizontal = model.predict(10, top, left, 4)
        diagonal = model.predict(2, top, left, 4)
        for y in range(4):
            for x in range(4):
                self.assertEqual(vertical[4 * y + x], top[x + 1])
                self.assertEqual(horizontal[4 * y + x], left[y + 1])
                # mode 2 reads p[-1][x + y + 1]
                self.assertEqual(diagonal[4 * y + x], left[x + y + 2])

    def test_angular_against_equations(self):
        random = Random(11)
        for size in (4, 8):
            for _ in range(20):
                corner = random.below(256)
                top = [corner] + [random.below(256) for _ in range(2 * size)]
                left = [corner] + [random.below(256) for _ in range(2 * size)]
                for mode in range(35):
                    self.assertEqual(model.predict(mode, top, left, size), literal_prediction(mode, top, left, size),
                                     (size, mode))

    def test_substitution(self):
        picture = model.Picture(64, 64)
        picture.put_ctu(0, 0, [[200] * 4096] * 3)
        plan = picture.reference_plan(0, 0, 8, 0, 0, 0, 0)
        self.assertEqual(picture.reference(0, plan), ([128] * 17, [128] * 17))
        plane = [row * 64 + column & 255 for row in range(64) for column in range(64)]
        picture.put_ctu(0, 0, [plane] * 3)
        # CU 9 at (8, 16): left in CU 8, above-right in CU 6, below-left in CU 10 not yet coded
        top, left = picture.reference(0, picture.reference_plan(8, 16, 8, 36, 0, 0, 0))
        self.assertEqual(left[1:9], [plane[(16 + y) * 64 + 7] for y in range(8)])
        self.assertEqual(left[9:], [plane[23 * 64 + 7]] * 8)
        self.assertEqual(top[0], plane[15 * 64 + 7])
        self.assertEqual(top[1:], [plane[15 * 64 + 8 + x] for x in range(16)])
        # 4x4 TB 1 of CU 0 at (4, 0): left is TB 0, below-left (TB 2) not yet coded, nothing above
        top, left = picture.reference(0, picture.reference_plan(4, 0, 4, 1, 0, 0, 0))
        self.assertEqual(left[1:5], [plane[y * 64 + 3] for y in range(4)])
        self.assertEqual(left[5:], [plane[3 * 64 + 3]] * 4)
        self.assertEqual(left[0], plane[3])
        self.assertEqual(top, [plane[3]] * 9)

    def test_rdpcm_and_rotation(self):
        source = list(range(16))
        prediction = [0] * 16
        self.assertEqual(model.residual_coefficients(source, prediction, 4, 26), [4] * 12 + [3, 2, 1, 0])
        horizontal = model.residual_coefficients(source, prediction, 4, 10)
        self.assertEqual(horizontal, [1, 1, 1, 12, 1, 1, 1, 8, 1, 1, 1, 4, 1, 1, 1, 0])
        self.assertEqual(model.residual_coefficients(source, prediction, 4, 5), source[::-1])


class ResidualTest(unittest.TestCase):
    def count(self, coeffs, log2_size, chroma=False, scan=0, start=None):
        counter = model.BitCounter(start or model.init_set(26))
        model.count_residual(counter, coeffs, log2_size, chroma, scan)
        return counter

    def test_single_dc(self):
        # last x prefix, last y prefix, greater1 flag; one sign bin
        counter = self.count([1] + [0] * 15, 2)
        self.assertEqual((counter.context_bins, counter.bypass_bins), (3, 1))

    def test_single_coefficient_8x8(self):
        # (5, 0): x prefix 4 (5 bins) and suffix, y prefix 1 bin, sub-block 2 significance 2 bins and greater1,
        # coded_sub_block_flag of sub-block 1, 16 significance bins of sub-block 0; two bypass bins
        coeffs = [0] * 64
        coeffs[5] = -1
        counter = self.count(coeffs, 3)
        self.assertEqual((counter.context_bins, counter.bypass_bins), (26, 2))

    def test_remaining_with_statcoeff(self):
        # nine coefficients of 1: the ninth has base level 1 and remaining 0
        coeffs = [0] * 16
        raster = model.FULL_SCANS[2, 0][0]
        for position in raster[:9]:
            coeffs[position] = 1
        plain = self.count(coeffs, 2)
        start = model.init_set(26)
        start[model.STAT_LUMA] = 4
        carried = self.count(coeffs, 2, start=start)
        self.assertEqual(carried.bypass_bins - plain.bypass_bins, 1)
        self.assertEqual(carried.set[model.STAT_LUMA], 3)
        self.assertEqual(plain.set[model.STAT_LUMA], 0)

    def test_rice_start_above_four(self):
        # level 100 at DC: base level 3, remaining 97 with cRiceParam 20 / 4 = 5, no ceiling:
        # prefix 97 >> 5 = 3 ones and a zero, 5 suffix bins, then the sign
        start = model.init_set(26)
        start[model.STAT_LUMA] = 20
        counter = self.count([100] + [0] * 15, 2, start=start)
        self.assertEqual((counter.context_bins, counter.bypass_bins), (4, 10))
        self.assertEqual(counter.set[model.STAT_LUMA], 21)

    def test_against_syntax(self):
        random = Random(29)
        for log2_size in (2, 3):
            for chroma in (False, True):
                for scan in range(3):
                    for trial in range(60):
                        coeffs = random_block(random, 1 << log2_size, trial)
                        start = [random.below(128) & 0x7E | random.below(2) for _ in range(model.NUM_CTX)]
                        start = [state if state & 63 < 63 else state - 1 for state in start]
                        start += [random.below(20), random.below(20)]
                        counter = self.count(coeffs, log2_size, chroma, scan, start)
                        states = list(start)
                        context_cost, context_bins, bypass_bins = literal_residual(states, coeffs, log2_size,
                                                                                  chroma, scan)
                        label = (log2_size, chroma, scan, trial)
                        self.assertEqual(counter.context_bins, context_bins, label)
                        self.assertEqual(counter.bypass_bins, bypass_bins, label)
                        self.assertEqual(counter.context_cost, context_cost, label)
                        self.assertEqual(counter.set, states, label)


class BlockTest(unittest.TestCase):
    def setUp(self):
        self.random = Random(5)

    def words(self, picture, ctu_x, modes_for, command=model.COMMAND_INIT, avail=0, entry=0, ctu_y=0):
        bottom = 1 if ctu_y == (picture.height - 1) >> 6 else 0
        return [model.encode_candidate(*modes_for(z), z, ctu_x, command, entry, avail, bottom)
                for z in picture.existing_cus(ctu_x, ctu_y)]

    def test_candidate_word(self):
        word = model.encode_candidate(4, [1, 2, 3, 34, 40, 63], 55, 59, 2, 17, 0b1010, 1)
        fields = model.decode_candidate(word)
        self.assertEqual(fields, {"count": 4, "modes": [1, 2, 3, 34, 40, 63], "z_index": 55, "ctu_x": 59,
                                  "command": 2, "entry": 17, "avail": 0b1010, "bottom": 1})
        self.assertEqual(model.decision_word(26, 1, 0x123456), 0x123456DA)

    def test_flat_cu_and_output_words(self):
        lira = model.Lira(4)
        lira.enable(26, 64, 8)
        plane = [90] * 4096
        words = self.words(lira.picture, 0, lambda z: (2, [0, 1, 0, 0, 0, 0]))
        results = lira.code_ctu(0, 0, [plane] * 3, words)
        self.assertEqual([result.z_index for result in results], [0, 1, 4, 5, 16, 17, 20, 21])
        second = results[1]
        # zero residual: 8 context-coded bins, mpm_idx 0 is one bypass bin
        counter = second.slots[0].counters[0]
        self.assertEqual((second.winner, second.split), (0, 0))
        self.assertEqual((counter.context_bins, counter.bypass_bins), (8, 1))
        # four cbf_luma at depth 1 instead of one at depth 0
        self.assertEqual(second.slots[0].counters[1].context_bins, 11)
        self.assertEqual(second.decision & 0xFF, 0)
        self.assertEqual(second.residual[5], (5 << 120) | (1 << 126))
        self.assertEqual([result.last_cu for result in results], [0] * 7 + [1])
        self.assertEqual(lira.checkpoints[0], results[-1].committed)
        first = results[0]
        self.assertEqual(first.coefficients[0], 90 - 128)
        self.assertEqual(first.residual[0] & 0x3FF, (90 - 128) & 0x3FF)

    def test_error_substitutions(self):
        lira = model.Lira(4)
        lira.enable(26, 64, 8)
        words = self.words(lira.picture, 0, lambda z: (4, [26, 10, 0, 1, 0, 0]), command=2, entry=61)
        fields = [(0, [40, 10, 0, 1, 0, 0], 0), (7, [2, 3, 4, 5, 6, 7], 1), (2, [18, 50, 63, 63, 0, 0], 5)]
        for index, (count, modes, z_index) in enumerate(fields):
            words[index] = model.encode_candidate(count, modes, z_index, 0, 2, 61, 0, 1)
        plane = [self.random.below(256) for _ in range(4096)]
        results = lira.code_ctu(0, 0, [plane] * 3, words)
        self.assertEqual([slot.mode for slot in results[0].slots], [1])
        self.assertEqual([slot.mode for slot in results[1].slots], [2, 3, 4, 5])
        self.assertEqual([slot.mode for slot in results[2].slots], [18, 1])
        self.assertEqual(results[2].z_index, 4)
        self.assertEqual(results[0].errors, model.ERROR_COUNT | model.ERROR_MODE | model.ERROR_COMMAND)
        self.assertEqual(results[1].errors, model.ERROR_COUNT)
        self.assertEqual(results[2].errors, model.ERROR_ORDER | model.ERROR_MODE)
        self.assertEqual(lira.error, 0b10111)

    def test_commands(self):
        lira = model.Lira(4)
        lira.enable(30, 128, 8)
        plane = [self.random.below(256) for _ in range(4096)]
        candidates = lambda z: (4, [0, 1, 10, 26, 0, 0])  # noqa: E731
        lira.code_ctu(0, 0, [plane] * 3, self.words(lira.picture, 0, candidates))
        after_first = list(lira.committed)
        lira.code_ctu(1, 0, [plane] * 3, self.words(lira.picture, 1, candidates, model.COMMAND_RESTORE,
                                                    model.AVAIL_LEFT))
        self.assertEqual(lira.checkpoints[1], lira.committed)
        restart = lira.code_ctu(1, 0, [plane] * 3, [word | (2 << 51) for word in
                                                    self.words(lira.picture, 1, candidates, 0)])
        self.assertEqual(restart[0].start, "restore 0")
        self.assertEqual(lira.checkpoints[0], after_first)
        lira.enable(40, 128, 8)
        results = lira.code_ctu(0, 0, [plane] * 3, self.words(lira.picture, 0, candidates, model.COMMAND_RESTORE))
        self.assertEqual(results[0].start, "restore 0")
        self.assertEqual(results[0].start_set, after_first)
        self.assertEqual(lira.checkpoints[model.INIT_ENTRY], model.init_set(40))
        self.assertEqual(results[0].sequence, 0)

        # after enable: continue takes the init set, a bad entry the init set with COMMAND
        for command, entry, start, errors in ((0, 5, "init (first CU after enable)", 0),
                                              (2, 60, "restore 63", model.ERROR_COMMAND),
                                              (3, 62, "reload 63", model.ERROR_COMMAND),
                                              (3, 1, "reload 1", 0)):
            lira.enable(40, 128, 8)
            results = lira.code_ctu(0, 0, [plane] * 3, self.words(lira.picture, 0, candidates, command, entry=entry))
            self.assertEqual((results[0].start, results[0].errors), (start, errors))
            expected = lira.checkpoints[entry] if start == "reload 1" else model.init_set(40)
            self.assertEqual(results[0].start_set, expected)


class ReloadTest(unittest.TestCase):
    """Reload beats and the neighbour rules, on a 200x136 picture (A = 13, row 2 holds 8 lines)."""

    def setUp(self):
        self.random = Random(7)
        self.lira = model.Lira(3)
        self.lira.enable(32, 200, 136)
        self.candidates = lambda z: (3, [26, 10, 18, 0, 0, 0])  # noqa: E731
        for ctu_x in range(4):
            self.lira.preload_ctu(ctu_x, 0, self.noise(), [self.random.below(35) for _ in range(64)])

    def noise(self):
        return [[self.random.below(256) for _ in range(4096)] for _ in range(3)]

    def words(self, ctu_x, ctu_y, command=0, entry=0, avail=0):
        picture = self.lira.picture
        bottom = 1 if ctu_y == (picture.height - 1) >> 6 else 0
        return [model.encode_candidate(*self.candidates(z), z, ctu_x, command, entry, avail, bottom)
                for z in picture.existing_cus(ctu_x, ctu_y)]

    def code(self, ctu_x, ctu_y, command=0, entry=0, avail=0, planes=None, dc_code=model.DC, line_beats=None):
        planes = planes or self.noise()
        return self.lira.code_ctu(ctu_x, ctu_y, planes, self.words(ctu_x, ctu_y, command, entry, avail),
                                  filler=lambda limit: limit - 1, dc_code=dc_code, line_beats=line_beats)

    def test_beats(self):
        lira = self.lira
        modes = lira.modes[0, 0]
        modes[model._z_of(56, 16)] = model.DC
        self.code(0, 1, model.COMMAND_RELOAD, 63, model.AVAIL_ABOVE | model.AVAIL_ABOVE_RIGHT)
        self.code(1, 1)
        lira.modes[1, 1][model._z_of(56, 24)] = model.DC
        results = self.code(2, 1, model.COMMAND_RELOAD, 63, model.AVAIL_LEFT, dc_code=63)
        beats = lira.reload
        picture = lira.picture
        self.assertEqual(len(beats), 13 + 3 * 13)

        # header: left modes of CTU 1, DC sent as 63, corner samples, A
        header = beats[0]
        expected = [lira.modes[1, 1][model._z_of(56, 8 * i)] for i in range(8)]
        expected = [63 if mode == model.DC else mode for mode in expected]
        self.assertEqual([(header >> (6 * i)) & 63 for i in range(8)], expected)
        self.assertEqual([(header >> (48 + 8 * c)) & 255 for c in range(3)],
                         [picture.sample(c, 127, 63) for c in range(3)])
        self.assertEqual((header >> 72) & 255, 13)
        self.assertEqual(header >> 80, 0)

        # left column, rows 16j + i of component c
        for c in range(3):
            for j in range(4):
                beat = beats[1 + 4 * c + j]
                self.assertEqual([(beat >> (8 * i)) & 255 for i in range(16)],
                                 [picture.sample(c, 127, 64 + 16 * j + i) for i in range(16)])

        # line buffer: row 1's bottom row before x = 128, row 0's from there, filler beyond x = 199
        for c in range(3):
            for k in range(13):
                beat = beats[13 + 13 * c + k]
                values = [(beat >> (8 * i)) & 255 for i in range(16)]
                for i, value in enumerate(values):
                    x = 16 * k + i
                    if x >= 200:
                        self.assertEqual(value, 255)
                    else:
                        self.assertEqual(value, picture.sample(c, x, 127 if x < 128 else 63))

        # the header's 63 is taken as DC
        cu = next(result for result in results if result.z_index == model._z_of(0, 24))
        self.assertEqual(cu.neighbours[0], model.DC)

    def test_long_reload(self):
        everything = model.AVAIL_LEFT | model.AVAIL_ABOVE_LEFT | model.AVAIL_ABOVE | model.AVAIL_ABOVE_RIGHT
        self.lira.preload_ctu(0, 1, self.noise(), [self.random.below(35) for _ in range(64)])
        sources = [self.noise() for _ in range(2)]
        short_lira = copy.deepcopy(self.lira)
        long_results = self.code(1, 1, model.COMMAND_RELOAD, 63, everything, sources[0], line_beats=255)
        long_beats = self.lira.reload
        long_results += self.code(2, 1, avail=everything, planes=sources[1])
        long_lira, self.lira = self.lira, short_lira
        short_results = self.code(1, 1, model.COMMAND_RELOAD, 63, everything, sources[0])
        short_beats = self.lira.reload
        short_results += self.code(2, 1, avail=everything, planes=sources[1])

        # A = 255: the picture's beats, then filler, with k from 240 on dropped
        self.assertEqual(len(long_beats), 13 + 3 * 255)
        self.assertEqual((long_beats[0] >> 72) & 255, 255)
        self.assertEqual(long_beats[0] & ((1 << 72) - 1), short_beats[0] & ((1 << 72) - 1))
        self.assertEqual(long_beats[1:13], short_beats[1:13])
        for c in range(3):
            start = 13 + 255 * c
            self.assertEqual(long_beats[start:start + 13], short_beats[13 + 13 * c:13 + 13 * (c + 1)])
            self.assertEqual(set(long_beats[start + 13:start + 255]), {(1 << 128) - 1})
        self.assertEqual(sorted(long_lira.store.line), list(range(60)))

        mask = ~(3 << 126)
        self.assertEqual([(result.decision, [word & mask for word in result.residual]) for result in long_results],
                         [(result.decision, [word & mask for word in result.residual]) for result in short_results])

        # A must reach the right edge and fit in eight bits
        for line_beats in (12, 256):
            with self.assertRaises(ValueError):
                self.code(1, 1, model.COMMAND_RELOAD, 63, everything, sources[0], line_beats=line_beats)

    def test_neighbour_rules(self):
        lira = self.lira
        everything = model.AVAIL_LEFT | model.AVAIL_ABOVE_LEFT | model.AVAIL_ABOVE | model.AVAIL_ABOVE_RIGHT

        # after enable nothing is held, so the row above needs a reload
        lira.preload_ctu(0, 1, self.noise(), [self.random.below(35) for _ in range(64)])
        with self.assertRaises(ValueError):
            self.code(1, 1, model.COMMAND_INIT, 0, model.AVAIL_ABOVE)
        self.code(1, 1, model.COMMAND_RELOAD, 63, everything)
        self.assertEqual(lira.store.line[0].key, lira.picture.key(0, 1))
        self.assertEqual(lira.store.line[2].key, lira.picture.key(2, 0))
        self.code(2, 1, avail=everything)
        self.code(3, 1, avail=model.AVAIL_LEFT | model.AVAIL_ABOVE_LEFT | model.AVAIL_ABOVE)

        # row 2 (bottom, 8 lines) reads row 1 but copies nothing
        self.assertEqual(lira.held(1, 2), model.AVAIL_ABOVE_LEFT | model.AVAIL_ABOVE | model.AVAIL_ABOVE_RIGHT)
        self.code(2, 2, model.COMMAND_RESTORE, 1, model.AVAIL_ABOVE | model.AVAIL_ABOVE_RIGHT)
        line = dict(lira.store.line)
        self.code(3, 2, avail=everything)
        self.assertEqual(lira.store.line, line)
        self.assertEqual(lira.held(2, 2) & model.AVAIL_ABOVE, model.AVAIL_ABOVE)

        # a jump back needs a reload, and the reload rewrites every column
        self.assertEqual(lira.held(1, 1) & model.AVAIL_LEFT, 0)
        with self.assertRaises(ValueError):
            self.code(2, 1, model.COMMAND_RESTORE, 1, model.AVAIL_LEFT)
        self.code(2, 1, model.COMMAND_RELOAD, 1, everything)
        # (column 2 then takes the copy of the reloaded CTU itself)
        self.assertEqual([lira.store.line[k].key for k in range(4)],
                         [lira.picture.key(0, 1), lira.picture.key(1, 1), lira.picture.key(2, 1),
                          lira.picture.key(3, 0)])
        self.assertEqual(lira.store.line[3].replaced.key, lira.picture.key(3, 1))

        # the next CTU takes its corner from the column that the reload wrote
        slot = lira.store.corner_slot(3)
        self.assertEqual(slot.key, lira.picture.key(2, 0))
        self.assertIsNotNone(slot.replaced)
        self.code(3, 1, avail=model.AVAIL_LEFT | model.AVAIL_ABOVE_LEFT | model.AVAIL_ABOVE)

    def test_restart_equals_first_coding(self):
        lira = self.lira
        everything = model.AVAIL_LEFT | model.AVAIL_ABOVE_LEFT | model.AVAIL_ABOVE | model.AVAIL_ABOVE_RIGHT
        sources = {ctu_x: self.noise() for ctu_x in range(4)}
        self.code(0, 1, model.COMMAND_RELOAD, 63, model.AVAIL_ABOVE | model.AVAIL_ABOVE_RIGHT, sources[0])
        first = []
        for ctu_x in range(1, 4):
            avail = everything if ctu_x < 3 else everything & ~model.AVAIL_ABOVE_RIGHT
            first += self.code(ctu_x, 1, avail=avail, planes=sources[ctu_x])
        again = self.code(1, 1, model.COMMAND_RELOAD, 0, everything, sources[1])
        again += self.code(2, 1, avail=everything, planes=sources[2])
        again += self.code(3, 1, avail=everything & ~model.AVAIL_ABOVE_RIGHT, planes=sources[3])
        mask = ~(3 << 126)
        self.assertEqual([(result.decision, [word & mask for word in result.residual]) for result in first],
                         [(result.decision, [word & mask for word in result.residual]) for result in again])


# independent transcriptions
def literal_prediction(mode, top, left, size):
    def p(x, y):
        return top[x + 1] if y == -1 else left[y + 1]

    if mode < 2:
        return model.predict(mode, top, left, size)
    angle = model.INTRA_PRED_ANGLE[mode]
    ref = {}
    if mode >= 18:
        for x in range(size + 1):
            ref[x] = p(-1 + x, -1)
        if angle < 0 and (size * angle) >> 5 < -1:
            for x in range((size * angle) >> 5, 0):
                ref[x] = p(-1, -1 + ((x * model.INV_ANGLE[mode] + 128) >> 8))
        else:
            for x in range(size + 1, 2 * size + 1):
                ref[x] = p(-1 + x, -1)
    else:
        for x in range(size + 1):
            ref[x] = p(-1, -1 + x)
        if angle < 0 and (size * angle) >> 5 < -1:
            for x in range((size * angle) >> 5, 0):
                ref[x] = p(-1 + ((x * model.INV_ANGLE[mode] + 128) >> 8), -1)
        else:
            for x in range(size + 1, 2 * size + 1):
                ref[x] = p(-1, -1 + x)
    out = [0] * (size * size)
    for y in range(size):
        for x in range(size):
            along, across = (y, x) if mode >= 18 else (x, y)
            index = ((along + 1) * angle) >> 5
            fraction = ((along + 1) * angle) & 31
            if fraction:
                value = ((32 - fraction) * ref[across + index + 1] + fraction * ref[across + index + 2] + 16) >> 5
            else:
                value = ref[across + index + 1]
            out[y * size + x] = value
    return out


def random_block(random, size, trial):
    density = [5, 20, 50, 90][trial % 4]
    spread = [1, 2, 6, 40, 510][trial % 5]
    block = [0] * (size * size)
    for index in range(size * size):
        if random.below(100) < density:
            block[index] = random.between(1, spread) * (1 if random.below(2) else -1)
    if not any(block):
        block[random.below(size * size)] = 1
    return block


def literal_residual(states, coeffs, log2_size, chroma, scan_index):
    """residual_coding() of a bypass TB, bin by bin, with ctxInc as the standard derives it."""
    size = 1 << log2_size
    c_idx = 1 if chroma else 0
    totals = [0, 0, 0]

    def context_bin(ctx_index, value):
        key = (states[ctx_index] << 1) | value
        totals[0] += model.BIN_COST[key]
        totals[1] += 1
        states[ctx_index] = model.NEXT_STATE[key]

    def level(x, y):
        return coeffs[y * size + x]

    def scan(block_size):
        if scan_index == 0:
            order, x, y = [], 0, 0
            while len(order) < block_size * block_size:
                while y >= 0:
                    if x < block_size and y < block_size:
                        order.append((x, y))
                    y, x = y - 1, x + 1
                y, x = x, 0
            return order
        if scan_index == 1:
            return [(i % block_size, i // block_size) for i in range(block_size * block_size)]
        return [(i // block_size, i % block_size) for i in range(block_size * block_size)]

    sub_scan = scan(size >> 2)
    inner = scan(4)
    positions = [(4 * xs + xp, 4 * ys + yp) for xs, ys in sub_scan for xp, yp in inner]
    last = max(i for i, (x, y) in enumerate(positions) if level(x, y))
    last_x, last_y = positions[last]
    if scan_index == 2:
        last_x, last_y = last_y, last_x

    for position, syntax_offset in ((last_x, 0), (last_y, 9)):
        prefix = [0, 1, 2, 3, 4, 4, 5, 5][position]
        c_max = (log2_size << 1) - 1
        if c_idx == 0:
            ctx_offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
            ctx_shift = (log2_size + 1) >> 2
        else:
            ctx_offset = 15
            ctx_shift = log2_size - 2
        bins = [1] * prefix + ([0] if prefix < c_max else [])
        for bin_index, value in enumerate(bins):
            ctx_inc = (bin_index >> ctx_shift) + ctx_offset
            context_bin(9 + syntax_offset + ctx_inc if ctx_inc < 15 else 15 + syntax_offset + ctx_inc - 15, value)
        if prefix > 3:
            totals[2] += (prefix >> 1) - 1

    groups = size >> 2
    csbf = {}
    last_sub_block = last // 16
    stat = model.STAT_CHROMA if chroma else model.STAT_LUMA
    previous_greater1_ctx = None
    for i in range(last_sub_block, -1, -1):
        xs, ys = sub_scan[i]
        members = [positions[16 * i + n] for n in range(16)]
        if i == last_sub_block or i == 0:
            csbf[xs, ys] = 1
            infer = False
        else:
            flag = 1 if any(level(x, y) for x, y in members) else 0
            csb_ctx = csbf.get((xs + 1, ys), 0) + csbf.get((xs, ys + 1), 0)
            context_bin(27 + min(csb_ctx, 1) + (2 if c_idx else 0), flag)
            csbf[xs, ys] = flag
            infer = True
        if not csbf[xs, ys]:
            continue
        significant = {}
        start = last % 16 if i == last_sub_block else 16
        if i == last_sub_block:
            significant[last % 16] = 1
        for n in range(start - 1, -1, -1):
            x, y = members[n]
            if n > 0 or not infer:
                significant[n] = 1 if level(x, y) else 0
                context_bin(31 + c_idx, significant[n])
                if significant[n]:
                    infer = False
            else:
                significant[n] = 1
        greater1 = {}
        first_g1 = -1
        number = 0
        ctx_set = 0 if (i == 0 or c_idx > 0) else 2
        if previous_greater1_ctx is not None and previous_greater1_ctx == 0:
            ctx_set += 1
        greater1_ctx = 1
        for n in range(15, -1, -1):
            if significant.get(n) and number < 8:
                if number > 0:
                    greater1_ctx = 0 if (greater1_ctx == 0 or greater1[last_flag_position]) else greater1_ctx + 1
                greater1[n] = 1 if abs(level(*members[n])) > 1 else 0
                context_bin((49 if c_idx else 33) + ctx_set * 4 + min(3, greater1_ctx), greater1[n])
                last_flag_position = n
                number += 1
                if greater1[n] and first_g1 == -1:
                    first_g1 = n
        if number:
            previous_greater1_ctx = 0 if (greater1_ctx == 0 or greater1[last_flag_position]) else greater1_ctx
        greater2 = {}
        if first_g1 != -1:
            greater2[first_g1] = 1 if abs(level(*members[first_g1])) > 2 else 0
            context_bin((61 if c_idx else 57) + ctx_set, greater2[first_g1])
        count = 0
        rice = None
        first = True
        for n in range(15, -1, -1):
            if not significant.get(n):
                continue
            totals[2] += 1
            base = 1 + greater1.get(n, 0) + greater2.get(n, 0)
            if base == ((3 if n == first_g1 else 2) if count < 8 else 1):
                remaining = abs(level(*members[n])) - base
                if first:
                    rice = min(states[stat] // 4, model.RICE_LIMIT)
                    if remaining >= (3 << (states[stat] // 4)):
                        states[stat] += 1
                    elif 2 * remaining < (1 << (states[stat] // 4)) and states[stat] > 0:
                        states[stat] -= 1
                    first = False
                prefix = min(4, remaining >> rice)
                if prefix < 4:
                    totals[2] += prefix + 1 + rice
                else:
                    value, order, length = remaining - (4 << rice), rice + 1, 4
                    while value >= (1 << order):
                        value -= 1 << order
                        order += 1
                        length += 1
                    totals[2] += length + 1 + order
                if base + remaining > 3 * (1 << rice):
                    rice = min(rice + 1, model.RICE_LIMIT)
            count += 1
    return totals


if __name__ == "__main__":
    unittest.main()
