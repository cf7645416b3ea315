"""Response images, exponents and expected result words for the Jones unit test."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ova.engine import buffer_image  # noqa: E402
from ova.jones import POINTS, jones_words  # noqa: E402

LIMITS = (-32768, -32767, -16384, -1, 0, 1, 16383, 32766, 32767)
MAX_EXPONENT = 44  # 22 stages, shift 2 at most


def random_part(rng):
    return rng.randint(-32768, 32767)


def limit_part(rng):
    """Mostly the ends of the 16-bit range, so that every sum reaches its widest."""
    if rng.random() < 0.8:
        return rng.choice(LIMITS)
    return random_part(rng)


def small_part(rng):
    bits = rng.randint(0, 15)
    return rng.randint(-(1 << bits), (1 << bits) - 1)


def response(rng, part):
    return [(part(rng), part(rng)) for _ in range(POINTS)]


def all_corner(value):
    return [(value, value)] * POINTS


# PASSES
# Each pass is four responses (records 0 to 3) and their block exponents
def pass_random(rng):
    return [response(rng, random_part) for _ in range(4)], \
        [rng.randint(0, MAX_EXPONENT) for _ in range(4)]


def pass_spread(rng):
    """One exponent at the top, one at the bottom, so that a record shifts out entirely."""
    exponents = [MAX_EXPONENT, 0, rng.randint(1, 20), rng.randint(21, 43)]
    rng.shuffle(exponents)
    parts = [random_part, small_part, limit_part, random_part]
    return [response(rng, part) for part in parts], exponents


def pass_limits(rng):
    exponent = rng.randint(0, MAX_EXPONENT)
    return [response(rng, limit_part) for _ in range(4)], [exponent] * 4


def pass_extreme(rng):
    """Largest T and determinants: every part at -32768, then alternating signs."""
    responses = [all_corner(-32768) for _ in range(4)]
    for f in range(0, POINTS, 2):
        responses[1][f] = (32767, -32768)
        responses[2][f] = (-32768, 32767)
    for f in range(POINTS // 2, POINTS):
        responses[rng.randrange(4)][f] = (rng.choice(LIMITS), rng.choice(LIMITS))
    return responses, [MAX_EXPONENT] * 4


CASES = {
    "random": (pass_random, pass_spread),
    "limits": (pass_limits, pass_extreme),
}


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write("%0*x\n" % (digits, value))


def write_pass(folder, responses, exponents):
    os.makedirs(folder, exist_ok=True)
    for record, points in enumerate(responses):
        banks = buffer_image(points)
        for parity in range(2):
            if record < 3:
                name = "resp%d.hex" % (2 * record + parity)
            else:
                name = "bufb%d.hex" % parity
            write_hex(os.path.join(folder, name), banks[parity], 8)
    with open(os.path.join(folder, "exponent.txt"), "w") as out:
        out.write(" ".join(str(e) for e in exponents) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as out:
        for data, user, last in jones_words(responses, exponents):
            out.write("%016x %x %x\n" % (data, user, last))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected word, to see the test fail")
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    args = parser.parse_args()

    for case in args.cases:
        rng = random.Random("%s-%d" % (case, args.seed))
        for index, make in enumerate(CASES[case]):
            responses, exponents = make(rng)
            folder = os.path.join(args.out, case, "pass%d" % index)
            write_pass(folder, responses, exponents)
            print("%s pass %d: exponents %s" % (case, index, exponents))
        if args.corrupt:
            path = os.path.join(args.out, case, "pass1", "expected.hex")
            lines = open(path).read().splitlines()
            word = rng.randrange(len(lines))
            data, user, last = lines[word].split()
            lines[word] = "%016x %s %s" % (int(data, 16) ^ (1 << rng.randrange(64)), user, last)
            open(path, "w").write("\n".join(lines) + "\n")
            print("%s pass 1: word %d corrupted" % (case, word))


if __name__ == "__main__":
    main()
