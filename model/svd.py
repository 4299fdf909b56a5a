"""Bit-exact reference of the refit sums and the SVD unit (see the section SVD arithmetic)."""

import math

SWEEPS = 4
TAIL_STEPS = 1
PAIRS = ((0, 1), (0, 2), (1, 2))
ONE_CS = 1 << 16        # 1.0 in a rotation factor
ONE_V = 1 << 30         # 1.0 in V and the rotation work matrix
SCALE_WIDTH = 30        # W starts with its widest entry exactly 30 bits wide


def wrap(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed_width(value):
    """Bits that `value` needs in two's complement."""
    return (~value if value < 0 else value).bit_length() + 1


def norm_shift(values, width):
    """Shift that makes the widest value exactly `width` signed bits wide; below zero it
    is a left shift."""
    return max(signed_width(v) for v in values) - width


def shift_right(value, shift):
    """value >> shift, or value << -shift for a negative shift."""
    return value >> shift if shift >= 0 else value << -shift


def rne_shift(value, bits):
    """Round value / 2^bits to nearest, ties to even."""
    if bits <= 0:
        return value << -bits
    half = 1 << (bits - 1)
    low = value & ((1 << bits) - 1)
    quotient = value >> bits
    if low > half or (low == half and quotient & 1):
        quotient += 1
    return quotient


def rne_div(numerator, denominator):
    """Round numerator / denominator to nearest, ties to even (denominator > 0)."""
    magnitude = abs(numerator)
    quotient, remainder = divmod(magnitude, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return -quotient if numerator < 0 else quotient


def round_sqrt(value):
    """Nearest integer to sqrt(value); no ties exist for integers."""
    root = math.isqrt(value)
    if value - root * root > root:
        root += 1
    return root


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def refit_sums(points):
    """Sums of one refit pass, wrapped to the accumulator widths.

    Each point is ((px, py, pz), (qx, qy, qz)) or a flat (px, py, pz, qx, qy, qz).
    """
    count = 0
    sum_p = [0, 0, 0]
    sum_q = [0, 0, 0]
    sum_pq = [[0] * 3 for _ in range(3)]
    for point in points:
        if len(point) == 2:
            p, q = point
        else:
            p, q = point[:3], point[3:]
        count += 1
        for r in range(3):
            sum_p[r] += p[r]
            sum_q[r] += q[r]
            for c in range(3):
                sum_pq[r][c] += p[r] * q[c]
    return (count & 0xFFF,
            [wrap(v, 28) for v in sum_p],
            [wrap(v, 28) for v in sum_q],
            [[wrap(v, 44) for v in row] for row in sum_pq])


def givens(a, b):
    """Rotation factors (c, s), 16 fraction bits, with c = a / r and s = b / r."""
    shift = norm_shift((a, b), 17)
    a = shift_right(a, shift)
    b = shift_right(b, shift)
    r = round_sqrt(a * a + b * b)
    if r == 0:
        return ONE_CS, 0
    return rne_div(a << 16, r), rne_div(b << 16, r)


def rotate(c, s, u, v):
    """(u, v) times [[c, s], [-s, c]], rounded back to the width of u and v."""
    return rne_shift(c * u - s * v, 16), rne_shift(s * u + c * v, 16)


def centred_product(n, sp, sq, spq):
    """H = n Spq - Sp Sq^T, exact."""
    return [[n * spq[r][c] - sp[r] * sq[c] for c in range(3)] for r in range(3)]


def scale_matrix(h):
    """Block floating point: the widest entry of W is SCALE_WIDTH bits wide."""
    shift = max(signed_width(v) for row in h for v in row) - SCALE_WIDTH
    if shift > 0:
        return [[v >> shift for v in row] for row in h]
    return [[v << -shift for v in row] for row in h]


def jacobi_step(w, v, i, j, rows=(0, 1, 2)):
    shift = norm_shift([w[k][i] for k in rows] + [w[k][j] for k in rows], 18)
    col_i = [shift_right(w[k][i], shift) for k in rows]
    col_j = [shift_right(w[k][j], shift) for k in rows]
    x = sum(e * e for e in col_j) - sum(e * e for e in col_i)
    y = 2 * sum(a * b for a, b in zip(col_i, col_j))
    shift = norm_shift((x, y), 17)
    x = shift_right(x, shift)
    y = shift_right(y, shift)
    rho = round_sqrt(x * x + y * y)
    if x < 0:
        c, s = givens(rho - x, -y)
    else:
        c, s = givens(rho + x, y)
    for k in range(3):
        w[k][i], w[k][j] = rotate(c, s, w[k][i], w[k][j])
        v[k][i], v[k][j] = rotate(c, s, v[k][i], v[k][j])


def column_order(w):
    """Columns by falling norm, ties to the lower index."""
    shift = norm_shift([e for row in w for e in row], 18)
    norms = [sum(shift_right(w[k][i], shift) ** 2 for k in range(3)) for i in range(3)]
    return sorted(range(3), key=lambda i: (-norms[i], i))


def row_rotate(w, c, s, top, bottom):
    """Left-multiply rows top and bottom of W by [[c, s], [-s, c]]."""
    for col in range(3):
        w[top][col], w[bottom][col] = rotate(c, -s, w[top][col], w[bottom][col])


def refit_motion(n, sp, sq, spq, sweeps=SWEEPS, tail_steps=TAIL_STEPS):
    """Rotation (3x3, 10 fraction bits) and translation of the refit sums."""
    w = scale_matrix(centred_product(n, sp, sq, spq))
    v = [[ONE_V if r == c else 0 for c in range(3)] for r in range(3)]

    for _ in range(sweeps):
        for i, j in PAIRS:
            jacobi_step(w, v, i, j)

    # QR of the largest column, then the 2x2 that is left
    big, mid, small = column_order(w)
    c1, s1 = givens(w[0][big], w[1][big])
    row_rotate(w, c1, s1, 0, 1)
    c2, s2 = givens(w[0][big], w[2][big])
    row_rotate(w, c2, s2, 0, 2)
    for _ in range(tail_steps):
        jacobi_step(w, v, mid, small, rows=(1, 2))
    shift = norm_shift([w[k][col] for k in (1, 2) for col in (mid, small)], 18)
    if (sum(shift_right(w[k][small], shift) ** 2 for k in (1, 2))
            > sum(shift_right(w[k][mid], shift) ** 2 for k in (1, 2))):
        mid, small = small, mid
    c3, s3 = givens(w[1][mid], w[2][mid])

    # sign fix: V with columns (big, mid, small) must be proper
    if (big, mid, small) in ((0, 2, 1), (1, 0, 2), (2, 1, 0)):
        for k in range(3):
            v[k][small] = -v[k][small]

    for c, s, left, right in ((c3, s3, mid, small), (c2, s2, big, small), (c1, s1, big, mid)):
        for k in range(3):
            v[k][left], v[k][right] = rotate(c, s, v[k][left], v[k][right])

    order = (big, mid, small)
    rotation = [[sat(rne_shift(v[r][order[c]], 20), 12) for c in range(3)] for r in range(3)]

    translation = []
    for r in range(3):
        numerator = 1024 * sq[r] - sum(rotation[r][c] * sp[c] for c in range(3))
        translation.append(sat(rne_div(numerator, 1024 * n), 16) if n else 0)
    return rotation, translation
