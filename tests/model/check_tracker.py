import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import gen_cases                                            # noqa: E402
from ova.frontend import FrontEnd, HILBERT_REACH            # noqa: E402

TOLERANCE = 0.002                      # turns


def tracking_error(lines, truth, grid_start):
    """Largest difference in turns between the tracker's and the true phase
    advance since each sweep's first word."""
    front = FrontEnd(gen_cases.GRID_STEP, grid_start)
    front.run(lines)
    words = front.accepted
    worst = 0.0
    origin = None
    for w, word in enumerate(words):
        if word.first:
            origin = w
        if origin is None or w < HILBERT_REACH or w >= len(words) - HILBERT_REACH:
            continue
        tracked = (front.accumulated[w] - front.accumulated[origin]) / 65536
        true = truth[word.line] - truth[words[origin].line]
        worst = max(worst, abs(tracked - true))
    return worst


def check_case(name, truth_scale=1.0):
    case = [c for c in gen_cases.cases() if c.name == name][0]
    lines, truth = gen_cases.build_period(case)
    lead = gen_cases.LEAD_IN
    truth = [None if t is None else t * truth_scale for t in truth]
    worst = tracking_error(lines[-lead:] + lines + lines[:lead],
                           truth[-lead:] + truth + truth[:lead], case.grid_start)
    assert worst < TOLERANCE, "%s: tracked phase %.4f turn off" % (name, worst)
    return worst


def main():
    for name in ("workload", "markers", "restart", "shortlong"):
        print("%-10s largest tracking error %.4f turn" % (name, check_case(name)))


if __name__ == "__main__":
    main()
