#!/usr/bin/env python3
"""Writes the stimulus and expected beats of the scoring tile bench (tests/cases/tile/)."""

import argparse
import math
import pathlib
import random

TILES = 8
LATENCY = 8 * TILES
RESET_CYCLES = 20

KIND_POINT = 0
KIND_EXCLUDED = 1
KIND_LOAD = 2
KIND_REPORT = 3

MASK96 = (1 << 96) - 1
ENABLE_BIT = 92


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = to_unsigned(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def round_even(value, fraction_bits):
    floor = value >> fraction_bits
    rest = value - (floor << fraction_bits)
    half = 1 << (fraction_bits - 1)
    if rest > half or (rest == half and floor & 1):
        return floor + 1
    return floor


class Hypothesis:
    def __init__(self, rotation, translation, threshold, enable):
        self.rotation = rotation
        self.translation = translation
        self.threshold = threshold
        self.enable = enable
        for row in rotation:
            for entry in row:
                assert -2048 <= entry <= 2047
        for value in translation:
            assert -32768 <= value <= 32767
        assert 0 <= threshold < (1 << 32)

    def pack(self):
        word = 0
        for row in range(3):
            for col in range(3):
                word |= to_unsigned(self.rotation[row][col], 12) << (12 * (3 * row + col))
        for axis in range(3):
            word |= to_unsigned(self.translation[axis], 16) << (108 + 16 * axis)
        word |= self.threshold << 156
        word |= int(self.enable) << 188
        return word

    @staticmethod
    def unpack(word):
        rotation = [[to_signed(word >> (12 * (3 * row + col)), 12) for col in range(3)] for row in range(3)]
        translation = [to_signed(word >> (108 + 16 * axis), 16) for axis in range(3)]
        threshold = (word >> 156) & 0xFFFFFFFF
        enable = (word >> 188) & 1
        return Hypothesis(rotation, translation, threshold, enable)

    def halves(self, spare_bits):
        # Bits 95:93 of the high half are carried but never read, so we fill them.
        word = self.pack()
        return (spare_bits << 93) | (word >> 96), word & MASK96

    def residual(self, point):
        p = point_p(point)
        q = point_q(point)
        result = []
        for row in range(3):
            exact = sum(self.rotation[row][col] * p[col] for col in range(3))
            assert -(1 << 29) <= exact < (1 << 29)
            rounded = round_even(exact, 10)
            assert -(1 << 18) <= rounded < (1 << 18)
            result.append(sat16(rounded + self.translation[row] - q[row]))
        return result

    def distance(self, point):
        return sum(value * value for value in self.residual(point))

    def predict(self, p):
        return [
            round_even(sum(self.rotation[row][col] * p[col] for col in range(3)), 10) + self.translation[row]
            for row in range(3)
        ]


def pack_point(p, q):
    word = 0
    for index, value in enumerate(list(p) + list(q)):
        word |= to_unsigned(value, 16) << (16 * index)
    return word


def point_p(payload):
    return [to_signed(payload >> (16 * index), 16) for index in range(3)]


def point_q(payload):
    return [to_signed(payload >> (16 * (3 + index)), 16) for index in range(3)]


class TileModel:
    """One tile, beat by beat. A shadow half of None holds unknown data with the enable clear."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow_high = None
        self.shadow_low = None
        self.pending = False
        self.working = None
        self.count = 0

    def commit(self):
        if self.shadow_high is None or not (self.shadow_high >> ENABLE_BIT) & 1:
            self.working = None
            return
        assert self.shadow_low is not None, "enabled hypothesis with an unknown low half"
        word = ((self.shadow_high & ((1 << 93) - 1)) << 96) | self.shadow_low
        self.working = Hypothesis.unpack(word)

    def step(self, beat):
        kind = beat["kind"]
        payload = beat["payload"]
        hit = 0
        if kind == KIND_LOAD:
            leaving = self.shadow_high
            self.shadow_high = self.shadow_low
            self.shadow_low = payload
            payload = leaving
            self.pending = True
        elif kind in (KIND_POINT, KIND_EXCLUDED):
            if self.pending:
                self.commit()
                self.pending = False
            if kind == KIND_POINT and self.working is not None:
                hit = int(self.working.distance(payload) <= self.working.threshold)
            self.count += hit
            assert self.count < 4096
        else:
            if payload is not None:
                payload = ((payload << 12) & MASK96) | self.count
            self.count = 0
        inlier = ((beat["inlier"] << 1) | hit) & 0xFF
        return {"kind": kind, "payload": payload, "inlier": inlier}


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.resets = []

    def beat(self, kind, payload, bubble_rate=0.0):
        while bubble_rate and self.rng.random() < bubble_rate:
            self.bubbles(1)
        inlier = self.rng.getrandbits(8)
        self.cycles.append({"rst_n": 1, "valid": 1, "kind": kind, "payload": payload, "inlier": inlier})

    def bubbles(self, count):
        for _ in range(count):
            self.cycles.append({"rst_n": 1, "valid": 0, "kind": self.rng.getrandbits(2),
                                "payload": self.rng.getrandbits(96), "inlier": self.rng.getrandbits(8)})

    def reset(self, cycles):
        # Beats offered during reset must vanish. Their payload is all ones, so the
        # shadow of tile 0 is left holding an enabled, open hypothesis but for the
        # enable bits that reset clears.
        self.resets.append((len(self.cycles), cycles))
        for _ in range(cycles):
            self.cycles.append({"rst_n": 0, "valid": self.rng.getrandbits(1), "kind": self.rng.getrandbits(2),
                                "payload": MASK96, "inlier": self.rng.getrandbits(8)})

    def loads(self, hypotheses, bubble_rate=0.0):
        assert len(hypotheses) == TILES
        for tile in reversed(range(TILES)):
            high, low = hypotheses[tile].halves(self.rng.getrandbits(3))
            self.beat(KIND_LOAD, high, bubble_rate)
            self.beat(KIND_LOAD, low, bubble_rate)

    def points(self, payloads, bubble_rate=0.0, excluded_rate=0.0):
        for payload in payloads:
            kind = KIND_EXCLUDED if self.rng.random() < excluded_rate else KIND_POINT
            self.beat(kind, payload, bubble_rate)

    def report(self, bubble_rate=0.0):
        self.beat(KIND_REPORT, self.rng.getrandbits(96), bubble_rate)

    def scoring_pass(self, hypotheses, payloads, bubble_rate=0.0, excluded_rate=0.0):
        self.loads(hypotheses, bubble_rate)
        self.points(payloads, bubble_rate, excluded_rate)
        self.report(bubble_rate)


def random_rotation(rng):
    w, x, y, z = (rng.gauss(0.0, 1.0) for _ in range(4))
    norm = math.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    matrix = [
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ]
    return [[max(-2048, min(2047, round(1024 * entry))) for entry in row] for row in matrix]


def random_hypothesis(rng, enable=1):
    translation = [rng.randint(-4000, 4000) for _ in range(3)]
    return Hypothesis(random_rotation(rng), translation, rng.randint(50, 20000), enable)


def make_point(rng, hypothesis, inlier, spread=6000):
    """A point pair scored near (inlier) or far from the given motion."""
    p = [rng.randint(-spread, spread) for _ in range(3)]
    predicted = hypothesis.predict(p)
    if inlier:
        reach = max(0, math.isqrt(hypothesis.threshold // 3))
        noise = [rng.randint(-reach, reach) for _ in range(3)]
    else:
        reach = 4 * math.isqrt(hypothesis.threshold) + 40
        noise = [rng.choice((-1, 1)) * rng.randint(reach, reach + 3000) for _ in range(3)]
    q = [sat16(predicted[axis] - noise[axis]) for axis in range(3)]
    return pack_point(p, q)


def mixed_points(rng, hypotheses, count, inlier_rate=0.6, spread=6000):
    payloads = []
    for _ in range(count):
        owner = hypotheses[rng.randrange(TILES)]
        payloads.append(make_point(rng, owner, rng.random() < inlier_rate, spread))
    return payloads


def random_set(rng, disabled=()):
    return [random_hypothesis(rng, 0 if tile in disabled else 1) for tile in range(TILES)]


def graded_set(rng):
    """One motion in every tile with thresholds from tight to open."""
    motion = random_hypothesis(rng)
    thresholds = [0, 12, 150, 1500, 6000, 20000, 90000, 0xFFFFFFFF]
    rng.shuffle(thresholds)
    return [Hypothesis(motion.rotation, motion.translation, threshold, 1) for threshold in thresholds]


def graded_points(rng, hypotheses, count):
    payloads = []
    for _ in range(count):
        p = [rng.randint(-6000, 6000) for _ in range(3)]
        predicted = hypotheses[0].predict(p)
        reach = rng.choice((1, 4, 12, 40, 100, 300))
        q = [predicted[axis] - rng.randint(-reach, reach) for axis in range(3)]
        payloads.append(pack_point(p, q))
    return payloads


def saturation_set():
    """Extreme entries, translations and thresholds."""
    full = 0xFFFFFFFF
    top = 3 << 30
    low = [[-2048] * 3 for _ in range(3)]
    high = [[2047] * 3 for _ in range(3)]
    mixed = [[2047, -2048, 2047], [-2048, 2047, -2048], [0, 0, -2048]]
    return [
        Hypothesis(low, [32767, 32767, 32767], full, 1),
        Hypothesis(low, [-32768, -32768, -32768], top, 1),
        Hypothesis(high, [32767, -32768, 0], top - 1, 1),
        Hypothesis(high, [-32768, 32767, -1], 3 * 32767 * 32767, 1),
        Hypothesis(mixed, [0, 0, 0], 3 * 32767 * 32767 - 1, 1),
        Hypothesis(mixed, [12345, -23456, 32767], 0, 1),
        Hypothesis(low, [0, 0, 0], full, 0),
        Hypothesis([[1024, 0, 0], [0, 1024, 0], [0, 0, 1024]], [0, 0, 0], 0, 1),
    ]


def saturation_points(rng):
    corners = (-32768, 32767, -32767, 0, 1, -1)
    payloads = []
    for _ in range(40):
        p = [rng.choice(corners) for _ in range(3)]
        q = [rng.choice(corners) for _ in range(3)]
        payloads.append(pack_point(p, q))
    payloads.append(pack_point([-32768] * 3, [-32768] * 3))
    payloads.append(pack_point([-32768] * 3, [32767] * 3))
    payloads.append(pack_point([32767] * 3, [-32768] * 3))
    payloads.append(pack_point([5, -7, 9], [5, -7, 9]))
    return payloads


def boundary_set(rng):
    """Thresholds equal to the squared length of a chosen residual."""
    hypotheses = []
    residuals = []
    for _ in range(TILES):
        residual = [rng.randint(-3000, 3000) for _ in range(3)]
        hypothesis = random_hypothesis(rng)
        hypothesis.threshold = sum(value * value for value in residual)
        hypotheses.append(hypothesis)
        residuals.append(residual)
    return hypotheses, residuals


def boundary_points(rng, hypotheses, residuals):
    payloads = []
    for _ in range(48):
        tile = rng.randrange(TILES)
        hypothesis = hypotheses[tile]
        residual = list(residuals[tile])
        if rng.random() < 0.5:
            axis = rng.randrange(3)
            residual[axis] += 1 if residual[axis] >= 0 else -1
        p = [rng.randint(-3000, 3000) for _ in range(3)]
        predicted = hypothesis.predict(p)
        q = [predicted[axis] - residual[axis] for axis in range(3)]
        assert all(-32768 <= value <= 32767 for value in q)
        payloads.append(pack_point(p, q))
    return payloads


def tie_set():
    """Half-unit entries, so odd coordinates give products exactly between integers."""
    half = [[512, 0, 0], [0, -512, 0], [0, 0, 1536]]
    quarter = [[512, 512, 0], [0, -1536, 512], [-512, 0, -512]]
    hypotheses = []
    for tile in range(TILES):
        rotation = half if tile % 2 == 0 else quarter
        hypotheses.append(Hypothesis(rotation, [tile, -tile, 2 * tile], tile, 1))
    return hypotheses


def tie_points(rng, hypotheses):
    payloads = []
    for _ in range(48):
        tile = rng.randrange(TILES)
        p = [rng.randint(-200, 200) for _ in range(3)]
        predicted = hypotheses[tile].predict(p)
        wobble = [rng.choice((0, 0, 1, -1)) for _ in range(3)]
        q = [predicted[axis] + wobble[axis] for axis in range(3)]
        payloads.append(pack_point(p, q))
    return payloads


def build(seed):
    rng = random.Random(seed)
    stream = Stream(rng)
    stream.reset(RESET_CYCLES)

    # points before any load: every enable is clear after reset
    first = random_set(rng)
    stream.points(mixed_points(rng, first, 6))
    stream.report()

    # one load only, so tile 0 commits the half that reset left in its shadow
    stream.beat(KIND_LOAD, rng.getrandbits(96))
    stream.points(mixed_points(rng, first, 2))
    stream.report()

    # long pass, then short passes back to back (1 to 5 points)
    current = random_set(rng)
    stream.scoring_pass(current, mixed_points(rng, current, 30))
    for count in (3, 1, 2, 1, 4, 5, 1):
        current = random_set(rng)
        stream.scoring_pass(current, mixed_points(rng, current, count, inlier_rate=1.0))
    for count in (1, 2, 1, 3, 4, 5, 2):
        current = graded_set(rng)
        stream.scoring_pass(current, graded_points(rng, current, count))

    # disabled hypotheses, and points that would hit them
    current = random_set(rng, disabled=(0, 3, 4, 7))
    stream.scoring_pass(current, mixed_points(rng, current, 40, inlier_rate=0.9))

    # excluded points mixed in
    current = random_set(rng)
    stream.scoring_pass(current, mixed_points(rng, current, 40, inlier_rate=0.9), excluded_rate=0.4)

    # saturation corners
    stream.scoring_pass(saturation_set(), saturation_points(rng))

    # threshold equal and one past it
    hypotheses, residuals = boundary_set(rng)
    stream.scoring_pass(hypotheses, boundary_points(rng, hypotheses, residuals))

    # rounding ties
    hypotheses = tie_set()
    stream.scoring_pass(hypotheses, tie_points(rng, hypotheses))

    # rescore without loads, then a report between loads and the first point
    stream.points(tie_points(rng, hypotheses))
    stream.report()
    current = random_set(rng)
    stream.loads(current)
    stream.report()
    stream.points(mixed_points(rng, current, 12))
    stream.report()

    # a pass without points, whose loads are then overwritten
    stream.scoring_pass(random_set(rng), [])
    current = random_set(rng)
    stream.scoring_pass(current, mixed_points(rng, current, 2))

    # random bubbles everywhere, including inside the loads
    for count in (1, 3, 5, 25):
        current = random_set(rng, disabled=(rng.randrange(TILES),))
        stream.scoring_pass(current, mixed_points(rng, current, count), bubble_rate=0.3, excluded_rate=0.1)
    stream.bubbles(3)

    # reset in mid-traffic, then points against the cleared enables
    current = random_set(rng)
    stream.loads(current)
    stream.points(mixed_points(rng, current, 80))
    stream.reset(RESET_CYCLES)
    stream.points(mixed_points(rng, current, 10))
    stream.report()
    stream.scoring_pass(current, mixed_points(rng, current, 10))

    # a one-cycle reset must clear the enables too
    stream.points(mixed_points(rng, current, 70, inlier_rate=1.0))
    stream.reset(1)
    stream.points(mixed_points(rng, current, 10, inlier_rate=1.0))
    stream.report()
    stream.scoring_pass(current, mixed_points(rng, current, 10))

    # a label pass: one motion in every tile, 2,048 inliers fill the count
    motion = random_hypothesis(rng)
    motion.threshold = 3000
    payloads = [make_point(rng, motion, True) for _ in range(2048)]
    stream.scoring_pass([motion] * TILES, payloads)

    # a pass with some hits in every tile, then drain
    current = random_set(rng)
    stream.scoring_pass(current, mixed_points(rng, current, 60, spread=30000), bubble_rate=0.1)
    stream.bubbles(4)
    return stream


def expect(stream):
    tiles = [TileModel() for _ in range(TILES)]
    killed = set()
    unchecked = set()
    reset_starts = {}
    for start, length in stream.resets:
        reset_starts[start] = length
        # In-flight beats may or may not survive; offered ones are dropped.
        unchecked.update(range(max(0, start - LATENCY), start))
        killed.update(range(start, start + length + 1))
    expected = []
    for cycle, beat in enumerate(stream.cycles):
        if cycle in reset_starts:
            for tile in tiles:
                tile.reset()
        if cycle in unchecked and cycle not in killed:
            expected.append({"care": 0, "valid": 0})
            continue
        if cycle in killed or not beat["valid"]:
            expected.append({"care": 1, "valid": 0})
            continue
        current = dict(beat)
        for tile in tiles:
            current = tile.step(current)
        current.update({"care": 1, "valid": 1})
        expected.append(current)
    return expected


def write(stream, expected, folder):
    folder.mkdir(parents=True, exist_ok=True)
    header = "// written by tb/unit/tile_vectors.py, not edited by hand\n"
    with open(folder / "stimulus.hex", "w") as handle:
        handle.write(header)
        for beat in stream.cycles:
            word = (beat["rst_n"] << 107) | (beat["valid"] << 106) | (beat["kind"] << 104)
            word |= (beat["inlier"] << 96) | beat["payload"]
            handle.write(f"{word:027x}\n")
    with open(folder / "expected.hex", "w") as handle:
        handle.write(header)
        for beat in expected:
            word = beat["care"] << 109
            if beat["valid"]:
                word |= (1 << 106) | (beat["kind"] << 104) | (beat["inlier"] << 96)
                if beat["payload"] is not None:
                    word |= (1 << 108) | beat["payload"]
            handle.write(f"{word:028x}\n")
    with open(folder / "length.hex", "w") as handle:
        handle.write(header)
        handle.write(f"{len(stream.cycles):08x}\n")


def summary(expected):
    valid = [beat for beat in expected if beat.get("valid")]
    reports = [beat for beat in valid if beat["kind"] == KIND_REPORT]
    hits = sum(bin(beat["inlier"]).count("1") for beat in valid if beat["kind"] == KIND_POINT)
    return f"{len(expected)} cycles, {len(valid)} beats, {len(reports)} reports, {hits} hits"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("tests/cases/tile"))
    arguments = parser.parse_args()
    stream = build(arguments.seed)
    expected = expect(stream)
    write(stream, expected, arguments.out)
    print(summary(expected))


if __name__ == "__main__":
    main()
