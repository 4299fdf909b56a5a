"""Bit-exact reference of the triad solver (mseg_triad_solver).

Every step is an integer operation that the RTL performs exactly the same way, so the
rotation, translation and enable returned here are the solver's outputs bit for bit.
"""

import math

UNIT_MAGNITUDE_BITS = 21
UNIT_FRACTION_BITS = 20
RECIPROCAL_NUMERATOR_BITS = 40
ROTATION_FRACTION_BITS = 10
DEGENERATE_LIMIT = 256


def rne(value, shift):
    """Nearest integer to value / 2**shift, ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    """Clip to the range of a two's complement number of the given width."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sign_magnitude(value):
    """Bits that differ from the sign bit: value itself, or its complement when negative."""
    return value if value >= 0 else -1 - value


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1],
            a[2] * b[0] - a[0] * b[2],
            a[0] * b[1] - a[1] * b[0]]


def squared_length(vector):
    return sum(component * component for component in vector)


def normalize_exponent(vector):
    """Bit length of the widest component, not counting its sign."""
    merged = 0
    for component in vector:
        merged |= sign_magnitude(component)
    return merged.bit_length()


def block_normalize(vector):
    """Scale so that the widest component has 21 magnitude bits (22-bit signed)."""
    exponent = normalize_exponent(vector)
    return [saturate(rne(component << UNIT_MAGNITUDE_BITS, exponent), UNIT_MAGNITUDE_BITS + 1)
            for component in vector]


def reciprocal_length(normalized):
    """floor(2^40 / isqrt(|v|^2)) of a block-normalized vector."""
    root = math.isqrt(squared_length(normalized))
    return (1 << RECIPROCAL_NUMERATOR_BITS) // root


def unit_vector(vector):
    """Unit vector with 20 fraction bits, from an integer vector."""
    normalized = block_normalize(vector)
    reciprocal = reciprocal_length(normalized)
    unit = [rne(component * reciprocal, UNIT_FRACTION_BITS) for component in normalized]
    for component in unit:
        assert abs(component) <= (1 << UNIT_FRACTION_BITS) + 1
    return unit


def is_degenerate(a, b, c):
    """Exact test |u|^2 < 256 or |n|^2 < 256 |u|^2, as the hardware forms it.

    The n components go into the multiplier saturated to 22 bits. A clipped component
    is at least 2^21 in magnitude, and its square alone exceeds 256 |u|^2 for any
    16-bit input, so the outcome is the same as with the exact |n|^2.
    """
    u = [b[i] - a[i] for i in range(3)]
    w = [c[i] - a[i] for i in range(3)]
    n = cross(u, w)
    length_u = squared_length(u)
    length_n = squared_length([saturate(component, UNIT_MAGNITUDE_BITS + 1) for component in n])
    return length_u < DEGENERATE_LIMIT or length_n < DEGENERATE_LIMIT * length_u


def triad(a, b, c):
    """Columns e1, e2, e3 of the orthonormal triad, each with 20 fraction bits."""
    u = [b[i] - a[i] for i in range(3)]
    w = [c[i] - a[i] for i in range(3)]
    n = cross(u, w)
    first = unit_vector(u)
    third = unit_vector(n)
    second = [rne(component, UNIT_FRACTION_BITS) for component in cross(third, first)]
    for component in second:
        assert abs(component) <= (1 << UNIT_FRACTION_BITS) + 8
    return [first, second, third]


def solve_triad(p1, p2, p3, q1, q2, q3):
    """Motion (enable, R, t) that carries the triad of p1, p2, p3 onto that of q1, q2, q3.

    R is a 3x3 list of 12-bit entries with 10 fraction bits, R[r][c] row r, column c.
    t is [t.x, t.y, t.z] in 16 bits. A degenerate triple gives (0, zeros, zeros).
    """
    if is_degenerate(p1, p2, p3) or is_degenerate(q1, q2, q3):
        return 0, [[0, 0, 0] for _ in range(3)], [0, 0, 0]

    triad_p = triad(p1, p2, p3)
    triad_q = triad(q1, q2, q3)
    drop = 2 * UNIT_FRACTION_BITS - ROTATION_FRACTION_BITS
    rotation = []
    for row in range(3):
        entries = []
        for column in range(3):
            total = sum(triad_q[k][row] * triad_p[k][column] for k in range(3))
            entries.append(saturate(rne(total, drop), 12))
        rotation.append(entries)

    translation = []
    for row in range(3):
        total = sum(rotation[row][column] * p1[column] for column in range(3))
        translation.append(saturate(q1[row] - rne(total, ROTATION_FRACTION_BITS), 16))
    return 1, rotation, translation
