#!/usr/bin/env python3
"""Share of hypotheses that get three points when most points are labelled.

Runs the frame model's sampler on 2,048-point frames in which a given share of the points
already carries a label, and counts the hypotheses of each round that find three unassigned
points. With --rule plan the sampler charges a point read to every draw, as the plan's first
24-bubble rule did, which starves later objects; the check then fails.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import mseg_model  # noqa: E402
from mseg_model import Frame, Lfsr, config_fields, config_beat, secded_encode  # noqa: E402


class PlanFrame(Frame):
    """The plan's first rule: every draw spends one of the round's 24 reads."""

    def sample_round(self, lfsr):
        found = []
        budget = mseg_model.READS_PER_ROUND
        for _ in range(mseg_model.TILES):
            accepted = []
            while len(accepted) < 3 and budget > 0:
                index = lfsr.draw(self.count)
                budget -= 1
                if index in accepted or self.labels[index]:
                    continue
                accepted.append(index)
            found.append(len(accepted) == 3)
        return found


def share_found(frame_class, labelled_share, rounds, seed):
    generator = random.Random(seed)
    fields = config_fields(config_beat(2048, 100, 1, 8, 0, seed))
    codewords = [[secded_encode(generator.getrandbits(32)) for _ in range(3)] for _ in range(2048)]
    frame = frame_class(fields, codewords)
    labelled = generator.sample(range(2048), int(labelled_share * 2048))
    for index in labelled:
        frame.labels[index] = 1
    lfsr = Lfsr(seed)
    found = 0
    total = 0
    for _ in range(rounds):
        if frame_class is PlanFrame:
            result = frame.sample_round(lfsr)
        else:
            before = len(frame.trace)
            frame.sample_round(lfsr)
            result = [entry[1] is not None and len(entry[1]) == 3 for entry in frame.trace[before:]]
        found += sum(result)
        total += len(result)
    return found / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["spec", "plan"], default="spec")
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    frame_class = PlanFrame if arguments.rule == "plan" else Frame

    # Least share of hypotheses with three points; at 90% labelled a hypothesis fails to find
    # three points in 64 draws about 4% of the time
    bounds = {0.75: 0.99, 0.90: 0.90}
    failed = False
    for labelled_share, bound in bounds.items():
        share = share_found(frame_class, labelled_share, arguments.rounds, arguments.seed)
        verdict = "ok" if share >= bound else "FAIL"
        failed |= share < bound
        print(f"{arguments.rule} rule, {labelled_share:.0%} labelled: "
              f"{share:.1%} of hypotheses drawn (least {bound:.0%}) {verdict}")
    print("1 passed, 0 failed" if not failed else "0 passed, 1 failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
