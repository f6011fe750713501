#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py : self-test of the reference model
# -----------------------------------------------------------------------------

import filecmp
import os
import random
import struct
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fpc_model as fm
import gen_cases as gc
from fpc_model import Beat, Ctrl, DOT_BF16, FMA_FP32, CVT_BF16, CVT_E4M3, CVT_E5M2
from fpc_model import RNE, RTZ, RDN, RUP, NV, OF, UF, NX

p = fm.power
DIRECTIONS = (RNE, RTZ, RDN, RUP)
CTRLS = [Ctrl(saturate, before) for saturate in (1, 0) for before in (0, 1)]
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


class ModelCase(unittest.TestCase):

    def both(self, opcode, mode, operands, ctrl=Ctrl()):
        return (fm.window_reference(opcode, mode, operands, ctrl),
                fm.exact_reference(opcode, mode, operands, ctrl))

    def assert_same(self, opcode, mode, operands, ctrl=Ctrl()):
        window, exact = self.both(opcode, mode, operands, ctrl)
        self.assertFalse(window.unverified)
        self.assertEqual((window.result, window.flags), (exact.result, exact.flags),
                         "opcode %d mode %d operands %s ctrl %s" % (opcode, mode, operands, ctrl))
        return window

    def assert_result(self, opcode, mode, operands, result, flags, ctrl=Ctrl()):
        window = self.assert_same(opcode, mode, operands, ctrl)
        self.assertEqual((window.result, window.flags), (result, flags),
                         "got %08x/%02x" % (window.result, window.flags))

    def assert_dot_sound(self, pairs, mode, ctrl=Ctrl()):
        """A verified dot product must equal the exact reference; returns whether it was verified."""
        window, exact = self.both(DOT_BF16, mode, pairs, ctrl)
        if window.unverified:
            return False
        self.assertEqual(window.result, exact.result, "dot mode %d ctrl %s pairs %s" % (mode, ctrl, pairs))
        self.assertEqual(window.flags, exact.flags, "dot mode %d ctrl %s pairs %s" % (mode, ctrl, pairs))
        return True


# ---------------------------------------------------------------- decoding and encoding
class DecodeTest(ModelCase):

    def test_fields(self):
        one = fm.decode(0x3F800000, fm.FP32)
        self.assertEqual((one.kind, one.exponent, one.significand), (fm.FINITE, 0, 1 << 23))
        subnormal = fm.decode(0x0001, fm.BF16)
        self.assertEqual((subnormal.kind, subnormal.exponent, subnormal.significand), (fm.FINITE, -126, 1))
        self.assertEqual(fm.decode(0x0001, fm.BF16, flush=True).kind, fm.ZERO)
        self.assertTrue(fm.decode(0x8001, fm.BF16, flush=True).negative)
        self.assertTrue(fm.decode(0x7F81, fm.BF16).signaling)
        self.assertFalse(fm.decode(0x7FC1, fm.BF16).signaling)
        self.assertTrue(fm.decode(0x7FA00000, fm.FP32).signaling)
        self.assertEqual(fm.decode(0x7F, fm.E4M3).kind, fm.NAN)
        self.assertEqual(fm.decode(0x7C, fm.E5M2).kind, fm.INFINITE)
        self.assertEqual(fm.decode(0x7D, fm.E5M2).kind, fm.NAN)

    def test_values(self):
        self.assertEqual(fm.decode_value(0x7E, fm.E4M3), 448)
        self.assertEqual(fm.decode_value(0x01, fm.E4M3), p(-9))
        self.assertEqual(fm.decode_value(0x7B, fm.E5M2), 57344)
        self.assertEqual(fm.decode_value(0x01, fm.E5M2), p(-16))
        self.assertEqual(fm.decode_value(0x7F7F, fm.BF16), fm.BF16.max_finite)
        self.assertEqual(fm.decode_value(0x00000001, fm.FP32), p(-149))

    def test_encode_round_trip(self):
        rng = random.Random(11)
        for fmt in (fm.FP32, fm.BF16, fm.E5M2, fm.E4M3):
            for _ in range(2000):
                bits = rng.getrandbits(fmt.width)
                operand = fm.decode(bits, fmt)
                if operand.kind == fm.FINITE:
                    value = fm.value_of(operand, fmt)
                    self.assertEqual(fm.encode_finite(fmt, value < 0, abs(value)), bits)


# ---------------------------------------------------------------- worked cases
class WorkedCaseTest(ModelCase):

    def test_fma_addend_above_product(self):
        self.assert_result(FMA_FP32, RNE, (0x3F800000, 0x3F800000, float_bits(2.0 ** 20)), 0x49800008, 0)
        state = fm.window_state(FMA_FP32, RNE, (0x3F800000, 0x3F800000, float_bits(2.0 ** 20)))
        self.assertEqual(state.etop, 21)

    def test_fma_addend_far_below_product(self):
        operands = (float_bits(-2.0 ** 60), float_bits(2.0 ** 60), float_bits(2.0 ** -100))
        expected = fm.encode_finite(fm.FP32, True, p(120) - p(96))
        self.assertEqual(expected, 0xFB7FFFFF)
        self.assert_result(FMA_FP32, RTZ, operands, expected, NX)
        self.assert_result(FMA_FP32, RNE, operands, 0xFB800000, NX)
        self.assert_result(FMA_FP32, RDN, operands, 0xFB800000, NX)
        self.assert_result(FMA_FP32, RUP, operands, expected, NX)
        state = fm.window_state(FMA_FP32, RTZ, operands)
        self.assertEqual((state.total & 1, state.truncated), (1, 0))

    def test_e4m3_thousand(self):
        thousand = float_bits(1000.0)
        for direction, saturated, unsaturated in ((RNE, 0x7E, 0x7F), (RTZ, 0x7E, 0x7E),
                                                  (RDN, 0x7E, 0x7E), (RUP, 0x7E, 0x7F)):
            self.assert_result(CVT_E4M3, direction, (thousand,), saturated, OF | NX, Ctrl(1, 0))
            self.assert_result(CVT_E4M3, direction, (thousand,), unsaturated, OF | NX, Ctrl(0, 0))
        self.assert_result(CVT_E4M3, RDN, (thousand | 1 << 31,), 0xFF, OF | NX, Ctrl(0, 0))
        self.assert_result(CVT_E4M3, RUP, (thousand | 1 << 31,), 0xFE, OF | NX, Ctrl(0, 0))
        self.assert_result(CVT_E4M3, RNE, (float_bits(464.0),), 0x7E, NX)
        self.assert_result(CVT_E4M3, RNE, (float_bits(470.0),), 0x7E, OF | NX)
        self.assert_result(CVT_E4M3, RNE, (0x7F800000,), 0x7E, OF | NX, Ctrl(1, 0))
        self.assert_result(CVT_E4M3, RNE, (0xFF800000,), 0xFF, NV, Ctrl(0, 0))

    def test_fma_tininess(self):
        operands = (float_bits(-2.0 ** -75), float_bits(2.0 ** -76), 0x00800000)
        self.assert_result(FMA_FP32, RNE, operands, 0x00800000, UF | NX, Ctrl(1, 1))
        self.assert_result(FMA_FP32, RNE, operands, 0x00800000, NX, Ctrl(1, 0))
        self.assert_result(FMA_FP32, RNE | fm.MODE_FLUSH, operands, 0x00000000, UF | NX, Ctrl(1, 1))
        self.assert_result(FMA_FP32, RNE | fm.MODE_FLUSH, operands, 0x00800000, NX, Ctrl(1, 0))
        self.assert_result(FMA_FP32, RTZ, operands, 0x007FFFFF, UF | NX, Ctrl(1, 0))
        self.assert_result(FMA_FP32, RTZ | fm.MODE_FLUSH, operands, 0x00000000, UF | NX, Ctrl(1, 0))

    def test_floor_truncation(self):
        big = (gc.bf16(p(25)), gc.bf16(p(25)))
        tiny = (gc.bf16(Fraction(255, 256) * p(-64)), gc.bf16(p(-64)))
        state = fm.window_state(DOT_BF16, RNE, [big, tiny, tiny])
        self.assertEqual((state.etop, state.total, state.truncated), (52, 1 << 178, 2))
        state = fm.window_state(DOT_BF16, RNE, [big, (tiny[0] | 0x8000, tiny[1]), tiny])
        self.assertEqual((state.total, state.truncated, state.magnitude), ((1 << 178) - 1, 2, (1 << 178) - 1))
        state = fm.window_state(DOT_BF16, RNE, [(big[0] | 0x8000, big[1]), (tiny[0] | 0x8000, tiny[1])])
        self.assertEqual((state.total, state.truncated, state.magnitude), (-(1 << 178) - 1, 1, 1 << 178))

    def test_r4_vectors(self):
        for pairs in gc.r4_vectors():
            self.assertEqual(len(pairs), 512)
            state = fm.window_state(DOT_BF16, RNE, pairs)
            self.assertEqual((state.etop, state.truncated), (52, 509))
            for direction in DIRECTIONS:
                self.assert_dot_sound(pairs, direction)

    def test_r4_second_vector_is_unverified(self):
        pairs = gc.r4_vectors()[1]
        window, exact = self.both(DOT_BF16, RNE, pairs)
        self.assertTrue(window.unverified)
        self.assertGreaterEqual(fm.ulp_distance(window.result, exact.result, fm.FP32), 12)

    def test_truncation_just_below_smallest_normal(self):
        # S w = 2^-126 - 2^-151 - w and two truncated terms add 1.016 w, so the
        # exact sum rounds up to 2^-126 at 24 bits and the window sum does not.
        floor_unit = p(-161)
        pairs = [(gc.bf16(p(8)), gc.bf16(p(9))), (gc.bf16(-p(8)), gc.bf16(p(9)))]
        pairs += gc.bf16_terms(p(-126) - p(-151) - floor_unit)
        pairs += [(gc.bf16(Fraction(129, 128) * p(-81)), gc.bf16(Fraction(129, 128) * p(-81)))] * 2
        state = fm.window_state(DOT_BF16, RNE, pairs)
        self.assertEqual((state.etop, state.truncated), (19, 2))
        for mode in (RNE, RNE | fm.MODE_FLUSH):
            window, exact = self.both(DOT_BF16, mode, pairs, Ctrl(1, 0))
            self.assertNotEqual((window.result, window.flags), (exact.result, exact.flags))
            self.assertTrue(window.unverified)
        self.assertTrue(self.both(DOT_BF16, RNE | fm.MODE_FLUSH, pairs, Ctrl(1, 1))[0].unverified)


# ---------------------------------------------------------------- special values
class SpecialTest(ModelCase):

    def test_zero_signs(self):
        positive, negative = 0x0000, 0x8000
        one = 0x3F80
        for direction in DIRECTIONS:
            down = direction == RDN
            self.assert_result(DOT_BF16, direction, [(positive, one)], 0, 0)
            self.assert_result(DOT_BF16, direction, [(negative, one)], 0x80000000, 0)
            self.assert_result(DOT_BF16, direction, [(negative, one), (positive, one)], 0x80000000 * down, 0)
            self.assert_result(DOT_BF16, direction, [(one, one), (one | 0x8000, one)], 0x80000000 * down, 0)
            self.assert_result(DOT_BF16, direction, [(one, one), (one | 0x8000, one), (negative, one)],
                               0x80000000 * down, 0)
            self.assert_result(FMA_FP32, direction, (0x80000000, 0, 0x80000000), 0x80000000, 0)
            self.assert_result(FMA_FP32, direction, (0x80000000, 0, 0), 0x80000000 * down, 0)
            self.assert_result(CVT_E5M2, direction, (0x80000000,), 0x80, 0)
            self.assert_result(CVT_E4M3, direction | fm.MODE_FLUSH, (0x80000001,), 0x80, 0)

    def test_nans(self):
        one = 0x3F80
        self.assert_result(DOT_BF16, RNE, [(one, one), (0x7F81, one), (0x7FC5, one)], 0x7FC00000, NV)
        self.assert_result(DOT_BF16, fm.MODE_PROPAGATE, [(one, one), (0x7F81, one), (0x7FC5, one)],
                           0x7FC10000, NV)
        self.assert_result(DOT_BF16, fm.MODE_PROPAGATE, [(one, 0xFFD5), (0x7F81, one)], 0xFFD50000, NV)
        self.assert_result(DOT_BF16, fm.MODE_PROPAGATE, [(0x7F80, one), (0xFF80, one)], 0x7FC00000, NV)
        self.assert_result(DOT_BF16, RNE, [(0x7F80, 0x0001)], 0x7F800000, 0)
        self.assert_result(DOT_BF16, fm.MODE_FLUSH, [(0x7F80, 0x0001)], 0x7FC00000, NV)
        self.assert_result(FMA_FP32, fm.MODE_PROPAGATE, (0xFFA00F00, 0x7FC12345, 0x3F800000), 0xFFE00F00, NV)
        self.assert_result(FMA_FP32, fm.MODE_PROPAGATE, (0x7F800000, 0, 0x7FC12345), 0x7FC12345, NV)
        self.assert_result(FMA_FP32, RNE, (0x7F800000, 0x3F800000, 0xFF800000), 0x7FC00000, NV)
        self.assert_result(FMA_FP32, RNE, (0xBF800000, 0x7F800000, 0xFF800000), 0xFF800000, 0)
        self.assert_result(CVT_BF16, fm.MODE_PROPAGATE, (0xFFA00F00,), 0xFFE0, NV)
        self.assert_result(CVT_E5M2, fm.MODE_PROPAGATE, (0xFFA00F00,), 0xFF, NV)
        self.assert_result(CVT_E5M2, fm.MODE_PROPAGATE, (0x7FC00000,), 0x7E, 0)
        self.assert_result(CVT_E4M3, fm.MODE_PROPAGATE, (0x7FC00000,), 0x7F, 0)
        self.assert_result(CVT_E4M3, RNE, (0xFFC00000,), 0x7F, 0)

    def test_specials_in_every_mode(self):
        for ctrl in CTRLS:
            for mode in range(16):
                for pairs in gc.dot_specials():
                    self.assertTrue(self.assert_dot_sound(pairs, mode, ctrl))
                for operands in gc.fma_specials():
                    self.assert_same(FMA_FP32, mode, operands, ctrl)
                for opcode in (CVT_BF16, CVT_E4M3, CVT_E5M2):
                    for value in gc.cvt_specials():
                        self.assert_same(opcode, mode, (value,), ctrl)


# ---------------------------------------------------------------- oracles outside the model
class IndependentTest(ModelCase):

    def test_bf16_convert(self):
        rng = random.Random(21)
        for _ in range(20000):
            bits = rng.getrandbits(32)
            if (bits >> 23 & 0xFF) == 0xFF:
                continue
            nearest = (bits + 0x7FFF + (bits >> 16 & 1)) >> 16
            window = fm.window_reference(CVT_BF16, RNE, (bits,))
            self.assertEqual(window.result, nearest, "%08x" % bits)
            self.assertEqual(fm.window_reference(CVT_BF16, RTZ, (bits,)).result, bits >> 16)
            self.assertEqual(bool(window.flags & NX), bits & 0xFFFF != 0)

    def test_fma_against_double(self):
        rng = random.Random(22)
        checked = 0
        for _ in range(20000):
            a = gc.random_fp32(rng, -60, 60)
            b = gc.random_fp32(rng, -60, 60)
            product_exponent = (a >> 23 & 0xFF) + (b >> 23 & 0xFF) - 254
            c = gc.fp32_field(rng.getrandbits(1), max(-126, min(127, product_exponent + rng.randint(-4, 4))),
                              rng.getrandbits(23))
            total = bits_float(a) * bits_float(b) + bits_float(c)
            exact = Fraction(bits_float(a)) * Fraction(bits_float(b)) + Fraction(bits_float(c))
            if Fraction(total) != exact or total == 0 or not 2.0 ** -126 <= abs(total) < 2.0 ** 127:
                continue
            checked += 1
            self.assertEqual(fm.window_reference(FMA_FP32, RNE, (a, b, c)).result, float_bits(total))
        self.assertGreater(checked, 10000)

    def test_dot_against_double(self):
        rng = random.Random(23)
        for _ in range(3000):
            pairs = [(gc.random_bf16(rng, -8, 8), gc.random_bf16(rng, -8, 8)) for _ in range(rng.randint(1, 12))]
            total = sum(bits_float(a << 16) * bits_float(b << 16) for a, b in pairs)
            if total == 0:
                continue
            window = fm.window_reference(DOT_BF16, RNE, pairs)
            self.assertFalse(window.unverified)
            self.assertEqual(window.result, float_bits(total))


# ---------------------------------------------------------------- window against exact
class FmaSweepTest(ModelCase):

    def test_distance_sweep(self):
        rng = random.Random(31)
        replaced = 0
        for distance in range(-200, 201):
            for direction in DIRECTIONS:
                for operands in gc.far_fma_cases(rng, distance):
                    mode = direction | rng.choice((0, fm.MODE_FLUSH))
                    self.assert_same(FMA_FP32, mode, operands, rng.choice(CTRLS))
                    state = fm.window_state(FMA_FP32, mode, operands)
                    analysis = fm.analyse(FMA_FP32, mode, operands)
                    if any(state.etop - term.top > 132 for term in analysis.terms):
                        replaced += 1
        self.assertGreater(replaced, 1000)

    def test_generated_far_cases(self):
        vectors = gc.build_fma_far(gc.SEEDS["fma_far"])[0]
        for record in fm.split_records(vectors.beats):
            self.assert_same(record.opcode, record.mode, record.operands)

    def test_random_fma(self):
        rng = random.Random(32)
        for _ in range(20000):
            self.assert_same(FMA_FP32, rng.randrange(16), gc.random_fma(rng), rng.choice(CTRLS))

    def test_random_raw_fma(self):
        rng = random.Random(33)
        for _ in range(20000):
            operands = tuple(rng.getrandbits(32) for _ in range(3))
            self.assert_same(FMA_FP32, rng.randrange(16), operands, rng.choice(CTRLS))


class CvtSweepTest(ModelCase):

    def test_random_converts(self):
        rng = random.Random(41)
        for opcode in (CVT_BF16, CVT_E4M3, CVT_E5M2):
            for _ in range(15000):
                self.assert_same(opcode, rng.randrange(16), (gc.random_convert_operand(rng, opcode),),
                                 rng.choice(CTRLS))


class DotSweepTest(ModelCase):

    def test_wide_cancelling(self):
        rng = random.Random(51)
        verified = 0
        verified_truncated = 0
        for _ in range(1500):
            length = rng.choice([8, 32, 64, 128, 512, rng.randint(2, 512)])
            pairs = gc.wide_dot(rng, length)
            mode = rng.randrange(16)
            if self.assert_dot_sound(pairs, mode, rng.choice(CTRLS)):
                verified += 1
                verified_truncated += fm.window_state(DOT_BF16, mode, pairs).truncated > 0
        self.assertGreater(verified, 300)
        self.assertGreater(verified_truncated, 200)

    def test_near_smallest_normal(self):
        rng = random.Random(52)
        verified_truncated = 0
        for _ in range(3000):
            top = rng.randint(-40, 19)
            floor_unit = p(top - 180)
            pairs = [gc.bf16_product(p(top - 2)), gc.bf16_product(-p(top - 2))]
            target = p(-126) - rng.randint(0, 3) * p(-151 - rng.randint(0, 2)) + rng.randint(-4, 4) * floor_unit
            pairs += gc.bf16_terms(target * rng.choice((1, -1)))
            for _ in range(rng.randint(1, 6)):
                scale = rng.randint(129, 255) * p(-8 - rng.randint(0, 3))
                pairs.append(gc.bf16_product(scale * floor_unit * rng.choice((1, -1))))
            rng.shuffle(pairs)
            mode = rng.randrange(16)
            if self.assert_dot_sound(pairs, mode, rng.choice(CTRLS)):
                verified_truncated += fm.window_state(DOT_BF16, mode, pairs).truncated > 0
        self.assertGreater(verified_truncated, 500)

    def test_random_short(self):
        rng = random.Random(53)
        for _ in range(5000):
            pairs = [(gc.random_bf16_operand(rng), gc.random_bf16_operand(rng)) for _ in range(rng.randint(1, 16))]
            self.assert_dot_sound(pairs, rng.randrange(16), rng.choice(CTRLS))


# ---------------------------------------------------------------- records and verdicts
def beat(opcode=DOT_BF16, keep=0b1111, last=1, tag=3, mode=0, data=0x3F803F80):
    return Beat(data, keep, last, tag, opcode, mode)


class RecordTest(unittest.TestCase):

    def kinds(self, beats):
        return [(record.length, record.malformed) for record in fm.split_records(beats)]

    def test_well_formed(self):
        self.assertEqual(self.kinds([beat(last=0), beat(keep=0b0011)]), [(2, False)])
        record = fm.split_records([beat(last=0), beat(keep=0b0011)])[0]
        self.assertEqual(len(record.operands), 6)
        self.assertEqual(self.kinds([beat(FMA_FP32, keep=0)]), [(1, False)])
        self.assertEqual(self.kinds([beat(last=0)] * 127 + [beat()]), [(128, False)])

    def test_malformed_kinds(self):
        self.assertEqual(self.kinds([beat(5)]), [(1, True)])
        self.assertEqual(self.kinds([beat(7, last=0)] * 200 + [beat(7)]), [(201, True)])
        self.assertEqual(self.kinds([beat(last=0), beat(tag=4)]), [(2, True)])
        self.assertEqual(self.kinds([beat(last=0), beat(FMA_FP32)]), [(2, True)])
        self.assertEqual(self.kinds([beat(last=0), beat(mode=1)]), [(2, True)])
        self.assertEqual(self.kinds([beat(last=0)] * 129 + [beat(), beat()]), [(130, True), (1, False)])
        self.assertEqual(self.kinds([beat(last=0)] * 128 + [beat(), beat()]), [(129, True), (1, False)])
        self.assertEqual(self.kinds([beat(CVT_BF16, last=0), beat(tag=9, last=0), beat(), beat(FMA_FP32)]),
                         [(3, True), (1, False)])
        self.assertEqual(self.kinds([beat(FMA_FP32, last=0), beat(FMA_FP32)]), [(2, True)])
        for keep in (0b0000, 0b0010, 0b0101, 0b1000, 0b1110):
            self.assertEqual(self.kinds([beat(keep=keep)]), [(1, True)])
            self.assertEqual(self.kinds([beat(last=0), beat(keep=keep)]), [(2, True)])
        self.assertEqual(self.kinds([beat(last=0, keep=0b0111), beat()]), [(2, True)])

    def test_malformed_reference(self):
        record = fm.split_records([beat(6)])[0]
        self.assertEqual(fm.record_reference(record), fm.Reference(0, 0, False, True))

    def test_generated_malformed_file(self):
        vectors = gc.build_malformed(gc.SEEDS["malformed"])[0]
        records = fm.split_records(vectors.beats)
        self.assertEqual(sum(record.malformed for record in records), 46)
        self.assertEqual(sum(record.length for record in records), len(vectors.beats))


class VerdictTest(unittest.TestCase):

    def test_ulp_distance(self):
        self.assertEqual(fm.ulp_distance(0x3F800000, 0x3F800003, fm.FP32), 3)
        self.assertEqual(fm.ulp_distance(0x00000001, 0x80000001, fm.FP32), 2)
        self.assertEqual(fm.ulp_distance(0x00000000, 0x80000000, fm.FP32), 0)
        self.assertEqual(fm.ulp_distance(0x7FC00000, 0xFFC12345, fm.FP32), 0)
        self.assertEqual(fm.ulp_distance(0x7FC00000, 0x3F800000, fm.FP32), 65535)
        self.assertEqual(fm.ulp_distance(0x3F800000, 0x7F800000, fm.FP32), 65535)
        self.assertEqual(fm.ulp_distance(0x7E, 0x17E, fm.E4M3), 65535)
        self.assertEqual(fm.ulp_distance(0x7E, 0x7F, fm.E4M3), 65535)
        self.assertEqual(fm.ulp_distance(0x3C, 0xBC, fm.E5M2), 0x78)

    def test_codes(self):
        dot = fm.Reference(0x3F800000, NX)
        self.assertEqual(fm.verdict(DOT_BF16, dot, 0x3F800004, 0), (fm.PASS, 4))
        self.assertEqual(fm.verdict(DOT_BF16, dot, 0x3F800005, 0, 4), (fm.RESULT_MISMATCH, 5))
        self.assertEqual(fm.verdict(DOT_BF16, dot, 0x3F800005, 0, 5), (fm.PASS, 5))
        self.assertEqual(fm.verdict(DOT_BF16, dot._replace(unverified=True), 0, 0)[0], fm.UNVERIFIED)
        self.assertEqual(fm.verdict(DOT_BF16, fm.Reference(0x7F7FFFFF, NX), 0x7F800000, 0, 65535)[0],
                         fm.RESULT_MISMATCH)
        self.assertEqual(fm.verdict(DOT_BF16, fm.Reference(0x7FC00000, NV), 0xFF812345, 0)[0], fm.PASS)
        fma = fm.Reference(0x49800008, 0)
        self.assertEqual(fm.verdict(FMA_FP32, fma, 0x49800008, 0), (fm.PASS, 0))
        self.assertEqual(fm.verdict(FMA_FP32, fma, 0x49800008, NX), (fm.FLAG_MISMATCH, 0))
        self.assertEqual(fm.verdict(FMA_FP32, fma, 0x49800009, 0), (fm.RESULT_MISMATCH, 1))
        self.assertEqual(fm.verdict(CVT_E4M3, fm.Reference(0x7E, OF | NX), 0x17E, OF | NX),
                         (fm.RESULT_MISMATCH, 65535))
        self.assertEqual(fm.verdict(5, fm.Reference(0, 0, False, True), 0x1234, 3), (fm.MALFORMED, 0))


# ---------------------------------------------------------------- window sweeps
def hardware_unverified(magnitude, truncated, etop, cleared=None):
    """Unverified bit formed as the rounder forms it, with one subnormal mask bit optionally cleared."""
    zeros = fm.WINDOW_BITS - 1 - magnitude.bit_length() if magnitude else 191
    one_below = magnitude != 0 and zeros == 137 + etop
    limit = 29 - etop if one_below else 30 - etop
    mask = 0
    for bit in range(10, 191):
        below = limit > bit and bit != cleared
        if bit < 166:
            below = below or zeros < 166 - bit
        mask |= int(below) << bit
    upper_bits = ((1 << 191) - 1) ^ 1023
    upper = magnitude & upper_bits
    low = magnitude & 1023
    upper_zero = upper & mask == 0
    upper_ones = upper | (upper_bits & ~mask) == upper_bits and limit <= 191
    return truncated != 0 and ((zeros > 155 and (one_below or 30 - etop < 11))
                               or (upper_zero and low < truncated) or (upper_ones and low + truncated >= 1024))


class SweepTest(ModelCase):

    def setUp(self):
        vectors = gc.build_dot_wide(gc.SEEDS["dot_wide"])[0]
        self.records = fm.split_records(vectors.beats)

    def test_leading_one_in_both_signs(self):
        covered = set()
        for record in self.records:
            state = fm.window_state(DOT_BF16, record.mode, record.operands)
            if state.truncated == 0 and state.magnitude:
                self.assert_dot_sound(record.operands, record.mode)
                covered.add((state.magnitude.bit_length() - 1, state.total < 0))
        missing = {(leading, negative) for leading in gc.SWEEP_LEADING for negative in (False, True)} - covered
        self.assertEqual(missing, set())

    def test_every_subnormal_mask_bit_decides(self):
        deciding = set()
        for record in (record for record in self.records if len(record.operands) <= 8):
            state = fm.window_state(DOT_BF16, record.mode, record.operands)
            unverified = fm.window_reference(DOT_BF16, record.mode, record.operands).unverified
            self.assertEqual(hardware_unverified(state.magnitude, state.truncated, state.etop), unverified)
            for bit in range(10, 191):
                if hardware_unverified(state.magnitude, state.truncated, state.etop, bit) != unverified:
                    deciding.add(bit)
        self.assertEqual(deciding, set(range(10, 115)))


# ---------------------------------------------------------------- vector files
class VectorFileTest(unittest.TestCase):

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            for key, builder in gc.BUILDERS:
                for vectors in builder(gc.SEEDS.get(key)):
                    vectors.write(directory)
            names = sorted(name for name in os.listdir(directory) if name.endswith(".vec"))
            self.assertEqual(len(names), 12)
            match, mismatch, errors = filecmp.cmpfiles(directory, CASES_DIRECTORY, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))


if __name__ == "__main__":
    unittest.main()
