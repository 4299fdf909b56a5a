"""Frames whose points sit on the threshold, rounding and saturation edges of the label pass."""

import math

import mseg_model as model
from svd import refit_motion, refit_sums
from triad import solve_triad

COORDINATE_MIN = -32768
COORDINATE_MAX = 32767
SATURATED_HIGH = 32767
SATURATED_LOW = -32768

# A probe's distance under the refit motion, relative to the threshold
AT = 0
BELOW = -1
ABOVE = 1

# Fraction offsets from the rounding tie of a row, in 2^-10 units
TIE_OFFSETS = (0, 1, -1, 2, -2, 3, -3, 4, -4, 6, -6, 8, -8, 16, -16, 32, -32, 64, -64,
               128, -128, 256, -256)


# Sums of squares

def small_primes(limit):
    sieve = bytearray([1]) * (limit + 1)
    sieve[0:2] = b"\x00\x00"
    for number in range(2, math.isqrt(limit) + 1):
        if sieve[number]:
            sieve[number * number::number] = bytearray(len(range(number * number, limit + 1, number)))
    return [number for number in range(limit + 1) if sieve[number]]


# Enough to factor any squared distance, which stays under 3 x 2^30
PRIMES = small_primes(57500)


def factor(value):
    factors = {}
    for prime in PRIMES:
        if prime * prime > value:
            break
        while value % prime == 0:
            factors[prime] = factors.get(prime, 0) + 1
            value //= prime
    if value > 1:
        factors[value] = factors.get(value, 0) + 1
    return factors


def sum_of_three_squares(value):
    """Legendre: every value except 4^a (8b + 7)."""
    while value and value % 4 == 0:
        value //= 4
    return value % 8 != 7


def usable_threshold(threshold):
    """The threshold and its two neighbours can all be squared distances."""
    return all(sum_of_three_squares(threshold + step) for step in (BELOW, AT, ABOVE))


def saturated_targets(threshold, sign):
    """Targets that a probe with one row saturated to the given side can reach exactly.

    The other two rows must then make up the rest as a sum of two squares, which only some
    values are.
    """
    clipped = SATURATED_HIGH if sign > 0 else SATURATED_LOW
    targets = []
    for target in (AT, BELOW, ABOVE):
        rest = threshold + target - clipped * clipped
        if bounded_two_squares(rest, None) is not None:
            targets.append(target)
    return targets


def sum_of_two_squares(value):
    return all(prime % 4 != 3 or exponent % 2 == 0 for prime, exponent in factor(value).items())


def bounded_two_squares(value, rng):
    """(a, b) with a^2 + b^2 = value and both at most 32767, or None.

    A few random representations are tried first, then a scan, which rng = None starts at
    the bottom.
    """
    if not 0 <= value <= 2 * SATURATED_HIGH ** 2 or not sum_of_two_squares(value):
        return None
    for _ in range(8 if rng else 0):
        split = two_squares(value, rng)
        if max(split) <= SATURATED_HIGH:
            return split
    low = math.isqrt(max(value - SATURATED_HIGH ** 2 - 1, 0))
    high = min(SATURATED_HIGH, math.isqrt(value))
    span = high - low + 1
    start = rng.randrange(span) if rng else 0
    for step in range(span):
        first = low + (start + step) % span
        second = math.isqrt(value - first * first)
        if second * second == value - first * first and second <= SATURATED_HIGH:
            return first, second
    return None


def prime_as_two_squares(prime):
    """(a, b) with a^2 + b^2 = prime, for a prime of the form 4k + 1."""
    for base in range(2, prime):
        if pow(base, (prime - 1) // 2, prime) == prime - 1:
            root = pow(base, (prime - 1) // 4, prime)
            break
    high, low = prime, root
    while low * low > prime:
        high, low = low, high % low
    return low, math.isqrt(prime - low * low)


def two_squares(value, rng):
    """A random (a, b) of non-negative integers with a^2 + b^2 = value, or None."""
    if value < 0:
        return None
    if value == 0:
        return 0, 0
    real, imaginary = 1, 0
    for prime, exponent in factor(value).items():
        if prime % 4 == 3:
            if exponent % 2:
                return None
            real, imaginary = real * prime ** (exponent // 2), imaginary * prime ** (exponent // 2)
            continue
        if prime == 2:
            step = (1, 1)
        else:
            step = prime_as_two_squares(prime)
        for _ in range(exponent):
            a, b = step
            if prime != 2 and rng.random() < 0.5:
                b = -b
            real, imaginary = real * a - imaginary * b, real * b + imaginary * a
    return abs(real), abs(imaginary)


# Motions

def prediction(hypothesis, p):
    """Where the tile expects q, before the difference is saturated."""
    result = []
    for row in range(3):
        entries = hypothesis.rotation[row]
        accumulated = sum(entries[column] * p[column] for column in range(3))
        result.append(model.rne(accumulated, 10) + hypothesis.translation[row])
    return result


def row_sum(hypothesis, row, p):
    return sum(hypothesis.rotation[row][column] * p[column] for column in range(3))


def in_range(vector):
    return all(COORDINATE_MIN <= value <= COORDINATE_MAX for value in vector)


def rotation_matrix(rng, max_angle):
    axis = [rng.uniform(-1, 1) for _ in range(3)]
    norm = math.sqrt(sum(component * component for component in axis))
    x, y, z = (component / norm for component in axis)
    angle = rng.uniform(0.2, max_angle)
    c, s = math.cos(angle), math.sin(angle)
    k = 1 - c
    return [
        [c + x * x * k, x * y * k - z * s, x * z * k + y * s],
        [y * x * k + z * s, c + y * y * k, y * z * k - x * s],
        [z * x * k - y * s, z * y * k + x * s, c + z * z * k],
    ]


# Sampler draws

def drawn_indices(count, seed, rounds):
    """Indices that the sampler accepts for each hypothesis of the first object's rounds."""
    fields = model.config_fields(model.config_beat(count, 0, rounds, 1, 3, seed))
    blank = [model.secded_encode(0)] * 3
    frame = model.Frame(fields, [blank] * count)
    lfsr = model.Lfsr(fields["seed"])
    for _ in range(rounds):
        frame.sample_round(lfsr)
    return [accepted for kind, accepted, _ in frame.trace if kind == "sample"]


def corner_slots(draws):
    """Which of the three corner points each drawn index must hold, or None on a clash."""
    slots = {}
    for accepted in draws:
        if len(accepted) != 3:
            return None
        for corner, index in enumerate(accepted):
            if slots.setdefault(index, corner) != corner:
                return None
    return slots


class EdgeFrame:
    """One frame whose every hypothesis is drawn from the same three corner points.

    Every tile then holds the same hypothesis H, and the refit over H's inliers gives the
    label pass's motion M. Probes are placed against M, at or around the threshold, and each
    is kept only where H scores it above the threshold, so no probe enters the refit and M
    stays what the scene alone gives.
    """

    def __init__(self, rng, threshold, count, probes, rounds, max_angle=0.9):
        self.rng = rng
        self.threshold = threshold
        self.count = count
        self.rounds = rounds
        self.scene_count = count - len(probes)

        for _ in range(200):
            self.seed = rng.getrandbits(32)
            self.slots = corner_slots(drawn_indices(count, self.seed, rounds))
            if self.slots is not None:
                break
        else:
            raise RuntimeError("no seed gives clean draws")

        for _ in range(100):
            if self.place_scene(max_angle):
                break
        else:
            raise RuntimeError("no scene gives an odd rotation entry in every row")

        self.points = [None] * count
        self.hits = [True] * count
        free = [index for index in range(count) if index not in self.slots]
        rng.shuffle(free)
        for index, corner in self.slots.items():
            self.points[index] = self.corners[corner]
        for index, pair in zip(free, self.extras):
            self.points[index] = pair
        for index, request in zip(free[len(self.extras):], probes):
            self.points[index], self.hits[index] = self.place_probe(**request)

    def place_scene(self, max_angle):
        rng = self.rng
        rotation = rotation_matrix(rng, max_angle)
        shift = [rng.randint(-3000, 3000) for _ in range(3)]

        def scene_pair(span):
            while True:
                p = [rng.randint(-span, span) for _ in range(3)]
                moved = [sum(rotation[row][column] * p[column] for column in range(3)) + shift[row]
                         for row in range(3)]
                q = [int(round(value)) + rng.randint(-1, 1) for value in moved]
                if in_range(q):
                    return tuple(p), tuple(q)

        while True:
            self.corners = [scene_pair(15000) for _ in range(3)]
            enable, rotation_h, translation_h = solve_triad(*[pair[0] for pair in self.corners],
                                                            *[pair[1] for pair in self.corners])
            if enable:
                break
        self.drawn = model.Hypothesis(rotation_h, translation_h, self.threshold, 1)

        extras = self.scene_count - len(self.slots)
        self.extras = [scene_pair(14000) for _ in range(extras)]
        scene = [self.corners[corner] for corner in self.slots.values()] + self.extras
        if any(model.residual(self.drawn, p, q) > self.threshold for p, q in scene):
            return False
        rotation_m, translation_m = refit_motion(*refit_sums(scene))
        self.refit = model.Hypothesis(rotation_m, translation_m, self.threshold, 1)
        if (rotation_m, translation_m) == (rotation_h, translation_h):
            return False
        return all(any(entry & 1 for entry in row) for row in rotation_m)

    def place_probe(self, target, saturate=None, tie=None, large=None):
        """A point whose distance under M is the threshold plus target.

        saturate = (row, sign) drives that row's difference past the 16-bit range, tie = (row,
        offset, odd, sign) puts that row's rotated coordinate at the given distance from a
        rounding tie with an even or odd integer part, and large = (row, sign) asks for a
        difference of at least 256 in that row. A tie or large row keeps the sign given.
        """
        distance = self.threshold + target
        fixed = saturate or large or (tie and (tie[0], tie[3]))
        for _ in range(2000):
            difference = self.difference(distance, saturate, fixed, 256 if large else 1)
            if difference is None:
                continue
            for signs in self.sign_patterns(fixed[0] if fixed else None):
                wanted = [value * sign for value, sign in zip(difference, signs)]
                pair = self.pair_for(wanted, saturate, tie)
                if pair is None:
                    continue
                p, q = pair
                if model.residual(self.refit, p, q) != distance:
                    continue
                if model.residual(self.drawn, p, q) <= self.threshold:
                    continue
                return (tuple(p), tuple(q)), target <= 0
        raise RuntimeError(f"no probe at threshold {target:+d}, saturate {saturate}, tie {tie}")

    def difference(self, distance, saturate, fixed, minimum):
        """Unsaturated differences whose saturated squares add up to distance."""
        rng = self.rng
        difference = [0, 0, 0]
        free = [0, 1, 2]
        rest = distance
        if saturate is not None:
            row, sign = saturate
            clipped = SATURATED_HIGH if sign > 0 else SATURATED_LOW
            difference[row] = clipped + sign * rng.randint(1, 24000)
            rest -= clipped * clipped
        else:
            # The other two rows can make up at most twice the largest square
            row = fixed[0] if fixed else rng.randrange(3)
            low = max(minimum, math.isqrt(max(rest - 2 * SATURATED_HIGH ** 2, 0)))
            high = min(SATURATED_HIGH, math.isqrt(max(rest, 0)))
            if high < low:
                return None
            difference[row] = rng.randint(low, high)
            if fixed:
                difference[row] *= fixed[1]
            rest -= difference[row] ** 2
        free.remove(row)
        split = bounded_two_squares(rest, rng)
        if split is None:
            return None
        if rng.random() < 0.5:
            split = split[::-1]
        difference[free[0]], difference[free[1]] = split
        return difference

    def sign_patterns(self, fixed_row):
        patterns = []
        for code in range(8):
            signs = [-1 if code >> row & 1 else 1 for row in range(3)]
            if fixed_row is None or signs[fixed_row] > 0:
                patterns.append(signs)
        self.rng.shuffle(patterns)
        return patterns

    def pair_for(self, difference, saturate, tie):
        """p and q with q = M(p) - difference, or None when one leaves the 16-bit range."""
        rng = self.rng
        target = [value / 2 + rng.uniform(-1500, 1500) for value in difference]
        if saturate is not None:
            row, sign = saturate
            magnitude = abs(difference[row])
            target[row] = difference[row] - sign * rng.uniform(max(1000, magnitude - 30000), 31000)
        rotation = self.refit.rotation
        offset = [target[row] - self.refit.translation[row] for row in range(3)]
        p = [int(round(sum(rotation[row][column] * offset[row] for row in range(3)) / 1024))
             for column in range(3)]
        if tie is not None:
            row, delta, odd, _ = tie
            wanted = (512 + delta + (1024 if odd else 0)) % 2048
            columns = [column for column in range(3) if rotation[row][column] & 1]
            column = rng.choice(columns)
            inverse = pow(rotation[row][column], -1, 2048)
            step = (wanted - row_sum(self.refit, row, p)) * inverse % 2048
            p[column] += step - 2048 if step >= 1024 else step
            assert row_sum(self.refit, row, p) % 2048 == wanted
        if not in_range(p):
            return None
        q = [expected - value for expected, value in zip(prediction(self.refit, p), difference)]
        if not in_range(q):
            return None
        return p, q

    def beats(self, rng, objects=1, minimum=3):
        frame = [model.config_beat(count=self.count, threshold=self.threshold, rounds=self.rounds,
                                   objects=objects, minimum=minimum, seed=self.seed)]
        for p, q in self.points:
            frame.append(model.point_beat(p, q, filler=rng.getrandbits(28)))
        return frame

    def check(self, beats):
        """The frame model must find M as the object and label exactly the planned points."""
        segmenter = model.Segmenter()
        segmenter.run(beats)
        frame = segmenter.frames[0]
        rotation, translation, found = frame.objects[0]
        assert (rotation, translation) == (self.refit.rotation, self.refit.translation)
        assert [label == 1 for label in frame.labels] == self.hits
        assert found == sum(self.hits)
        counts = [entry[1] for entry in frame.trace if entry[0] == "counts"]
        assert all(count == [self.scene_count] * model.TILES for count in counts)


def probe_requests(rng, threshold, ties, saturated, plain):
    """Probe requests: tie probes in every row, saturated rows, and plain edge probes.

    A tie probe at the threshold and one just above it share the sign of that row's
    difference, so a rounding step either way moves one of them across.
    """
    requests = []
    if ties:
        for row in range(3):
            for delta in TIE_OFFSETS:
                for odd in (False, True):
                    sign = rng.choice((1, -1))
                    for target in (AT, ABOVE):
                        requests.append(dict(target=target, tie=(row, delta, odd, sign)))
    for row in range(3) if saturated else ():
        for sign in (1, -1):
            for target in saturated_targets(threshold, sign) * 2:
                requests.append(dict(target=target, saturate=(row, sign)))
    for _ in range(plain):
        target = rng.choice((AT, AT, BELOW, ABOVE, ABOVE))
        large = rng.choice((None, (0, 1), (1, 1), (2, 1), (0, -1), (1, -1), (2, -1)))
        requests.append(dict(target=target, large=large))
    rng.shuffle(requests)
    return requests
