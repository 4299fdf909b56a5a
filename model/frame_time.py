#!/usr/bin/env python3
"""Cycles of a frame from its first input beat to its last output beat, by the specification's schedule."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import mseg_model as model  # noqa: E402



def functional_period_ps():
    """The functional clock period from the constraints' file of periods."""
    path = os.path.join(HERE, "..", "constraints", "periods.tcl")
    with open(path) as periods:
        for line in periods:
            words = line.split()
            if words[:2] == ["set", "func_period_ps"]:
                return float(words[2])
    raise SystemExit(f"frame_time: {path} gives no func_period_ps")


PERIOD_PS = functional_period_ps()
ROUNDS_MAX = 255

# Passes
LOAD_BEATS = 16
REPORT_BEATS = 1
BUBBLE_CAP = 24
COMMAND_LEAD = 5
CHAIN_CYCLES = 8 * model.TILES - 1

# Units
SOLVER_CYCLES = 183
SVD_CYCLES = 3118

# Return bus, from a report on tile 7's east pins
SCORE_RETURN = 5
SUMS_RETURN = 7
SUMS_BEATS = 9
LABEL_END_RETURN = 3

# Sampler and sequencer as built, since the specification gives no cycles a draw. A draw
# steps the LFSR, forms the index, filters repeats and reads the label (three cycles), and
# an accepted point adds a bubble in the pass and its own four-cycle read. Label reads that
# wait for the pass issue are left out, so the waits come out slightly low.
ROUND_START_CYCLES = 2
HYPOTHESIS_CYCLES = 2
DRAW_CYCLES = 9
POINT_READ_CYCLES = 6
DISPATCH_CYCLES = 1
NEXT_CYCLES = 1
READY_CYCLES = 1

# Output credit loop
OUTPUT_CREDITS = 8
OUTPUT_CREDIT_CYCLES = 10
LABEL_BEAT_CYCLES = 2


def refit_spacing(lanes):
    return -(-9 // lanes)


def output_cycles(objects, count):
    """Edges from the first output beat to the last, with out_ready high."""
    leading = 1 + 3 * objects
    # A run of more than eight header and record beats waits for returned credits.
    cycles = leading - 1 + (OUTPUT_CREDIT_CYCLES - OUTPUT_CREDITS) * ((leading - 1) // OUTPUT_CREDITS)
    cycles += LABEL_BEAT_CYCLES * ((count + 15) // 16)
    cycles += 2
    return cycles


def frame_cycles(count, objects, lanes=1):
    """Terms of one frame. objects holds, for each object searched, the bubbles of each of
    its scoring passes and whether it was found (refit and labelled)."""
    searched = len(objects)
    found = sum(1 for _, was_found in objects if was_found)
    passes = [bubbles for object_passes, _ in objects for bubbles in object_passes]
    pass_tail = COMMAND_LEAD + REPORT_BEATS + CHAIN_CYCLES
    return [
        ("load, configuration to the N-th point", count),
        ("first round of each object, eight solver runs", searched * model.TILES * SOLVER_CYCLES),
        ("scoring passes, beats into tile 0",
         sum(pass_cycles(count, bubbles) for bubbles in passes)),
        ("last scoring pass of each object, to its score",
         searched * (COMMAND_LEAD + CHAIN_CYCLES + SCORE_RETURN)),
        ("refit passes, to the last sums beat",
         found * (LOAD_BEATS + refit_spacing(lanes) * count + pass_tail + SUMS_RETURN + SUMS_BEATS - 1)),
        ("SVD runs", found * SVD_CYCLES),
        ("label passes, to the label end", found * (LOAD_BEATS + count + pass_tail + LABEL_END_RETURN)),
        ("output, first beat to last", output_cycles(found, count)),
    ]


def worst_case(lanes=1):
    # Only the next round's point reads fall into a pass, so the last pass of an object has none.
    passes = [BUBBLE_CAP] * (ROUNDS_MAX - 1) + [0]
    return frame_cycles(model.POINTS_MAX, [(passes, True)] * model.TILES, lanes)


class CountedLfsr:
    def __init__(self, lfsr, frame):
        self.lfsr = lfsr
        self.frame = frame

    def draw(self, count):
        self.frame.draws += 1
        return self.lfsr.draw(count)


class SampleTrace(list):
    """The frame's trace, noting the draws and point reads of each hypothesis as it is drawn."""

    def __init__(self, frame):
        super().__init__()
        self.frame = frame

    def append(self, entry):
        if entry[0] == "sample":
            frame = self.frame
            draws, reads = frame.mark
            frame.hypotheses.append((frame.draws - draws, frame.reads - reads, len(entry[1]) == 3))
            frame.mark = (frame.draws, frame.reads)
        super().append(entry)


class TimedFrame(model.Frame):
    """The frame model, counting the sampler's draws and point reads in each round."""

    def __init__(self, fields, codewords):
        super().__init__(fields, codewords)
        self.reads = 0
        self.draws = 0
        self.round_reads = []
        self.round_hypotheses = []
        self.trace = SampleTrace(self)

    def read_point(self, index):
        self.reads += 1
        return super().read_point(index)

    def sample_round(self, lfsr):
        start = self.reads
        self.hypotheses = []
        self.mark = (self.draws, self.reads)
        hypotheses = super().sample_round(CountedLfsr(lfsr, self))
        self.round_reads.append(self.reads - start)
        self.round_hypotheses.append(self.hypotheses)
        return hypotheses


def pass_cycles(count, bubbles):
    return LOAD_BEATS + count + bubbles + REPORT_BEATS


def sampler_waits(count, rounds, bubbles):
    """Cycles that an object's rounds wait for the sampler as built, beyond the schedule.
    rounds holds each round's hypotheses as (draws, point reads, solved)."""
    score_latency = COMMAND_LEAD + CHAIN_CYCLES + SCORE_RETURN
    sampler_free = 0
    solver_free = 0
    pass_end = 0
    bank_free = [0, 0]
    for index, hypotheses in enumerate(rounds):
        # A round fills one of two banks, which is free again when its last pass has scored.
        time = max(sampler_free, bank_free[index % 2]) + ROUND_START_CYCLES
        solved_by = 0
        for draws, reads, solved in hypotheses:
            time += HYPOTHESIS_CYCLES + draws * DRAW_CYCLES + reads * POINT_READ_CYCLES
            if solved:
                time = max(time, solver_free) + DISPATCH_CYCLES
                solver_free = time - 1 + SOLVER_CYCLES
                solved_by = solver_free
            time += NEXT_CYCLES
        sampler_free = time
        start = max(max(time, solved_by) + READY_CYCLES, pass_end)
        pass_end = start + pass_cycles(count, bubbles[index])
        bank_free[index % 2] = pass_end + score_latency
    schedule = model.TILES * SOLVER_CYCLES + sum(pass_cycles(count, value) for value in bubbles)
    return pass_end - schedule


def case_frames(folder, lanes=1):
    """Terms of every frame of a case's first segment, from the frame model, and the waits
    for the sampler as built."""
    beats = []
    with open(os.path.join(folder, "in.hex")) as handle:
        for line in handle:
            if line.strip() and not line.startswith("//"):
                beats.append(int(line.strip()[1:], 16))
    model.Frame = TimedFrame
    segmenter = model.Segmenter()
    segmenter.run(beats)
    results = []
    for frame in segmenter.frames:
        rounds = frame.fields["rounds"] or 1
        objects = []
        waits = 0
        for start in range(0, frame.scoring_passes, rounds):
            # A round's point reads fall into the pass of the round before it.
            reads = frame.round_reads[start:start + rounds]
            objects.append((reads[1:] + [0], len(objects) < len(frame.objects)))
            waits += sampler_waits(frame.count, frame.round_hypotheses[start:start + rounds], reads[1:] + [0])
        results.append((frame, frame_cycles(frame.count, objects, lanes), waits))
    return results


def print_total(name, total):
    print(f"  {name:50s} {total:10,d}  ({total * PERIOD_PS / 1e6:,.1f} us at {PERIOD_PS:.0f} ps)")


def print_terms(title, terms):
    print(title)
    for name, cycles in terms:
        print(f"  {name:50s} {cycles:10,d}")
    print_total("total", sum(cycles for _, cycles in terms))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", help="a case folder, whose frames are counted")
    parser.add_argument("--lanes", type=int, default=1, help="REFIT_LANES")
    parser.add_argument("--sampler", action="store_true",
                        help="with --case, add the waits for the sampler as built")
    arguments = parser.parse_args()
    if arguments.sampler and not arguments.case:
        parser.error("--sampler needs --case, whose draws it counts")
    if arguments.case:
        for index, (frame, terms, waits) in enumerate(case_frames(arguments.case, arguments.lanes), 1):
            print_terms(f"frame {index}: N {frame.count}, {frame.scoring_passes} scoring passes, "
                        f"{len(frame.objects)} objects", terms)
            if arguments.sampler:
                print(f"  {'waits for the sampler as built':50s} {waits:10,d}")
                print_total("total with the waits (estimate)", sum(cycles for _, cycles in terms) + waits)
    else:
        print_terms(f"worst case: N {model.POINTS_MAX}, {model.TILES} objects of {ROUNDS_MAX} rounds, "
                    f"REFIT_LANES {arguments.lanes}", worst_case(arguments.lanes))


if __name__ == "__main__":
    main()
