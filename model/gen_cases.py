#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py : writes the testbench vector files
# -----------------------------------------------------------------------------
"""Writes tests/cases/*.vec from fixed seeds.

    python3 model/gen_cases.py [--out tests/cases]

Every file is rewritten identically on each run.
"""

import argparse
import math
import os
import random
from fractions import Fraction

import fpc_model as fm
from fpc_model import Beat, Ctrl, DOT_BF16, FMA_FP32, CVT_BF16, CVT_E4M3, CVT_E5M2

WORD_ISSUE = 0x01
WORD_REFERENCE = 0x02
WORD_END = 0xFF
CVT_OPCODES = (CVT_BF16, CVT_E4M3, CVT_E5M2)

SEEDS = {
    "fma_far": 1201,
    "dot_wide": 1301,
    "cvt": 1401,
    "cvt_limit": 1501,
    "tiny": 1601,
    "random_mix": 1701,
    "workload_dot": 1801,
    "workload_fma": 1901,
    "malformed": 2001,
}


# ---------------------------------------------------------------- operand encodings
def to_fraction(value):
    return value if isinstance(value, Fraction) else Fraction(value)


def fp32(value):
    value = to_fraction(value)
    return fm.encode_finite(fm.FP32, value < 0, abs(value))


def bf16(value):
    value = to_fraction(value)
    return fm.encode_finite(fm.BF16, value < 0, abs(value))


def negate32(bits):
    return bits ^ 0x80000000


def negate16(bits):
    return bits ^ 0x8000


def bf16_product(value):
    """A pair of normal BF16 operands whose product is value (8 significant bits at most)."""
    value = to_fraction(value)
    exponent = fm.floor_log2(abs(value))
    right = max(-126, min(127, exponent // 2))
    left_value = value / fm.power(right)
    return bf16(left_value), bf16(fm.power(right))


def bf16_terms(value):
    """Splits a dyadic value into BF16 products of at most 8 significant bits each."""
    value = to_fraction(value)
    pairs = []
    while value != 0:
        exponent = fm.floor_log2(abs(value))
        unit = fm.power(exponent - 7)
        chunk = math.floor(abs(value) / unit) * unit
        chunk = chunk if value > 0 else -chunk
        pairs.append(bf16_product(chunk))
        value -= chunk
    return pairs


def random_fp32(rng, low, high, subnormal_share=0.0):
    sign = rng.getrandbits(1) << 31
    if rng.random() < subnormal_share:
        return sign | rng.randrange(1, 1 << 23)
    exponent = rng.randint(low, high)
    return sign | (exponent + 127) << 23 | rng.getrandbits(23)


def random_bf16(rng, low, high, subnormal_share=0.0):
    sign = rng.getrandbits(1) << 15
    if rng.random() < subnormal_share:
        return sign | rng.randrange(1, 1 << 7)
    exponent = rng.randint(low, high)
    return sign | (exponent + 127) << 7 | rng.getrandbits(7)


# ---------------------------------------------------------------- record beats
def dot_beats(pairs, tag, mode, rng=None):
    beats = []
    for start in range(0, len(pairs), 4):
        group = pairs[start:start + 4]
        data = 0
        for index in range(4):
            if index < len(group):
                a, b = group[index]
                word = b << 16 | a
            else:
                word = rng.getrandbits(32) if rng else 0
            data |= word << (32 * index)
        last = start + 4 >= len(pairs)
        keep = (1 << len(group)) - 1 if last else 0b1111
        beats.append(Beat(data, keep, int(last), tag, DOT_BF16, mode))
    return beats


def fma_beat(a, b, c, tag, mode, rng=None):
    spare = rng.getrandbits(32) if rng else 0
    keep = rng.getrandbits(4) if rng else 0b1111
    return [Beat(a | b << 32 | c << 64 | spare << 96, keep, 1, tag, FMA_FP32, mode)]


def cvt_beat(opcode, a, tag, mode, rng=None):
    spare = rng.getrandbits(96) if rng else 0
    keep = rng.getrandbits(4) if rng else 0b1111
    return [Beat(a | spare << 32, keep, 1, tag, opcode, mode)]


# ---------------------------------------------------------------- vector file
class VectorFile:
    def __init__(self, name, ctrl=Ctrl()):
        self.name = name
        self.ctrl = ctrl
        self.beats = []
        self.tag = 0

    def next_tag(self):
        tag = self.tag
        self.tag = (self.tag + 1) % 128
        return tag

    def dot(self, pairs, mode, rng=None):
        self.beats += dot_beats(pairs, self.next_tag(), mode, rng)

    def fma(self, a, b, c, mode, rng=None):
        self.beats += fma_beat(a, b, c, self.next_tag(), mode, rng)

    def cvt(self, opcode, a, mode, rng=None):
        self.beats += cvt_beat(opcode, a, self.next_tag(), mode, rng)

    def raw(self, beats):
        self.beats += beats

    def issue_word(self, beat):
        return (WORD_ISSUE << 248 | beat.mode << 144 | beat.opcode << 140 | beat.tag << 133
                | beat.tlast << 132 | beat.tkeep << 128 | beat.tdata)

    def reference_word(self, record, reference):
        return (WORD_REFERENCE << 248 | self.ctrl.tininess_before << 54 | self.ctrl.e4m3_sat << 53
                | record.mode << 49 | record.opcode << 46 | record.tag << 39
                | int(reference.malformed) << 38 | int(reference.unverified) << 37
                | reference.flags << 32 | reference.result)

    def write(self, directory):
        lines = []
        summary = {"records": 0, "malformed": 0, "unverified": 0}
        for record in fm.split_records(self.beats):
            reference = fm.record_reference(record, self.ctrl)
            for beat in self.beats[record.first:record.first + record.length]:
                lines.append("%064x" % self.issue_word(beat))
            lines.append("%064x" % self.reference_word(record, reference))
            summary["records"] += 1
            summary["malformed"] += reference.malformed
            summary["unverified"] += reference.unverified
        lines.append("%064x" % (WORD_END << 248))
        path = os.path.join(directory, self.name + ".vec")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        summary["bytes"] = os.path.getsize(path)
        if summary["bytes"] >= 4 << 20:
            raise RuntimeError("%s is %d bytes" % (path, summary["bytes"]))
        return summary


# ---------------------------------------------------------------- special operands
BF_ZERO = 0x0000
BF_ONE = 0x3F80
BF_TWO = 0x4000
BF_MIN_SUB = 0x0001
BF_MAX_SUB = 0x007F
BF_MIN_NORMAL = 0x0080
BF_MAX = 0x7F7F
BF_INF = 0x7F80
BF_QNAN = 0x7FC0
BF_QNAN_PAYLOAD = 0x7FD5
BF_SNAN = 0x7F81
BF_SNAN_PAYLOAD = 0xFFA3

F_ZERO = 0x00000000
F_ONE = 0x3F800000
F_TWO = 0x40000000
F_HALF = 0x3F000000
F_MIN_SUB = 0x00000001
F_MAX_SUB = 0x007FFFFF
F_MIN_NORMAL = 0x00800000
F_MAX = 0x7F7FFFFF
F_INF = 0x7F800000
F_QNAN = 0x7FC00000
F_QNAN_PAYLOAD = 0x7FE12345
F_SNAN = 0x7F800001
F_SNAN_PAYLOAD = 0xFFA00F00


def dot_specials():
    p = fm.power
    cases = [
        [(BF_ZERO, BF_ZERO)],
        [(negate16(BF_ZERO), BF_ZERO)],
        [(negate16(BF_ZERO), BF_ZERO), (BF_ZERO, negate16(BF_ZERO))],
        [(negate16(BF_ZERO), BF_ZERO), (BF_ZERO, BF_ZERO)],
        [(negate16(BF_ZERO), negate16(BF_ZERO))],
        [(BF_ONE, BF_ONE), (negate16(BF_ONE), BF_ONE)],
        [(BF_ONE, BF_ONE), (negate16(BF_ONE), BF_ONE), (negate16(BF_ZERO), BF_ONE)],
        [(BF_MIN_SUB, BF_ONE)],
        [(negate16(BF_MAX_SUB), BF_TWO)],
        [(BF_MIN_SUB, BF_MIN_SUB)],
        [(negate16(BF_MIN_SUB), BF_MIN_SUB)],
        [(BF_MIN_SUB, BF_ONE), (negate16(BF_MIN_SUB), BF_ONE)],
        [(BF_MIN_NORMAL, BF_ONE), (negate16(BF_MIN_SUB), BF_ONE)],
        [(BF_INF, BF_ONE)],
        [(BF_ONE, negate16(BF_INF)), (BF_MAX, BF_MAX)],
        [(BF_INF, BF_ZERO)],
        [(BF_INF, BF_MIN_SUB)],
        [(BF_INF, BF_ONE), (negate16(BF_INF), BF_ONE)],
        [(BF_INF, BF_INF), (BF_ONE, BF_ONE)],
        [(BF_QNAN, BF_ONE)],
        [(BF_ONE, BF_SNAN)],
        [(BF_ONE, BF_ONE), (BF_QNAN_PAYLOAD, BF_ONE), (BF_SNAN, BF_ONE)],
        [(BF_ONE, BF_ONE), (BF_ONE, BF_ONE), (BF_ONE, BF_ONE), (BF_INF, BF_ONE), (BF_SNAN_PAYLOAD, BF_INF)],
        [(BF_QNAN_PAYLOAD, BF_INF), (BF_INF, BF_ZERO)],
        [(negate16(BF_QNAN_PAYLOAD), BF_ZERO)],
        [(BF_MAX, BF_MAX)],
        [(negate16(BF_MAX), BF_MAX)],
        [(BF_MAX, BF_MAX), (negate16(BF_MAX), BF_MAX)],
        [(BF_MAX, BF_TWO), (BF_MAX, BF_TWO), (negate16(BF_MAX), BF_MAX)],
        bf16_terms(p(128) - p(103)),
        bf16_terms(-(p(128) - p(104)) - p(103) + p(80)),
        [bf16_product(p(-140))],
        [bf16_product(p(-160))],
        [bf16_product(-p(-160))],
        [bf16_product(p(-150))],
        [bf16_product(Fraction(3, 2) * p(-150))],
        [bf16_product(Fraction(3, 2) * p(-149))],
        [bf16_product(-Fraction(5, 2) * p(-149))],
        bf16_terms(p(-126) - p(-151)),
        bf16_terms(p(-126) - p(-150)),
        bf16_terms(-(p(-126) - p(-149)) - p(-150)),
        [(BF_ONE, BF_ONE), bf16_product(p(-24))],
        [(BF_ONE, BF_ONE), bf16_product(p(-23)), bf16_product(p(-24))],
        [(negate16(BF_ONE), BF_ONE), bf16_product(-p(-23)), bf16_product(-p(-24))],
        [(BF_ONE, BF_ONE), bf16_product(p(-24)), bf16_product(p(-60))],
        [(BF_ONE, BF_ONE), bf16_product(p(-24)), bf16_product(-p(-60))],
        [(BF_ONE, BF_TWO), bf16_product(-p(-24))],
        [(0x3FC0, 0x4040), (0xBF80, 0x4100), (0x3E00, 0x3E00), (0x3D80, 0xBD80), (0x4000, 0x3F00)],
    ]
    return cases


def fma_specials():
    p = fm.power
    n = negate32
    cases = [
        (F_ZERO, F_ZERO, F_ZERO),
        (F_ZERO, F_ZERO, n(F_ZERO)),
        (n(F_ZERO), F_ZERO, n(F_ZERO)),
        (n(F_ZERO), n(F_ZERO), n(F_ZERO)),
        (F_ONE, n(F_ZERO), F_ZERO),
        (F_ONE, F_ONE, n(F_ONE)),
        (n(F_ONE), F_ONE, F_ONE),
        (F_ZERO, F_ONE, F_MIN_SUB),
        (F_MIN_SUB, F_ONE, F_ZERO),
        (F_MIN_SUB, F_ONE, n(F_ZERO)),
        (F_MIN_SUB, F_ONE, F_MIN_SUB),
        (F_MAX_SUB, F_ONE, F_MIN_SUB),
        (F_MIN_SUB, F_HALF, F_ZERO),
        (0x00000003, F_HALF, F_ZERO),
        (n(0x00000005), F_HALF, n(F_ZERO)),
        (F_MIN_NORMAL, F_HALF, F_ZERO),
        (F_MIN_NORMAL, 0x3F7FFFFF, F_ZERO),
        (F_MIN_NORMAL, F_ONE, n(F_MIN_SUB)),
        (n(fp32(p(-75))), fp32(p(-76)), F_MIN_NORMAL),
        (fp32(p(-100)), fp32(p(-40)), F_ZERO),
        (fp32(p(-100)), fp32(p(-60)), F_ZERO),
        (fp32(p(-100)), n(fp32(p(-60))), F_ZERO),
        (F_INF, F_ONE, F_ONE),
        (F_INF, F_ONE, n(F_INF)),
        (F_INF, F_ZERO, F_ONE),
        (F_ZERO, n(F_INF), F_ONE),
        (F_INF, F_MIN_SUB, F_ONE),
        (F_ONE, F_ONE, n(F_INF)),
        (n(F_ONE), F_INF, n(F_INF)),
        (F_INF, F_INF, F_INF),
        (F_ZERO, F_INF, F_QNAN_PAYLOAD),
        (F_QNAN, F_ONE, F_ONE),
        (F_ONE, F_SNAN, F_ONE),
        (F_ONE, F_ONE, F_QNAN_PAYLOAD),
        (F_SNAN_PAYLOAD, F_QNAN_PAYLOAD, F_ONE),
        (n(F_QNAN_PAYLOAD), F_ONE, F_SNAN),
        (F_INF, F_QNAN, n(F_INF)),
        (F_MAX, F_TWO, F_ZERO),
        (n(F_MAX), F_TWO, F_ZERO),
        (F_MAX, F_MAX, n(F_MAX)),
        (F_MAX, F_ONE, F_MAX),
        (F_MAX, F_ONE, fp32(p(103))),
        (F_MAX, F_ONE, fp32(p(102))),
        (n(F_MAX), F_ONE, n(fp32(p(103)))),
        (F_MAX, F_TWO, n(F_MAX)),
        (F_ONE, F_ONE, fp32(p(-24))),
        (fp32(1 + p(-23)), F_ONE, fp32(p(-24))),
        (n(F_ONE), F_ONE, n(fp32(p(-24)))),
        (F_ONE, F_ONE, fp32(3 * p(-25))),
        (F_ONE, F_ONE, n(fp32(p(-25)))),
        (fp32(1 + p(-23)), fp32(1 + p(-23)), n(fp32(1 + p(-22)))),
        (F_ONE, F_ONE, fp32(p(20))),
        (n(fp32(p(60))), fp32(p(60)), fp32(p(-100))),
        (fp32(p(-100)), F_ONE, fp32(p(60))),
        (fp32(p(-100)), n(F_ONE), fp32(p(60))),
        (fp32(p(-126)), fp32(p(-23)), fp32(p(127))),
        (0x4049_0FDB, 0x402D_F854, 0xC108_0000),
    ]
    return cases


def cvt_specials():
    p = fm.power
    values = [
        F_ZERO, negate32(F_ZERO), F_MIN_SUB, negate32(F_MIN_SUB), F_MAX_SUB, negate32(F_MAX_SUB),
        F_MIN_NORMAL, negate32(F_MIN_NORMAL), F_ONE, negate32(F_ONE), F_MAX, negate32(F_MAX),
        F_INF, negate32(F_INF), F_QNAN, F_QNAN_PAYLOAD, negate32(F_QNAN_PAYLOAD), F_SNAN, F_SNAN_PAYLOAD,
        0x7F9FFFFF, 0xFFDFFFFF,
        # BF16 ties, overflow and subnormals
        0x3F808000, 0x3F818000, 0xBF818000, 0x3F80C000, 0x3F807FFF, 0x7F7F8000, 0x7F7F7FFF,
        0x00008000, 0x00018000, 0x80018000, 0x007F8000, 0x007FFFFF,
        # E4M3
        fp32(1000), fp32(-1000), fp32(448), fp32(464), fp32(-464), fp32(470), fp32(480), fp32(449),
        fp32(240), fp32(p(-6)), fp32(p(-9)), fp32(p(-10)), fp32(3 * p(-10)), fp32(-3 * p(-10)),
        fp32(p(-12)), fp32(Fraction(17, 16)), fp32(Fraction(19, 16)), fp32(p(-6) * (1 - p(-5))),
        # E5M2
        fp32(57344), fp32(61440), fp32(-61440), fp32(65536), fp32(p(-14)), fp32(p(-16)), fp32(p(-17)),
        fp32(3 * p(-17)), fp32(Fraction(9, 8)), fp32(Fraction(11, 8)), fp32(p(-14) * (1 - p(-4))),
        fp32(p(-14) * (1 - p(-5))), fp32(-p(-14) * (1 - p(-4))),
    ]
    return values


def build_specials(_seed):
    vectors = VectorFile("specials")
    for mode in range(16):
        for pairs in dot_specials():
            vectors.dot(pairs, mode)
        for a, b, c in fma_specials():
            vectors.fma(a, b, c, mode)
        for opcode in CVT_OPCODES:
            for value in cvt_specials():
                vectors.cvt(opcode, value, mode)
    return [vectors]


# ---------------------------------------------------------------- far FMA
def split_exponent(rng, total):
    low = max(-126, total - 127)
    high = min(127, total + 126)
    left = rng.randint(low, high)
    return left, total - left


def fp32_field(sign, exponent, fraction):
    return sign << 31 | (exponent + 127) << 23 | fraction


def far_fma_cases(rng, distance):
    """Three FMAs whose addend exponent minus product exponent is distance."""
    low = max(-126 - distance, -252)
    high = min(127 - distance, 254)
    cases = []
    for variant in range(3):
        product_exponent = rng.randint(low, high)
        addend_exponent = product_exponent + distance
        left, right = split_exponent(rng, product_exponent)
        if variant == 2:
            a = fp32_field(rng.getrandbits(1), left, 0)
            b = fp32_field(rng.getrandbits(1), right, 0)
        else:
            a = fp32_field(rng.getrandbits(1), left, rng.getrandbits(23))
            b = fp32_field(rng.getrandbits(1), right, rng.getrandbits(23))
        c = fp32_field(rng.getrandbits(1), addend_exponent, rng.getrandbits(23))
        cases.append((a, b, c))
    return cases


def build_fma_far(seed):
    rng = random.Random(seed)
    vectors = VectorFile("fma_far")
    vectors.fma(F_ONE, F_ONE, fp32(fm.power(20)), fm.RNE)
    vectors.fma(negate32(fp32(fm.power(60))), fp32(fm.power(60)), fp32(fm.power(-100)), fm.RTZ)
    for distance in range(-200, 201):
        for direction in (fm.RNE, fm.RTZ, fm.RDN, fm.RUP):
            for a, b, c in far_fma_cases(rng, distance):
                vectors.fma(a, b, c, direction)
    return [vectors]


# ---------------------------------------------------------------- wide dot products
def r4_vectors():
    """The three 512-pair dot products with 509 terms truncated below the floor."""
    p = fm.power
    big = [(bf16(p(25)), bf16(p(25))), (bf16(-p(25)), bf16(p(25)))]
    near_floor_up = (bf16(Fraction(255, 256) * p(-64)), bf16(p(-64)))
    near_floor_down = (bf16(-p(-72)), bf16(p(-64)))
    return [
        big + [bf16_product(p(-50))] + [near_floor_up] * 509,
        big + [bf16_product(p(-100))] + [near_floor_up] * 509,
        big + [bf16_product(-p(-100))] + [near_floor_down] * 509,
    ]


def wide_dot(rng, length):
    """A dot product with large cancelling pairs, a small survivor and terms near the floor."""
    top = rng.randint(-60, 80)
    pairs = []
    for _ in range(rng.randint(1, 3)):
        a = random_bf16(rng, top // 2 - 2, top // 2)
        b = random_bf16(rng, top - top // 2 - 2, top - top // 2)
        pairs += [(a, b), (negate16(a), b)]
    survivor = top - rng.choice([20, 60, 100, 130, 150, 160, 170, rng.randint(0, 200)])
    if survivor > -250:
        for _ in range(rng.randint(0, 4)):
            left = max(-126, min(127, survivor // 2))
            pairs.append((random_bf16(rng, left, left), random_bf16(rng, survivor - left, survivor - left)))
    spread = rng.choice([(150, 175), (160, 200), (163, 168), (170, 260)])
    while len(pairs) < length:
        exponent = max(-250, top - rng.randint(*spread))
        left = max(-126, min(127, exponent // 2))
        pairs.append((random_bf16(rng, left, left), random_bf16(rng, exponent - left, exponent - left)))
    rng.shuffle(pairs)
    return pairs[:length]


# ---------------------------------------------------------------- window sweeps
SWEEP_LEADING = range(189)
SWEEP_POSITIONS = range(11, 116)
LARGEST_PRODUCT = 255 * 255 << 164


def exact_pair(value):
    """Two BF16 operands whose product is exactly value (8 significant bits at most)."""
    value = to_fraction(value)
    middle = max(-133, min(127, fm.floor_log2(abs(value)) // 2))
    for right in sorted(range(-133, 128), key=lambda exponent: abs(exponent - middle)):
        try:
            return bf16(value / fm.power(right)), bf16(fm.power(right))
        except ValueError:
            continue
    raise ValueError("no BF16 pair for %s" % value)


def largest_pair(etop, negative=False):
    left = (etop - 2) // 2
    a = bf16(Fraction(255, 128) * fm.power(left))
    b = bf16(Fraction(255, 128) * fm.power(etop - 2 - left))
    return (negate16(a) if negative else a), b


def window_pairs(units, etop):
    """Exact products adding up to units floor units, none of them above etop."""
    pairs = []
    while units:
        size = abs(units)
        if size >= LARGEST_PRODUCT:
            pairs.append(largest_pair(etop, units < 0))
            chunk = LARGEST_PRODUCT
        else:
            shift = max(0, min(size.bit_length(), 179) - 8)
            chunk = min(size >> shift, 255) << shift
            pairs.append(exact_pair((chunk if units > 0 else -chunk) * fm.power(etop - fm.WINDOW_FLOOR)))
        units -= chunk if units > 0 else -chunk
    return pairs


def cancelling_pairs(etop):
    top = bf16_product(fm.power(etop - 2))
    return [top, (negate16(top[0]), top[1])]


def leading_one_sweep(rng):
    """Exact sums whose magnitude leads at every reachable window bit, in both signs."""
    records = []
    for leading in SWEEP_LEADING:
        etop = fm.WINDOW_FLOOR - leading + leading % 9 - 4
        for negative in (False, True):
            sign = -1 if negative else 1

            # A sum above 2^182 floor units needs more than eight products.
            if leading > 182:
                count = -(-(1 << leading) // LARGEST_PRODUCT)
                pairs = [largest_pair(etop, negative)] * count
            else:
                style = (leading + negative) % 3
                if style == 0:
                    parts = [1 << leading]
                elif style == 1:
                    parts = [-1, 1 << (leading + 1)]
                else:
                    parts = [1 << bit for bit in sorted({leading, leading // 2, 0})]
                pairs = cancelling_pairs(etop) if parts[-1] < 1 << 178 else []
                for part in parts:
                    pairs += window_pairs(sign * part, etop)
            records.append((pairs, rng.randrange(4)))
    return records


def mask_record(rng, position, below, one_below, negative):
    """A truncated subnormal sum whose rounding bit lies at window bit position."""
    etop = 29 - position if one_below else 30 - position
    truncated = rng.randint(1, 3)
    below = [truncated if part == "n" else -truncated if part == "-n" else part for part in below]
    if one_below:
        kept = (128 | rng.getrandbits(7)) << 17
    else:
        kept = rng.getrandbits(8) << rng.randint(0, 14)
    parts = [kept << position] + below
    if negative:
        parts = [-part for part in parts] + [-1]

    # Small parts are merged to keep the record within eight pairs.
    small = sum(part for part in parts if abs(part) < 256)
    parts = [part for part in parts if abs(part) >= 256] + [small]

    pairs = cancelling_pairs(etop)
    for part in parts:
        pairs += window_pairs(part, etop)
    tiny = fm.power(max(etop - fm.WINDOW_FLOOR - 2, -266))
    pairs += [exact_pair(tiny)] * truncated
    rng.shuffle(pairs)
    return pairs, rng.randrange(4)


def rounding_mask_sweep(rng):
    """Truncated subnormal sums at every rounding position the subnormal bound reaches."""
    records = []
    for index, position in enumerate(SWEEP_POSITIONS):
        top_below = 1 << (position - 1)

        # single mask bit decides
        if index % 2:
            below = [top_below, "-n"]
        else:
            below = [top_below]
        records.append(mask_record(rng, position, below, False, rng.getrandbits(1)))

        # L against n
        full = 1 << position
        below = ([-1, "n"], ["n"], [full, "-n"], [full, "-n", -1])[index % 4]
        one_below = (index // 4) % 2 == 1 and position < SWEEP_POSITIONS[-1]
        records.append(mask_record(rng, position, below, one_below, rng.getrandbits(1)))
    return records


def build_dot_wide(seed):
    rng = random.Random(seed)
    vectors = VectorFile("dot_wide")
    for pairs in r4_vectors():
        for direction in (fm.RNE, fm.RTZ, fm.RDN, fm.RUP):
            vectors.dot(pairs, direction)
    for _ in range(300):
        length = rng.choice([8, 32, 64, 128, 256, 512, rng.randint(2, 512)])
        vectors.dot(wide_dot(rng, length), rng.randrange(16))
    for pairs, mode in leading_one_sweep(rng) + rounding_mask_sweep(rng):
        vectors.dot(pairs, mode)
    return [vectors]


# ---------------------------------------------------------------- converts
def random_convert_operand(rng, opcode):
    roll = rng.random()
    if roll < 0.05:
        return rng.getrandbits(32)
    if roll < 0.10:
        return random_fp32(rng, -126, -126, subnormal_share=1.0)
    ranges = {CVT_BF16: (-140, 127), CVT_E4M3: (-12, 10), CVT_E5M2: (-19, 17)}
    low, high = ranges[opcode]
    return random_fp32(rng, max(low, -126), high)


def build_cvt(seed):
    rng = random.Random(seed)
    vectors = VectorFile("cvt")
    for opcode in CVT_OPCODES:
        for mode in range(16):
            for _ in range(64):
                vectors.cvt(opcode, random_convert_operand(rng, opcode), mode)
    return [vectors]


def build_cvt_limits(seed):
    rng = random.Random(seed)
    values = [fp32(1000), fp32(-1000), fp32(448), fp32(-448), fp32(464), fp32(470), fp32(-470), fp32(480),
              fp32(Fraction(479)), fp32(2 ** 20), F_MAX, negate32(F_MAX), F_INF, negate32(F_INF),
              F_QNAN, F_SNAN_PAYLOAD, negate32(F_QNAN_PAYLOAD)]
    values += [random_fp32(rng, 7, 40) for _ in range(40)]
    files = []
    for saturate in (1, 0):
        vectors = VectorFile("cvt_sat" if saturate else "cvt_nosat", Ctrl(e4m3_sat=saturate, tininess_before=0))
        for mode in range(16):
            for value in values:
                vectors.cvt(CVT_E4M3, value, mode)
            for value in values[:14]:
                vectors.cvt(CVT_E5M2, value, mode)
        files.append(vectors)
    return files


# ---------------------------------------------------------------- tininess
def near_normal_fp32(rng, emin, precision):
    """An FP32 value a few result places below 2^emin, or 2^emin itself."""
    p = fm.power
    value = p(emin) - rng.randint(0, 16) * p(emin - precision - rng.randint(0, 4))
    return fp32(value) | rng.getrandbits(1) << 31


def build_tiny(seed):
    p = fm.power
    rng = random.Random(seed)
    dot_cases = [bf16_terms(p(-126) - p(-151)), bf16_terms(p(-126) - p(-150)),
                 bf16_terms(-(p(-126) - p(-135))), bf16_terms(p(-126) - p(-134) - p(-140))]
    fma_cases = [(negate32(fp32(p(-75))), fp32(p(-76)), F_MIN_NORMAL),
                 (fp32(p(-75)), fp32(p(-76)), negate32(F_MIN_NORMAL)),
                 (F_MIN_NORMAL, 0x3F7FFFFF, F_ZERO),
                 (F_MIN_NORMAL, 0x3F7FFFFF, negate32(F_MIN_SUB)),
                 (0x3F7FFFFF, 0x00FFFFFF, F_ZERO)]
    for _ in range(24):
        left = rng.randint(-70, -50)
        right = -127 - left + rng.randint(-1, 1)
        a = fp32_field(rng.getrandbits(1), left, rng.getrandbits(23))
        b = fp32_field(rng.getrandbits(1), right, rng.getrandbits(23))
        fma_cases.append((a, b, fp32_field(rng.getrandbits(1), -126, rng.getrandbits(23))))
    cvt_cases = [(CVT_BF16, 0x007FFFFF), (CVT_BF16, 0x007F8000), (CVT_BF16, 0x007FC000), (CVT_BF16, 0x807FFFFF)]
    for emin, digits, opcode in ((-14, 3, CVT_E5M2), (-6, 4, CVT_E4M3), (-126, 8, CVT_BF16)):
        for _ in range(16):
            cvt_cases.append((opcode, near_normal_fp32(rng, emin, digits)))

    files = []
    for before in (1, 0):
        vectors = VectorFile("tiny_before" if before else "tiny_after", Ctrl(e4m3_sat=1, tininess_before=before))
        for mode in range(16):
            for pairs in dot_cases:
                vectors.dot(pairs, mode)
            for a, b, c in fma_cases:
                vectors.fma(a, b, c, mode)
            for opcode, value in cvt_cases:
                vectors.cvt(opcode, value, mode)
        files.append(vectors)
    return files


# ---------------------------------------------------------------- mixed and workload traffic
def random_bf16_operand(rng):
    roll = rng.random()
    if roll < 0.02:
        return rng.choice([BF_ZERO, 0x8000, BF_INF, 0xFF80, BF_QNAN, BF_SNAN, BF_QNAN_PAYLOAD, BF_MIN_SUB])
    if roll < 0.05:
        return rng.getrandbits(16)
    return random_bf16(rng, -20, 20, subnormal_share=0.01)


def random_fp32_operand(rng, low=-30, high=30):
    roll = rng.random()
    if roll < 0.02:
        return rng.choice([F_ZERO, 0x80000000, F_INF, 0xFF800000, F_QNAN, F_SNAN, F_QNAN_PAYLOAD,
                           F_MIN_SUB, F_MAX])
    if roll < 0.05:
        return rng.getrandbits(32)
    return random_fp32(rng, low, high, subnormal_share=0.01)


def random_fma(rng):
    a = random_fp32_operand(rng)
    b = random_fp32_operand(rng)
    if rng.random() < 0.3:
        product_exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 254
        exponent = max(-126, min(127, product_exponent + rng.randint(-30, 30)))
        c = fp32_field(rng.getrandbits(1), exponent, rng.getrandbits(23))
    else:
        c = random_fp32_operand(rng)
    return a, b, c


def build_random_mix(seed):
    rng = random.Random(seed)
    vectors = VectorFile("random_mix")
    for _ in range(3000):
        roll = rng.random()
        mode = rng.randrange(16)
        if roll < 0.40:
            pairs = [(random_bf16_operand(rng), random_bf16_operand(rng)) for _ in range(rng.randint(1, 16))]
            vectors.dot(pairs, mode, rng)
        elif roll < 0.75:
            vectors.fma(*random_fma(rng), mode, rng)
        else:
            opcode = rng.choice(CVT_OPCODES)
            vectors.cvt(opcode, random_convert_operand(rng, opcode), mode, rng)
    return [vectors]


def build_workload_dot(seed):
    rng = random.Random(seed)
    vectors = VectorFile("workload_dot")
    for _ in range(48):
        pairs = [(random_bf16(rng, -8, 8), random_bf16(rng, -8, 8)) for _ in range(512)]
        vectors.dot(pairs, fm.RNE)
    return [vectors]


def build_workload_fma(seed):
    rng = random.Random(seed)
    vectors = VectorFile("workload_fma")
    for _ in range(2400):
        a = random_fp32(rng, -20, 20)
        b = random_fp32(rng, -20, 20)
        c = random_fp32(rng, -30, 30)
        vectors.fma(a, b, c, fm.RNE)
    return [vectors]


# ---------------------------------------------------------------- malformed records
def build_malformed(seed):
    rng = random.Random(seed)
    vectors = VectorFile("malformed")

    def good():
        kind = rng.randrange(3)
        if kind == 0:
            vectors.dot([(random_bf16(rng, -4, 4), random_bf16(rng, -4, 4)) for _ in range(rng.randint(1, 12))],
                        rng.randrange(16))
        elif kind == 1:
            vectors.fma(*random_fma(rng), rng.randrange(16))
        else:
            opcode = rng.choice(CVT_OPCODES)
            vectors.cvt(opcode, random_convert_operand(rng, opcode), rng.randrange(16))

    def pairs(count):
        return [(random_bf16(rng, -4, 4), random_bf16(rng, -4, 4)) for _ in range(count)]

    def dot(count, mode=0):
        return dot_beats(pairs(count), vectors.next_tag(), mode)

    def junk_beat(tag, opcode, mode, last):
        return Beat(rng.getrandbits(128), rng.getrandbits(4), last, tag, opcode, mode)

    # unknown opcodes, one and several beats
    for opcode in (5, 6, 7):
        good()
        vectors.raw([junk_beat(vectors.next_tag(), opcode, rng.randrange(16), 1)])
        good()
        tag = vectors.next_tag()
        vectors.raw([junk_beat(tag, opcode, 3, 0), junk_beat(tag, opcode, 3, 0), junk_beat(tag, opcode, 3, 1)])

    # tag, opcode or mode changes on a later beat
    for field in ("tag", "opcode", "mode"):
        for position in (1, 2):
            good()
            beats = dot(12, mode=2)
            changed = {"tag": (beats[position].tag + 1) % 128, "opcode": FMA_FP32, "mode": 6}[field]
            beats[position] = beats[position]._replace(**{field: changed})
            vectors.raw(beats)

    # dot products over 128 beats, cut at the 128th
    good()
    vectors.raw(dot(129 * 4))
    good()
    beats = dot(128 * 4)
    beats[-1] = beats[-1]._replace(tlast=0)
    vectors.raw(beats + [junk_beat(rng.randrange(128), DOT_BF16, 0, 0) for _ in range(3)]
                + [junk_beat(rng.randrange(128), FMA_FP32, 0, 1)])
    good()
    vectors.raw(dot(130 * 4 - 1))
    good()
    vectors.raw(dot(128 * 4))

    # FMA and convert without tlast on the first beat
    for opcode in (FMA_FP32, CVT_BF16, CVT_E4M3, CVT_E5M2):
        good()
        tag = vectors.next_tag()
        vectors.raw([junk_beat(tag, opcode, 0, 0), junk_beat(tag, opcode, 0, 0), junk_beat(tag, opcode, 0, 1)])
        good()
        tag = vectors.next_tag()
        vectors.raw([junk_beat(tag, opcode, 0, 0), junk_beat(tag, opcode, 0, 1)])

    # tkeep of the last and of earlier beats
    for keep in (0b0000, 0b0010, 0b0100, 0b0101, 0b1000, 0b1001, 0b1010, 0b1110, 0b0110):
        good()
        beats = dot(8)
        beats[-1] = beats[-1]._replace(tkeep=keep)
        vectors.raw(beats)
        good()
        beats = dot(1)
        beats[-1] = beats[-1]._replace(tkeep=keep)
        vectors.raw(beats)
    for keep in (0b0111, 0b0001, 0b0000, 0b1011):
        good()
        beats = dot(12)
        beats[1] = beats[1]._replace(tkeep=keep)
        vectors.raw(beats)

    # several faults together
    good()
    beats = dot(129 * 4 + 2)
    beats[5] = beats[5]._replace(tkeep=0b0011)
    vectors.raw(beats)
    good()
    return [vectors]


# ---------------------------------------------------------------- main
BUILDERS = [
    ("specials", build_specials),
    ("fma_far", build_fma_far),
    ("dot_wide", build_dot_wide),
    ("cvt", build_cvt),
    ("cvt_limit", build_cvt_limits),
    ("tiny", build_tiny),
    ("random_mix", build_random_mix),
    ("workload_dot", build_workload_dot),
    ("workload_fma", build_workload_fma),
    ("malformed", build_malformed),
]


def main():
    parser = argparse.ArgumentParser(description="Write the fpc vector files.")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default)
    arguments = parser.parse_args()

    total = 0
    for key, builder in BUILDERS:
        for vectors in builder(SEEDS.get(key)):
            summary = vectors.write(arguments.out)
            print("%-18s %6d records %5d malformed %5d unverified %8d bytes"
                  % (vectors.name + ".vec", summary["records"], summary["malformed"], summary["unverified"],
                     summary["bytes"]))
            total += summary["bytes"]
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
