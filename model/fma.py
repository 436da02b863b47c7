#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fma.py
# Exact binary64 fused multiply-add reference
# ---------------------------------------------------------------------------

import math
import random
import struct
import sys
from fractions import Fraction

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

RNE, RTZ, RDN, RUP = 0, 1, 2, 3

NV = 0x10
DZ = 0x08
OF = 0x04
UF = 0x02
NX = 0x01

SIGN        = 0x8000000000000000
INFINITY    = 0x7FF0000000000000
DEFAULT_NAN = 0x7FF8000000000000
MAX_FINITE  = 0x7FEFFFFFFFFFFFFF

FRACTION_BITS = 52
PRECISION     = 53
BIAS          = 1023
MIN_QUANTUM   = -1074     # exponent of the last place of a subnormal
MAX_QUANTUM   = 971       # exponent of the last place at the largest normal
TINY_QUANTUM  = -1075     # a 53-bit result at or below this is under 2^-1022

# ---------------------------------------------------------------------------
# Operand fields
# ---------------------------------------------------------------------------

def float_bits(value):
    return struct.unpack('<Q', struct.pack('<d', value))[0]


def bits_float(bits):
    return struct.unpack('<d', struct.pack('<Q', bits))[0]


def exponent_field(bits):
    return (bits >> FRACTION_BITS) & 0x7FF


def fraction_field(bits):
    return bits & ((1 << FRACTION_BITS) - 1)


def is_nan(bits):
    return exponent_field(bits) == 0x7FF and fraction_field(bits) != 0


def is_signalling(bits):
    return is_nan(bits) and not (bits >> 51) & 1


def is_infinite(bits):
    return bits & ~SIGN == INFINITY


def is_zero(bits):
    return bits & ~SIGN == 0


def significand(bits):
    """Return (m, e) with |value| = m * 2**e for a finite operand."""
    exponent = exponent_field(bits)
    if exponent == 0:
        return fraction_field(bits), MIN_QUANTUM
    return fraction_field(bits) | 1 << FRACTION_BITS, exponent - BIAS - FRACTION_BITS

# ---------------------------------------------------------------------------
# Rounding
# ---------------------------------------------------------------------------

def round_magnitude(magnitude, shift, mode, negative):
    """Round magnitude / 2**shift to an integer, returning (value, inexact)."""
    if shift <= 0:
        return magnitude << -shift, False
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    if remainder == 0:
        return quotient, False
    half = 1 << (shift - 1)
    if mode == RNE:
        up = remainder > half or (remainder == half and quotient & 1)
    elif mode == RTZ:
        up = False
    elif mode == RDN:
        up = negative
    else:
        up = not negative
    return quotient + int(up), True


def round_to_precision(magnitude, exponent, mode, negative, min_quantum):
    """Round magnitude * 2**exponent to 53 bits, with the last place at or
    above min_quantum. Return (significand, quantum, inexact)."""
    quantum = max(magnitude.bit_length() + exponent - PRECISION, min_quantum)
    rounded, inexact = round_magnitude(magnitude, quantum - exponent, mode, negative)
    if rounded >> PRECISION:
        rounded >>= 1
        quantum += 1
    return rounded, quantum, inexact

# ---------------------------------------------------------------------------
# Fused multiply-add
# ---------------------------------------------------------------------------

def fma(a_bits, b_bits, c_bits, neg_prod=0, neg_add=0, mode=RNE):
    """Return (result_bits, flags) of (-1)^neg_prod * a * b + (-1)^neg_add * c."""

    # NaN and infinity operands
    if is_signalling(a_bits) or is_signalling(b_bits) or is_signalling(c_bits):
        return DEFAULT_NAN, NV
    if (is_infinite(a_bits) and is_zero(b_bits)) or (is_zero(a_bits) and is_infinite(b_bits)):
        return DEFAULT_NAN, NV
    if is_nan(a_bits) or is_nan(b_bits) or is_nan(c_bits):
        return DEFAULT_NAN, 0

    product_sign = (a_bits >> 63) ^ (b_bits >> 63) ^ (neg_prod & 1)
    addend_sign = (c_bits >> 63) ^ (neg_add & 1)
    if is_infinite(a_bits) or is_infinite(b_bits):
        if is_infinite(c_bits) and addend_sign != product_sign:
            return DEFAULT_NAN, NV
        return INFINITY | product_sign << 63, 0
    if is_infinite(c_bits):
        return INFINITY | addend_sign << 63, 0

    # exact sum on a common exponent
    a_mag, a_exp = significand(a_bits)
    b_mag, b_exp = significand(b_bits)
    c_mag, c_exp = significand(c_bits)
    product_mag = a_mag * b_mag
    product_exp = a_exp + b_exp
    exponent = min(product_exp, c_exp)
    product = product_mag << (product_exp - exponent)
    addend = c_mag << (c_exp - exponent)
    total = (-product if product_sign else product) + (-addend if addend_sign else addend)

    # exact zero
    if total == 0:
        if product_mag == 0 and c_mag == 0 and product_sign == addend_sign:
            return product_sign << 63, 0
        return (SIGN if mode == RDN else 0), 0

    negative = total < 0
    magnitude = abs(total)
    sign = SIGN if negative else 0

    # Tininess is judged on the result rounded to 53 bits with an unbounded
    # exponent, so a value just under 2^-1022 that rounds up to it in the
    # subnormal grid can still be tiny.
    _, unbounded_quantum, _ = round_to_precision(magnitude, exponent, mode, negative, -(1 << 30))
    tiny = unbounded_quantum <= TINY_QUANTUM

    # overflow
    if unbounded_quantum > MAX_QUANTUM:
        to_infinity = mode == RNE or (mode == RUP and not negative) or (mode == RDN and negative)
        return sign | (INFINITY if to_infinity else MAX_FINITE), OF | NX

    # result in the format
    rounded, quantum, inexact = round_to_precision(magnitude, exponent, mode, negative, MIN_QUANTUM)
    if rounded >> FRACTION_BITS:
        bits = (quantum - MIN_QUANTUM + 1) << FRACTION_BITS | fraction_field(rounded)
    else:
        bits = rounded
    flags = 0
    if inexact:
        flags = NX | (UF if tiny else 0)
    return sign | bits, flags

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

def _power(exponent):
    return float_bits(math.ldexp(1.0, exponent))


def _negate(bits):
    return bits ^ SIGN


ONE       = float_bits(1.0)
ONE_PLUS  = float_bits(1.0) + 1
ONE_MINUS = float_bits(1.0) - 1
TWO       = float_bits(2.0)
HALF      = float_bits(0.5)
MIN_SUB   = 0x0000000000000001
MAX_SUB   = 0x000FFFFFFFFFFFFF
MIN_NORM  = 0x0010000000000000
QNAN      = 0x7FF8000000000000
SNAN      = 0x7FF0000000000001
PINF      = INFINITY
NINF      = INFINITY | SIGN
PZERO     = 0
NZERO     = SIGN
MAX       = MAX_FINITE
NMAX      = MAX_FINITE | SIGN
NAN       = DEFAULT_NAN

# a, b, c, neg_prod, neg_add, results by mode RNE RTZ RDN RUP, flags by mode
HAND_CASES = [
    # fma(1, 1, 3 * 2^-54) in every mode, and negated
    (ONE, ONE, float_bits(3 * 2.0 ** -54), 0, 0,
     (ONE_PLUS, ONE, ONE, ONE_PLUS), (NX, NX, NX, NX)),
    (ONE, ONE, float_bits(3 * 2.0 ** -54), 1, 1,
     (_negate(ONE_PLUS), _negate(ONE), _negate(ONE_PLUS), _negate(ONE)), (NX, NX, NX, NX)),

    # ties and carries
    (ONE, ONE, _power(-53), 0, 0, (ONE, ONE, ONE, ONE_PLUS), (NX, NX, NX, NX)),
    (ONE_PLUS, ONE, _power(-53), 0, 0,
     (ONE_PLUS + 1, ONE_PLUS, ONE_PLUS, ONE_PLUS + 1), (NX, NX, NX, NX)),
    (TWO - 1, ONE, _power(-53), 0, 0, (TWO, TWO - 1, TWO - 1, TWO), (NX, NX, NX, NX)),
    (ONE_MINUS, ONE, _power(-54), 0, 0, (ONE, ONE_MINUS, ONE_MINUS, ONE), (NX, NX, NX, NX)),
    (ONE, ONE, MIN_SUB, 0, 0, (ONE, ONE, ONE, ONE_PLUS), (NX, NX, NX, NX)),
    (ONE, ONE, MIN_SUB, 0, 1, (ONE, ONE_MINUS, ONE_MINUS, ONE), (NX, NX, NX, NX)),

    # overflow boundaries
    (MAX, TWO, PZERO, 0, 0, (PINF, MAX, MAX, PINF), (OF | NX,) * 4),
    (MAX, TWO, PZERO, 1, 0, (NINF, NMAX, NINF, NMAX), (OF | NX,) * 4),
    (MAX, ONE, _power(970), 0, 0, (PINF, MAX, MAX, PINF), (OF | NX, NX, NX, OF | NX)),
    (MAX, ONE, _power(969), 0, 0, (MAX, MAX, MAX, PINF), (NX, NX, NX, OF | NX)),
    (_power(512), _power(512), _power(1023), 0, 1, (_power(1023),) * 4, (0,) * 4),
    (_power(512), _power(512), MIN_SUB, 0, 1, (PINF, MAX, MAX, PINF), (OF | NX, NX, NX, OF | NX)),

    # smallest subnormal and tininess after rounding
    (MIN_SUB, ONE, PZERO, 0, 0, (MIN_SUB,) * 4, (0,) * 4),
    (MIN_SUB, HALF, PZERO, 0, 0, (PZERO, PZERO, PZERO, MIN_SUB), (UF | NX,) * 4),
    (MIN_SUB, HALF, PZERO, 1, 0, (NZERO, NZERO, _negate(MIN_SUB), NZERO), (UF | NX,) * 4),
    (MIN_SUB, float_bits(1.5), PZERO, 0, 0, (2, 1, 1, 2), (UF | NX,) * 4),
    (MAX_SUB, ONE, MIN_SUB, 0, 0, (MIN_NORM,) * 4, (0,) * 4),
    (MIN_NORM, HALF, PZERO, 0, 0, (MIN_NORM >> 1,) * 4, (0,) * 4),
    (MIN_NORM, ONE_MINUS, PZERO, 0, 0,
     (MIN_NORM, MAX_SUB, MAX_SUB, MIN_NORM), (UF | NX,) * 4),
    (MAX_SUB, ONE_PLUS, PZERO, 0, 0,
     (MIN_NORM, MAX_SUB, MAX_SUB, MIN_NORM), (NX, UF | NX, UF | NX, NX)),

    # exact zeros
    (PZERO, ONE, PZERO, 0, 0, (PZERO,) * 4, (0,) * 4),
    (PZERO, ONE, NZERO, 0, 0, (PZERO, PZERO, NZERO, PZERO), (0,) * 4),
    (NZERO, ONE, NZERO, 0, 0, (NZERO,) * 4, (0,) * 4),
    (PZERO, ONE, PZERO, 1, 1, (NZERO,) * 4, (0,) * 4),
    (ONE, ONE, ONE, 0, 1, (PZERO, PZERO, NZERO, PZERO), (0,) * 4),
    (ONE_PLUS, ONE_PLUS, ONE_PLUS + 1, 0, 1, (_power(-104),) * 4, (0,) * 4),

    # NaN and infinity
    (PZERO, PINF, QNAN, 0, 0, (NAN,) * 4, (NV,) * 4),
    (NINF, NZERO, ONE, 0, 0, (NAN,) * 4, (NV,) * 4),
    (PINF, ONE, NINF, 0, 0, (NAN,) * 4, (NV,) * 4),
    (PINF, ONE, NINF, 0, 1, (PINF,) * 4, (0,) * 4),
    (PINF, TWO, PINF, 1, 0, (NAN,) * 4, (NV,) * 4),
    (QNAN, PZERO, ONE, 0, 0, (NAN,) * 4, (0,) * 4),
    (ONE, ONE, 0xFFF8000000000123, 0, 0, (NAN,) * 4, (0,) * 4),
    (ONE, SNAN, QNAN, 0, 0, (NAN,) * 4, (NV,) * 4),
    (ONE, ONE, SNAN, 0, 0, (NAN,) * 4, (NV,) * 4),
    (MAX, MAX, NINF, 0, 0, (NINF,) * 4, (0,) * 4),
]


def _oracle_round(value, mode):
    """Round a nonzero Fraction to binary64 by mode with CPython's correctly
    rounded integer division and nextafter."""
    try:
        nearest = value.numerator / value.denominator
    except OverflowError:
        nearest = math.inf if value > 0 else -math.inf
    if math.isfinite(nearest) and Fraction(nearest) == value:
        return nearest
    if math.isinf(nearest):
        lower, upper = (bits_float(MAX), math.inf) if value > 0 else (-math.inf, bits_float(NMAX))
    elif Fraction(nearest) < value:
        lower, upper = nearest, math.nextafter(nearest, math.inf)
    else:
        lower, upper = math.nextafter(nearest, -math.inf), nearest
    if mode == RNE:
        chosen = nearest
    elif mode == RTZ:
        chosen = lower if value > 0 else upper
    elif mode == RDN:
        chosen = lower
    else:
        chosen = upper
    return math.copysign(chosen, 1 if value > 0 else -1)


def _oracle(a_bits, b_bits, c_bits, neg_prod, neg_add, mode):
    """Independent result and flags for finite operands with a nonzero sum."""
    value = (Fraction(bits_float(a_bits)) * Fraction(bits_float(b_bits)) * (-1) ** neg_prod
             + Fraction(bits_float(c_bits)) * (-1) ** neg_add)
    if value == 0:
        return None
    scale = value.numerator.bit_length() - value.denominator.bit_length()
    unbounded = Fraction(_oracle_round(value / Fraction(2) ** scale, mode)) * Fraction(2) ** scale
    if abs(unbounded) >= Fraction(2) ** 1024:
        result, flags = _oracle_round(value, mode), OF | NX
    else:
        result = _oracle_round(value, mode)
        flags = 0
        if Fraction(result) != value:
            flags = NX
            if abs(unbounded) < Fraction(2) ** -1022:
                flags |= UF
    return float_bits(result), flags


def _random_finite(rng, low, high):
    exponent = rng.randint(low, high)
    if exponent < -1022:
        return rng.getrandbits(FRACTION_BITS) | rng.getrandbits(1) << 63
    return ((exponent + BIAS) << FRACTION_BITS | rng.getrandbits(FRACTION_BITS)
            | rng.getrandbits(1) << 63)


def _random_operands(rng):
    style = rng.randrange(5)
    if style == 4:
        a = _random_finite(rng, -30, 30) & ~SIGN
        b = float_bits(2.0 ** -1022 / bits_float(a)) + rng.randint(-2, 2)
        return a, b, rng.choice((PZERO, NZERO, MIN_SUB, MIN_SUB | SIGN))
    if style == 0:
        return rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(64)
    if style == 1:
        a = _random_finite(rng, -60, 60)
        b = _random_finite(rng, -60, 60)
        product_exp = exponent_field(a) + exponent_field(b) - 2 * BIAS
        c = _random_finite(rng, product_exp - 110, product_exp + 60)
        return a, b, c
    if style == 2:
        a = _random_finite(rng, -1074, -900)
        b = _random_finite(rng, -200, 100)
        return a, b, _random_finite(rng, -1074, -1000)
    a = _random_finite(rng, 900, 1023)
    b = _random_finite(rng, -20, 125)
    return a, b, _random_finite(rng, 960, 1023)


def _same(model_bits, expected_float):
    if math.isnan(expected_float):
        return model_bits == DEFAULT_NAN
    return model_bits == float_bits(expected_float)


def selftest(count=20000, seed=1):
    failures = []

    # hand cases
    hand = 0
    for a, b, c, neg_prod, neg_add, results, flags in HAND_CASES:
        for mode in (RNE, RTZ, RDN, RUP):
            hand += 1
            got = fma(a, b, c, neg_prod, neg_add, mode)
            if got != (results[mode], flags[mode]):
                failures.append(('hand', a, b, c, neg_prod, neg_add, mode, got,
                                 (results[mode], flags[mode])))

    # single roundings that Python floats give: a * 1 + c and a * b - 0
    rng = random.Random(seed)
    float_checks = 0
    for _ in range(count):
        a, b, c = _random_operands(rng)
        sum_bits, _ = fma(a, ONE, c)
        product_bits, _ = fma(a, b, NZERO)
        float_checks += 2
        if not _same(sum_bits, bits_float(a) + bits_float(c)):
            failures.append(('a+c', a, ONE, c, 0, 0, RNE, sum_bits))
        if not _same(product_bits, bits_float(a) * bits_float(b)):
            failures.append(('a*b', a, b, NZERO, 0, 0, RNE, product_bits))

    # full operation against the rational oracle, every mode
    oracle_checks = 0
    for _ in range(count):
        a, b, c = _random_operands(rng)
        if not all(math.isfinite(bits_float(x)) for x in (a, b, c)):
            continue
        neg_prod, neg_add, mode = rng.getrandbits(1), rng.getrandbits(1), rng.randrange(4)
        expected = _oracle(a, b, c, neg_prod, neg_add, mode)
        if expected is None:
            continue
        oracle_checks += 1
        got = fma(a, b, c, neg_prod, neg_add, mode)
        if got != expected:
            failures.append(('oracle', a, b, c, neg_prod, neg_add, mode, got, expected))

    for failure in failures[:20]:
        print('FAIL', failure[0], ' '.join(
            f'{x:016x}' if isinstance(x, int) and x > 15 else str(x) for x in failure[1:]))
    print(f'fma selftest: {hand} hand, {float_checks} float, {oracle_checks} oracle checks, '
          f'{len(failures)} failures')
    return not failures


if __name__ == '__main__':
    if sys.argv[1:] == ['--selftest']:
        sys.exit(0 if selftest() else 1)
    if len(sys.argv) in (4, 7):
        arguments = [int(x, 16) for x in sys.argv[1:4]] + [int(x) for x in sys.argv[4:]]
        result, flags = fma(*arguments)
        print(f'{result:016x} {flags:02x}')
        sys.exit(0)
    print('usage: fma.py --selftest | fma.py A B C [NEG_PROD NEG_ADD MODE]  (hex operands)')
    sys.exit(2)
