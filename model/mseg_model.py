"""Bit-exact frame model of the segmenter, from input beats to output beats."""

from triad import solve_triad
from svd import refit_sums, refit_motion

POINTS_MAX = 2048
TILES = 8
SEED_FOR_ZERO = 0x6A09E667
LFSR_TAPS = 0x80200003
LFSR_STEPS_PER_DRAW = 16
DRAWS_PER_HYPOTHESIS = 64
READS_PER_ROUND = 24
COUNT_MAX = 0xFFFF

PACKET_CONFIG = 1
PACKET_POINT = 2

HEADER_TAG = 0xA5
STATUS0_TAG = 0x5A
STATUS1_TAG = 0xC3

# Header bits of the error flags
HEADER_DETECTED = 53
HEADER_PACKET_ERRORS = 54

# Output beat flags, kept beside each expected beat
FLAG_HEADER = 1
FLAG_LABEL = 2
FLAG_STATUS1 = 4

# Input beat flags
FLAG_FRAME_START = 1
FLAG_FRAME_END = 2


# Rounding and saturation

def rne(value, fraction_bits):
    """Nearest integer to value / 2^fraction_bits, ties to even."""
    if fraction_bits == 0:
        return value
    quotient, remainder = divmod(value, 1 << fraction_bits)
    half = 1 << (fraction_bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SEC-DED code

DATA_POSITIONS = [position for position in range(1, 39) if position & (position - 1)]
assert len(DATA_POSITIONS) == 32


def secded_encode(data):
    checks = 0
    for bit, position in enumerate(DATA_POSITIONS):
        if (data >> bit) & 1:
            checks ^= position
    parity = bin(data).count("1") + bin(checks).count("1")
    return data | (checks << 32) | ((parity & 1) << 38)


def secded_decode(codeword):
    """Returns (outcome, data) with outcome 'clean', 'corrected' or 'detected'."""
    data = codeword & 0xFFFFFFFF
    stored_checks = (codeword >> 32) & 0x3F
    syndrome = stored_checks ^ ((secded_encode(data) >> 32) & 0x3F)
    parity = bin(codeword & ((1 << 39) - 1)).count("1") & 1
    if parity:
        if syndrome in DATA_POSITIONS:
            data ^= 1 << DATA_POSITIONS.index(syndrome)
        return "corrected", data
    if syndrome:
        return "detected", data
    return "clean", data


# Sampler LFSR

class Lfsr:
    def __init__(self, seed):
        self.state = seed if seed else SEED_FOR_ZERO

    def step(self):
        if self.state & 1:
            self.state = (self.state >> 1) ^ LFSR_TAPS
        else:
            self.state >>= 1

    def draw(self, count):
        for _ in range(LFSR_STEPS_PER_DRAW):
            self.step()
        return ((self.state & 0xFFFF) * count) >> 16


# Packets

def config_fields(beat):
    fields = {
        "count": beat & 0xFFF,
        "threshold": (beat >> 12) & 0xFFFFFFFF,
        "rounds": (beat >> 44) & 0xFF,
        "objects": (beat >> 52) & 0xF,
        "minimum": (beat >> 56) & 0xFFF,
        "seed": (beat >> 68) & 0xFFFFFFFF,
        "flip_a": (beat >> 100) & 0x3F,
        "flip_b": (beat >> 106) & 0x3F,
        "flip_mem": (beat >> 112) & 0x3,
        "flip_step": (beat >> 114) & 0xF,
        "flip_on": (beat >> 118) & 0x1,
        "tag": (beat >> 119) & 0x1F,
    }
    return fields


def config_beat(count, threshold, rounds, objects, minimum, seed,
                flip_a=63, flip_b=63, flip_mem=3, flip_step=0, flip_on=0, tag=0):
    beat = PACKET_CONFIG << 124
    beat |= (count & 0xFFF)
    beat |= (threshold & 0xFFFFFFFF) << 12
    beat |= (rounds & 0xFF) << 44
    beat |= (objects & 0xF) << 52
    beat |= (minimum & 0xFFF) << 56
    beat |= (seed & 0xFFFFFFFF) << 68
    beat |= (flip_a & 0x3F) << 100
    beat |= (flip_b & 0x3F) << 106
    beat |= (flip_mem & 0x3) << 112
    beat |= (flip_step & 0xF) << 114
    beat |= (flip_on & 0x1) << 118
    beat |= (tag & 0x1F) << 119
    return beat


def point_beat(p, q, filler=0):
    coordinates = list(p) + list(q)
    beat = PACKET_POINT << 124
    beat |= (filler & ((1 << 28) - 1)) << 96
    for slot, value in enumerate(coordinates):
        beat |= to_unsigned(value, 16) << (16 * slot)
    return beat


def point_words(beat):
    return [(beat >> (32 * word)) & 0xFFFFFFFF for word in range(3)]


def words_to_pair(words):
    coordinates = []
    for word in words:
        coordinates.append(to_signed(word, 16))
        coordinates.append(to_signed(word >> 16, 16))
    return tuple(coordinates[0:3]), tuple(coordinates[3:6])


# Hypotheses and records

def pack_rotation(rotation):
    packed = 0
    for row in range(3):
        for column in range(3):
            packed |= to_unsigned(rotation[row][column], 12) << (12 * (3 * row + column))
    return packed


def record_words(rotation, translation, count):
    value = pack_rotation(rotation)
    for axis in range(3):
        value |= to_unsigned(translation[axis], 16) << (108 + 16 * axis)
    value |= (count & 0xFFF) << 156
    return [(value >> (64 * word)) & 0xFFFFFFFFFFFFFFFF for word in range(3)]


class Hypothesis:
    def __init__(self, rotation, translation, threshold, enable):
        self.rotation = rotation
        self.translation = translation
        self.threshold = threshold
        self.enable = enable

    @staticmethod
    def disabled():
        return Hypothesis([[0] * 3 for _ in range(3)], [0, 0, 0], 0, 0)


def residual(hypothesis, p, q):
    total = 0
    for row in range(3):
        r = hypothesis.rotation[row]
        accumulated = r[0] * p[0] + r[1] * p[1] + r[2] * p[2]
        difference = sat16(rne(accumulated, 10) + hypothesis.translation[row] - q[row])
        total += difference * difference
    return total


def hits(hypothesis, point_list):
    """Tile hit bit for every point beat of a pass (kind 1 never hits)."""
    if not hypothesis.enable:
        return [False] * len(point_list)
    result = []
    for kind, p, q in point_list:
        result.append(kind == 0 and residual(hypothesis, p, q) <= hypothesis.threshold)
    return result


# Frame processing

class Frame:
    """One frame after its N-th point: stored codewords, then the object loop."""

    def __init__(self, fields, codewords):
        self.fields = fields
        self.count = fields["count"]
        self.codewords = codewords
        self.decoded = [[secded_decode(word) for word in point] for point in codewords]
        self.labels = [0] * self.count
        self.detected = 0
        self.corrected = 0
        self.scoring_passes = 0
        self.trace = []

    def count_word(self, outcome):
        if outcome == "corrected":
            self.corrected += 1
        elif outcome == "detected":
            self.detected += 1

    def read_point(self, index):
        """Three words through the decoder; None when a word is unusable."""
        usable = True
        words = []
        for outcome, data in self.decoded[index]:
            self.count_word(outcome)
            if outcome == "detected":
                usable = False
            words.append(data)
        return words_to_pair(words) if usable else None

    def pass_points(self):
        """Point beats of one pass, of any kind."""
        # Assigned points are read and decoded as well, so their words count in every
        # scoring, refit and label pass.
        beats = []
        for index in range(self.count):
            pair = self.read_point(index)
            if pair is None:
                beats.append((1, (0, 0, 0), (0, 0, 0)))
            elif self.labels[index]:
                beats.append((1, pair[0], pair[1]))
            else:
                beats.append((0, pair[0], pair[1]))
        return beats

    def sample_round(self, lfsr):
        hypotheses = []
        budget = READS_PER_ROUND
        for _ in range(TILES):
            accepted = []
            pairs = []
            draws = 0
            while len(accepted) < 3 and draws < DRAWS_PER_HYPOTHESIS and budget > 0:
                index = lfsr.draw(self.count)
                draws += 1
                if index in accepted or self.labels[index]:
                    continue
                budget -= 1
                pair = self.read_point(index)
                if pair is None:
                    continue
                accepted.append(index)
                pairs.append(pair)
            if len(accepted) < 3:
                hypotheses.append(Hypothesis.disabled())
                self.trace.append(("sample", accepted, None))
                continue
            enable, rotation, translation = solve_triad(
                pairs[0][0], pairs[1][0], pairs[2][0],
                pairs[0][1], pairs[1][1], pairs[2][1])
            if enable:
                hypotheses.append(Hypothesis(rotation, translation, self.fields["threshold"], 1))
            else:
                hypotheses.append(Hypothesis.disabled())
            self.trace.append(("sample", accepted, enable))
        return hypotheses

    def run(self):
        rounds = self.fields["rounds"] or 1
        object_limit = min(self.fields["objects"], TILES)
        floor = max(self.fields["minimum"], 3)
        lfsr = Lfsr(self.fields["seed"])
        unassigned = self.count
        self.objects = []
        label = 1

        while label <= object_limit and unassigned >= 3:
            best_count = 0
            best = None
            for _ in range(rounds):
                hypotheses = self.sample_round(lfsr)
                points = self.pass_points()
                # Only the round passes count as scoring passes in status 1
                self.scoring_passes += 1
                counts = [sum(hits(hypothesis, points)) for hypothesis in hypotheses]
                self.trace.append(("counts", counts))
                for tile in range(TILES):
                    if counts[tile] > best_count:
                        best_count = counts[tile]
                        best = hypotheses[tile]
            if best_count < floor:
                break

            points = self.pass_points()
            inliers = [(p, q) for (kind, p, q), hit in zip(points, hits(best, points)) if hit]
            rotation, translation = refit_motion(*refit_sums(inliers))
            # The label pass scores the refit motion enabled, with the frame's threshold
            refit = Hypothesis(rotation, translation, self.fields["threshold"], 1)

            points = self.pass_points()
            object_count = 0
            for index, hit in enumerate(hits(refit, points)):
                if hit:
                    self.labels[index] = label
                    object_count += 1
            self.objects.append((rotation, translation, object_count))
            self.trace.append(("object", label, best_count, object_count))
            unassigned -= object_count
            label += 1


class Segmenter:
    """The block between two resets."""

    def __init__(self):
        self.packet_errors = 0
        self.detected = 0
        self.corrected = 0
        self.state = "idle"
        self.fields = None
        self.codewords = []
        self.frames = []

    def add_packet_error(self):
        self.packet_errors = min(self.packet_errors + 1, COUNT_MAX)

    def store_point(self, beat):
        index = len(self.codewords)
        fields = self.fields
        words = []
        for memory, data in enumerate(point_words(beat)):
            codeword = secded_encode(data)
            if (fields["flip_on"] and memory == fields["flip_mem"]
                    and index % (1 << fields["flip_step"]) == 0):
                for bit in (fields["flip_a"], fields["flip_b"]):
                    if bit < 39:
                        codeword ^= 1 << bit
            words.append(codeword)
        self.codewords.append(words)

    def accept(self, beat):
        """One input beat; returns (input flags, output beats with their flags)."""
        kind = beat >> 124
        if kind == PACKET_CONFIG and self.state == "idle":
            fields = config_fields(beat)
            if fields["count"] == 0 or fields["count"] > POINTS_MAX:
                self.add_packet_error()
                return 0, []
            self.fields = fields
            self.codewords = []
            self.state = "load"
            return FLAG_FRAME_START, []
        if kind == PACKET_POINT and self.state == "load":
            self.store_point(beat)
            if len(self.codewords) < self.fields["count"]:
                return 0, []
            self.state = "idle"
            return FLAG_FRAME_END, self.finish_frame()
        self.add_packet_error()
        return 0, []

    def finish_frame(self):
        frame = Frame(self.fields, self.codewords)
        frame.run()
        self.frames.append(frame)
        self.detected = min(self.detected + frame.detected, COUNT_MAX)
        self.corrected = min(self.corrected + frame.corrected, COUNT_MAX)

        beats = []
        header = (HEADER_TAG << 56) | (frame.fields["tag"] << 48) | (frame.count << 32)
        header |= len(frame.objects)
        # Error flags: the counts that status 0 reports below, not zero
        header |= (self.packet_errors != 0) << HEADER_PACKET_ERRORS
        header |= (self.detected != 0) << HEADER_DETECTED
        beats.append((header, FLAG_HEADER))
        for rotation, translation, count in frame.objects:
            beats.extend((word, 0) for word in record_words(rotation, translation, count))
        for beat_index in range((frame.count + 15) // 16):
            word = 0
            for slot in range(16):
                index = 16 * beat_index + slot
                if index < frame.count:
                    word |= frame.labels[index] << (4 * slot)
            beats.append((word, FLAG_LABEL))
        status0 = (STATUS0_TAG << 56) | (self.packet_errors << 32) | (self.detected << 16) | self.corrected
        beats.append((status0, 0))
        # The cycle count is left at 0 and masked by the testbench, since only the RTL knows it.
        # A frame without a scoring pass reports 0 points.
        points = frame.count if frame.scoring_passes else 0
        status1 = (STATUS1_TAG << 56) | (frame.scoring_passes << 32) | (points << 16)
        beats.append((status1, FLAG_STATUS1))

        self.packet_errors = 0
        self.detected = 0
        self.corrected = 0
        return beats

    def run(self, beats):
        input_flags = []
        outputs = []
        for beat in beats:
            flags, produced = self.accept(beat)
            input_flags.append(flags)
            outputs.extend(produced)
        return input_flags, outputs
