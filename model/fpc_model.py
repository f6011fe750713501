#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fpc_model.py : exact and window reference model
# -----------------------------------------------------------------------------
"""Reference model of the fpc checker.

window_reference() gives the result, flags and unverified bit that the
hardware must produce bit for bit. exact_reference() rounds the exact value
once and is the arithmetic truth that the window model is tested against.
split_records() cuts a beat stream into records by the issue port rules, and
verdict() forms the verdict code and ULP distance of one pair.

One record can be checked from the shell (operands in hex, DOT as a, b pairs):

    python3 model/fpc_model.py fma 0 3f800000 3f800000 49800000
    python3 model/fpc_model.py dot 0 3f80 4000 bf80 4000 --tininess-before 1
"""

import argparse
from collections import namedtuple
from fractions import Fraction

# ---------------------------------------------------------------- opcodes and mode
DOT_BF16 = 0
FMA_FP32 = 1
CVT_BF16 = 2
CVT_E4M3 = 3
CVT_E5M2 = 4
OPCODE_NAMES = {"dot": DOT_BF16, "fma": FMA_FP32, "cvt_bf16": CVT_BF16,
                "cvt_e4m3": CVT_E4M3, "cvt_e5m2": CVT_E5M2}

RNE = 0
RTZ = 1
RDN = 2
RUP = 3
MODE_FLUSH = 4
MODE_PROPAGATE = 8

# ---------------------------------------------------------------- flags
NV = 16
DZ = 8
OF = 4
UF = 2
NX = 1

# ---------------------------------------------------------------- verdict codes
PASS = 0
RESULT_MISMATCH = 1
FLAG_MISMATCH = 2
UNVERIFIED = 3
MALFORMED = 4
ULP_SATURATION = 65535

# ---------------------------------------------------------------- window
WINDOW_BITS = 192
WINDOW_FLOOR = 180
UNVERIFIED_MARGIN = 11
DOT_MAX_BEATS = 128
LEGAL_LAST_KEEP = {0b0001: 1, 0b0011: 2, 0b0111: 3, 0b1111: 4}

# Stands in for "any value strictly between S and S + w". Every rounding
# place the window can produce lies above 2^-64 of a floor unit.
STICKY_FRACTION = Fraction(1, 1 << 64)

# ---------------------------------------------------------------- formats
Format = namedtuple("Format", "name width exponent_bits fraction_bits bias emin max_finite has_infinity")

FP32 = Format("fp32", 32, 8, 23, 127, -126, (2 - Fraction(1, 1 << 23)) * 2 ** 127, True)
BF16 = Format("bf16", 16, 8, 7, 127, -126, (2 - Fraction(1, 1 << 7)) * 2 ** 127, True)
E5M2 = Format("e5m2", 8, 5, 2, 15, -14, Fraction(7, 4) * 2 ** 15, True)
E4M3 = Format("e4m3", 8, 4, 3, 7, -6, Fraction(448), False)

CANONICAL_NAN = {"fp32": 0x7FC00000, "bf16": 0x7FC0, "e5m2": 0x7E, "e4m3": 0x7F}
RESULT_FORMAT = {DOT_BF16: FP32, FMA_FP32: FP32, CVT_BF16: BF16, CVT_E4M3: E4M3, CVT_E5M2: E5M2}


def precision(fmt):
    return fmt.fraction_bits + 1


def power(exponent):
    return Fraction(1 << exponent) if exponent >= 0 else Fraction(1, 1 << -exponent)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if value < power(exponent):
        exponent -= 1
    return exponent


# ---------------------------------------------------------------- decoding
Operand = namedtuple("Operand", "kind negative exponent significand signaling bits")
ZERO = "zero"
FINITE = "finite"
INFINITE = "inf"
NAN = "nan"


def decode(bits, fmt, flush=False):
    """Fields of one operand. With flush set, subnormals read as zeros of their sign."""
    negative = bool(bits >> (fmt.width - 1) & 1)
    biased = bits >> fmt.fraction_bits & ((1 << fmt.exponent_bits) - 1)
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    top = (1 << fmt.exponent_bits) - 1
    quiet_bit = 1 << (fmt.fraction_bits - 1)

    if not fmt.has_infinity and biased == top and fraction == (1 << fmt.fraction_bits) - 1:
        return Operand(NAN, negative, 0, 0, False, bits)
    if fmt.has_infinity and biased == top:
        if fraction == 0:
            return Operand(INFINITE, negative, 0, 0, False, bits)
        return Operand(NAN, negative, 0, 0, not fraction & quiet_bit, bits)
    if biased == 0:
        if fraction == 0 or flush:
            return Operand(ZERO, negative, 0, 0, False, bits)
        return Operand(FINITE, negative, fmt.emin, fraction, False, bits)
    return Operand(FINITE, negative, biased - fmt.bias, fraction | 1 << fmt.fraction_bits, False, bits)


def value_of(operand, fmt):
    if operand.kind == ZERO:
        return Fraction(0)
    if operand.kind != FINITE:
        raise ValueError("not a finite operand")
    magnitude = operand.significand * power(operand.exponent - fmt.fraction_bits)
    return -magnitude if operand.negative else magnitude


def is_nan(bits, fmt):
    return decode(bits & ((1 << fmt.width) - 1), fmt).kind == NAN


def is_infinite(bits, fmt):
    return decode(bits & ((1 << fmt.width) - 1), fmt).kind == INFINITE


# ---------------------------------------------------------------- encoding
def encode_zero(fmt, negative):
    return int(negative) << (fmt.width - 1)


def encode_infinity(fmt, negative):
    return encode_zero(fmt, negative) | ((1 << fmt.exponent_bits) - 1) << fmt.fraction_bits


def encode_finite(fmt, negative, magnitude):
    bits = encode_zero(fmt, negative)
    if magnitude == 0:
        return bits
    exponent = floor_log2(magnitude)
    if exponent >= fmt.emin:
        significand = magnitude / power(exponent - fmt.fraction_bits)
        biased = exponent + fmt.bias
        fraction = int(significand) - (1 << fmt.fraction_bits)
    else:
        significand = magnitude / power(fmt.emin - fmt.fraction_bits)
        biased = 0
        fraction = int(significand)
    if significand.denominator != 1 or biased >= (1 << fmt.exponent_bits):
        raise ValueError("value not representable in " + fmt.name)
    return bits | biased << fmt.fraction_bits | fraction


def decode_value(bits, fmt):
    """Value of a finite encoding as a Fraction (used by the tests)."""
    return value_of(decode(bits, fmt), fmt)


# ---------------------------------------------------------------- rounding
def round_to_multiple(magnitude, exponent, direction, negative):
    """Count of 2^exponent units that a positive magnitude rounds to, and whether it was inexact."""
    units = magnitude / power(exponent)
    whole = units.numerator // units.denominator
    remainder = units - whole
    if remainder == 0:
        return whole, False
    if direction == RNE:
        up = remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1)
    elif direction == RTZ:
        up = False
    elif direction == RDN:
        up = negative
    else:
        up = not negative
    return whole + int(up), True


def round_value(negative, magnitude, fmt, mode, ctrl):
    """Result bits and flags of a nonzero value rounded into fmt."""
    direction = mode & 3
    digits = precision(fmt)
    exponent = floor_log2(magnitude)
    smallest_normal = power(fmt.emin)

    # unbounded exponent, for overflow and tininess after rounding
    count, _ = round_to_multiple(magnitude, exponent - digits + 1, direction, negative)
    unbounded = count * power(exponent - digits + 1)
    if ctrl.tininess_before:
        tiny = magnitude < smallest_normal
    else:
        tiny = unbounded < smallest_normal

    # flush to zero
    if mode & MODE_FLUSH and tiny:
        return encode_zero(fmt, negative), UF | NX

    # overflow
    if unbounded > fmt.max_finite:
        to_infinity = direction == RNE or (direction == RDN and negative) or (direction == RUP and not negative)
        if not to_infinity:
            return encode_finite(fmt, negative, fmt.max_finite), OF | NX
        if fmt.has_infinity:
            return encode_infinity(fmt, negative), OF | NX
        if ctrl.e4m3_sat:
            return encode_finite(fmt, negative, fmt.max_finite), OF | NX
        return int(negative) << 7 | 0x7F, OF | NX

    # subnormal and normal results
    place = max(exponent, fmt.emin) - digits + 1
    count, inexact = round_to_multiple(magnitude, place, direction, negative)
    flags = 0
    if inexact:
        flags |= NX
        if tiny:
            flags |= UF
    return encode_finite(fmt, negative, count * power(place)), flags


# ---------------------------------------------------------------- terms
Term = namedtuple("Term", "negative significand exponent top")


class Analysis:
    """Terms and special-value state of one record after flush-to-zero."""

    def __init__(self):
        self.terms = []
        self.zero_signs = []
        self.nan_first = None
        self.invalid = False
        self.infinity_positive = False
        self.infinity_negative = False

    def note_nan(self, operand, fmt):
        if operand.kind != NAN:
            return False
        if self.nan_first is None:
            self.nan_first = (operand.bits, fmt)
        if operand.signaling:
            self.invalid = True
        return True

    def product(self, left, right, fraction_bits):
        if left.kind == NAN or right.kind == NAN:
            return
        negative = left.negative != right.negative
        if left.kind == INFINITE or right.kind == INFINITE:
            if left.kind == ZERO or right.kind == ZERO:
                self.invalid = True
            elif negative:
                self.infinity_negative = True
            else:
                self.infinity_positive = True
        elif left.kind == ZERO or right.kind == ZERO:
            self.zero_signs.append(negative)
        else:
            exponent = left.exponent + right.exponent
            self.terms.append(Term(negative, left.significand * right.significand,
                                   exponent - 2 * fraction_bits, exponent + 2))

    def single(self, operand, fraction_bits):
        if operand.kind == NAN:
            return
        if operand.kind == INFINITE:
            if operand.negative:
                self.infinity_negative = True
            else:
                self.infinity_positive = True
        elif operand.kind == ZERO:
            self.zero_signs.append(operand.negative)
        else:
            self.terms.append(Term(operand.negative, operand.significand,
                                   operand.exponent - fraction_bits, operand.exponent + 1))


def analyse(opcode, mode, operands):
    """operands: DOT a list of (a, b) BF16 pairs, FMA (a, b, c), CVT (a,)."""
    flush = bool(mode & MODE_FLUSH)
    analysis = Analysis()
    if opcode == DOT_BF16:
        for a_bits, b_bits in operands:
            a = decode(a_bits, BF16, flush)
            b = decode(b_bits, BF16, flush)
            analysis.note_nan(a, BF16)
            analysis.note_nan(b, BF16)
            analysis.product(a, b, BF16.fraction_bits)
    elif opcode == FMA_FP32:
        a, b, c = (decode(bits, FP32, flush) for bits in operands[:3])
        for operand in (a, b, c):
            analysis.note_nan(operand, FP32)
        analysis.product(a, b, FP32.fraction_bits)
        analysis.single(c, FP32.fraction_bits)
    elif opcode in (CVT_BF16, CVT_E4M3, CVT_E5M2):
        a = decode(operands[0], FP32, flush)
        analysis.note_nan(a, FP32)
        analysis.single(a, FP32.fraction_bits)
    else:
        raise ValueError("unknown opcode %d" % opcode)
    if analysis.infinity_positive and analysis.infinity_negative:
        analysis.invalid = True
    return analysis


# ---------------------------------------------------------------- special values
def propagated_nan(bits, source, fmt):
    if source is BF16:
        bits <<= 16
    negative = bits >> 31 & 1
    if fmt is FP32:
        return bits | 0x00400000
    if fmt is BF16:
        return bits >> 16 | 0x0040
    if fmt is E5M2:
        return negative << 7 | 0x7E | (bits >> 21 & 1)
    return negative << 7 | 0x7F


def special_result(analysis, fmt, mode, ctrl):
    """(bits, flags) for NaN and infinite results, None when the sum decides."""
    if analysis.nan_first is not None or analysis.invalid:
        flags = NV if analysis.invalid else 0
        if mode & MODE_PROPAGATE and analysis.nan_first is not None:
            return propagated_nan(*analysis.nan_first, fmt), flags
        return CANONICAL_NAN[fmt.name], flags
    if analysis.infinity_positive or analysis.infinity_negative:
        negative = analysis.infinity_negative
        if fmt.has_infinity:
            return encode_infinity(fmt, negative), 0
        if ctrl.e4m3_sat:
            return encode_finite(fmt, negative, fmt.max_finite), OF | NX
        return int(negative) << 7 | 0x7F, NV
    return None


def zero_result(analysis, fmt, mode):
    rounding_down = mode & 3 == RDN
    if analysis.terms:
        return encode_zero(fmt, rounding_down)
    if rounding_down:
        return encode_zero(fmt, any(analysis.zero_signs))
    return encode_zero(fmt, bool(analysis.zero_signs) and all(analysis.zero_signs))


# ---------------------------------------------------------------- references
Ctrl = namedtuple("Ctrl", "e4m3_sat tininess_before", defaults=(1, 0))
Reference = namedtuple("Reference", "result flags unverified malformed", defaults=(False, False))
Window = namedtuple("Window", "etop total truncated magnitude")


def exact_reference(opcode, mode, operands, ctrl=Ctrl()):
    """The exact value of the record rounded once."""
    fmt = RESULT_FORMAT[opcode]
    analysis = analyse(opcode, mode, operands)
    special = special_result(analysis, fmt, mode, ctrl)
    if special is not None:
        return Reference(*special)

    total = Fraction(0)
    for term in analysis.terms:
        value = term.significand * power(term.exponent)
        total += -value if term.negative else value
    if total == 0:
        return Reference(zero_result(analysis, fmt, mode), 0)
    return Reference(*round_value(total < 0, abs(total), fmt, mode, ctrl))


def accumulate(opcode, terms):
    """Window top, two's-complement sum S and truncated-term count n."""
    etop = max((term.top for term in terms), default=0)
    floor = etop - WINDOW_FLOOR
    total = 0
    truncated = 0
    for term in terms:
        shift = term.exponent - floor
        signed = -term.significand if term.negative else term.significand
        if shift >= 0:
            total += signed << shift
        elif opcode == DOT_BF16:
            total += signed >> -shift
            if term.significand & ((1 << -shift) - 1):
                truncated += 1
        elif opcode == FMA_FP32:
            total += -1 if term.negative else 1
        else:
            raise AssertionError("a convert operand never leaves the window")
    if not -(1 << (WINDOW_BITS - 1)) <= total < 1 << (WINDOW_BITS - 1):
        raise AssertionError("window sum out of range")
    return etop, total, truncated


def window_magnitude(total, truncated):
    if total >= 0:
        return total
    if truncated == 0:
        return -total
    return ~total


def rounding_position(magnitude, etop, fmt):
    """Window index p of the rounding bit of a magnitude M."""
    normal_index = fmt.emin - etop + WINDOW_FLOOR
    if magnitude == 0:
        return normal_index - precision(fmt)
    leading = magnitude.bit_length() - 1
    position = max(leading, normal_index) - precision(fmt)

    # Just below 2^emin the after-rounding tininess test rounds one place
    # finer than the subnormal result, so the check moves down with it.
    if leading == normal_index - 1:
        position -= 1
    return position


def is_unverified(magnitude, truncated, etop, fmt):
    if truncated == 0:
        return False
    position = rounding_position(magnitude, etop, fmt)
    if position < UNVERIFIED_MARGIN:
        return True
    below = magnitude & ((1 << position) - 1)
    return below + truncated >= 1 << position or below < truncated


def window_state(opcode, mode, operands):
    analysis = analyse(opcode, mode, operands)
    etop, total, truncated = accumulate(opcode, analysis.terms)
    return Window(etop, total, truncated, window_magnitude(total, truncated))


def window_reference(opcode, mode, operands, ctrl=Ctrl()):
    """The reference the hardware forms from its 192-bit window."""
    fmt = RESULT_FORMAT[opcode]
    analysis = analyse(opcode, mode, operands)
    etop, total, truncated = accumulate(opcode, analysis.terms)
    special = special_result(analysis, fmt, mode, ctrl)
    if special is not None:
        return Reference(*special)

    if total == 0 and truncated == 0:
        return Reference(zero_result(analysis, fmt, mode), 0)

    magnitude = window_magnitude(total, truncated)
    value = magnitude + (STICKY_FRACTION if truncated else 0)
    result, flags = round_value(total < 0, value * power(etop - WINDOW_FLOOR), fmt, mode, ctrl)
    unverified = opcode == DOT_BF16 and is_unverified(magnitude, truncated, etop, fmt)
    return Reference(result, flags, unverified)


# ---------------------------------------------------------------- records
Beat = namedtuple("Beat", "tdata tkeep tlast tag opcode mode")
Record = namedtuple("Record", "first length tag opcode mode malformed operands")


def beat_pairs(beat, count=4):
    return [(beat.tdata >> (32 * index) & 0xFFFF, beat.tdata >> (32 * index + 16) & 0xFFFF)
            for index in range(count)]


def record_operands(opcode, beats):
    if opcode == DOT_BF16:
        pairs = []
        for beat in beats[:-1]:
            pairs += beat_pairs(beat)
        return pairs + beat_pairs(beats[-1], LEGAL_LAST_KEEP[beats[-1].tkeep])
    data = beats[0].tdata
    if opcode == FMA_FP32:
        return (data & 0xFFFFFFFF, data >> 32 & 0xFFFFFFFF, data >> 64 & 0xFFFFFFFF)
    return (data & 0xFFFFFFFF,)


def split_records(beats):
    """Cuts the beats as sent into records. A record's length includes the beats it discards."""
    records = []
    index = 0
    while index < len(beats):
        first = beats[index]
        opcode = first.opcode
        malformed = opcode > CVT_E5M2
        taken = [first]
        cursor = index + 1

        # record body
        if opcode == DOT_BF16:
            while not taken[-1].tlast and len(taken) < DOT_MAX_BEATS:
                if cursor >= len(beats):
                    raise ValueError("stream ends inside a record")
                taken.append(beats[cursor])
                cursor += 1
        elif malformed:
            while not taken[-1].tlast:
                if cursor >= len(beats):
                    raise ValueError("stream ends inside a record")
                taken.append(beats[cursor])
                cursor += 1

        # discard up to the next tlast
        if not taken[-1].tlast:
            malformed = True
            while True:
                if cursor >= len(beats):
                    raise ValueError("stream ends inside a record")
                cursor += 1
                if beats[cursor - 1].tlast:
                    break

        # beat checks
        for beat in taken[1:]:
            if (beat.tag, beat.opcode, beat.mode) != (first.tag, first.opcode, first.mode):
                malformed = True
        if opcode == DOT_BF16:
            if any(beat.tkeep != 0b1111 for beat in taken[:-1]):
                malformed = True
            if taken[-1].tkeep not in LEGAL_LAST_KEEP:
                malformed = True

        operands = None if malformed else record_operands(opcode, taken)
        records.append(Record(index, cursor - index, first.tag, opcode, first.mode, malformed, operands))
        index = cursor
    return records


def record_reference(record, ctrl=Ctrl()):
    if record.malformed:
        return Reference(0, 0, False, True)
    return window_reference(record.opcode, record.mode, record.operands, ctrl)


# ---------------------------------------------------------------- verdict
def ordinal(bits, fmt):
    magnitude = bits & ((1 << (fmt.width - 1)) - 1)
    return -magnitude if bits >> (fmt.width - 1) & 1 else magnitude


def ulp_distance(reference, observed, fmt):
    if observed >> fmt.width:
        return ULP_SATURATION
    reference_nan = is_nan(reference, fmt)
    observed_nan = is_nan(observed, fmt)
    if reference_nan and observed_nan:
        return 0
    if reference_nan or observed_nan:
        return ULP_SATURATION
    return min(abs(ordinal(reference, fmt) - ordinal(observed, fmt)), ULP_SATURATION)


def verdict(opcode, reference, observed_result, observed_flags, dot_threshold=4):
    """(code, ULP distance) of a reference paired with an observed result."""
    if reference.malformed:
        return MALFORMED, 0
    fmt = RESULT_FORMAT[opcode]
    distance = ulp_distance(reference.result, observed_result, fmt)
    if opcode == DOT_BF16:
        if reference.unverified:
            code = UNVERIFIED
        elif is_nan(reference.result, fmt):
            code = PASS if is_nan(observed_result, fmt) else RESULT_MISMATCH
        elif is_nan(observed_result, fmt):
            code = RESULT_MISMATCH
        elif is_infinite(reference.result, fmt) or is_infinite(observed_result, fmt):
            code = PASS if observed_result == reference.result else RESULT_MISMATCH
        else:
            code = PASS if distance <= dot_threshold else RESULT_MISMATCH
    elif observed_result != reference.result:
        code = RESULT_MISMATCH
    elif observed_flags != reference.flags:
        code = FLAG_MISMATCH
    else:
        code = PASS
    return code, distance


# ---------------------------------------------------------------- command line
def main():
    parser = argparse.ArgumentParser(description="Reference of one fpc record.")
    parser.add_argument("opcode", choices=sorted(OPCODE_NAMES))
    parser.add_argument("mode", type=lambda text: int(text, 0))
    parser.add_argument("operands", nargs="+", help="hex operands")
    parser.add_argument("--e4m3-sat", type=int, default=1)
    parser.add_argument("--tininess-before", type=int, default=0)
    arguments = parser.parse_args()

    opcode = OPCODE_NAMES[arguments.opcode]
    values = [int(text, 16) for text in arguments.operands]
    if opcode == DOT_BF16:
        operands = list(zip(values[0::2], values[1::2]))
    else:
        operands = tuple(values)
    ctrl = Ctrl(arguments.e4m3_sat, arguments.tininess_before)

    window = window_state(opcode, arguments.mode, operands)
    window_ref = window_reference(opcode, arguments.mode, operands, ctrl)
    exact_ref = exact_reference(opcode, arguments.mode, operands, ctrl)
    print("etop %d  S %#x  n %d" % (window.etop, window.total & ((1 << WINDOW_BITS) - 1), window.truncated))
    print("window  result %08x  flags %02x  unverified %d" % (window_ref.result, window_ref.flags, window_ref.unverified))
    print("exact   result %08x  flags %02x" % (exact_ref.result, exact_ref.flags))


if __name__ == "__main__":
    main()
