#!/usr/bin/env python3
"""Cycles of a frame from its first input beat to its last output beat, by the specification's schedule."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import mseg_model as model  # noqa: E402

CLOCK_GHZ = 1.0
ROUNDS_MAX = 255

# Passes
LOAD_BEATS = 16
REPORT_BEATS = 1
BUBBLE_CAP = 24
COMMAND_LEAD = 4
CHAIN_CYCLES = 8 * model.TILES - 1

# Units
SOLVER_CYCLES = 179
SVD_CYCLES = 2611

# Return bus, from a report on tile 7's east pins
SCORE_RETURN = 5
SUMS_RETURN = 6
SUMS_BEATS = 9
LABEL_END_RETURN = 3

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
         sum(LOAD_BEATS + count + bubbles + REPORT_BEATS for bubbles in passes)),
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


class TimedFrame(model.Frame):
    """The frame model, counting the sampler's point reads in each round."""

    def __init__(self, fields, codewords):
        super().__init__(fields, codewords)
        self.reads = 0
        self.round_reads = []

    def read_point(self, index):
        self.reads += 1
        return super().read_point(index)

    def sample_round(self, lfsr):
        start = self.reads
        hypotheses = super().sample_round(lfsr)
        self.round_reads.append(self.reads - start)
        return hypotheses


def case_frames(folder, lanes=1):
    """Terms of every frame of a case's first segment, from the frame model."""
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
        for start in range(0, frame.scoring_passes, rounds):
            # A round's point reads fall into the pass of the round before it.
            reads = frame.round_reads[start:start + rounds]
            objects.append((reads[1:] + [0], len(objects) < len(frame.objects)))
        results.append((frame, frame_cycles(frame.count, objects, lanes)))
    return results


def print_terms(title, terms):
    total = sum(cycles for _, cycles in terms)
    print(title)
    for name, cycles in terms:
        print(f"  {name:50s} {cycles:10,d}")
    print(f"  {'total':50s} {total:10,d}  ({total / CLOCK_GHZ / 1000:,.1f} us at {CLOCK_GHZ:.1f} GHz)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", help="a case folder, whose frames are counted")
    parser.add_argument("--lanes", type=int, default=1, help="REFIT_LANES")
    arguments = parser.parse_args()
    if arguments.case:
        for index, (frame, terms) in enumerate(case_frames(arguments.case, arguments.lanes), 1):
            print_terms(f"frame {index}: N {frame.count}, {frame.scoring_passes} scoring passes, "
                        f"{len(frame.objects)} objects", terms)
    else:
        print_terms(f"worst case: N {model.POINTS_MAX}, {model.TILES} objects of {ROUNDS_MAX} rounds, "
                    f"REFIT_LANES {arguments.lanes}", worst_case(arguments.lanes))


if __name__ == "__main__":
    main()
