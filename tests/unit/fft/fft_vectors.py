#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ova import engine, tables  # noqa: E402
from ova.fixed import hex_word, to_unsigned, unpack_pair  # noqa: E402

RECORDS = 4
POINTS = engine.POINTS


def plan_twiddle(k, table):
    """Octant expansion written out from the table of the specification."""
    if k == 0:
        return 32768, 0
    if k == 512:
        return 0, 32768
    if k <= 256:
        c, s = unpack_pair(table[k - 1])
        return c, s
    if k <= 511:
        c, s = unpack_pair(table[512 - k - 1])
        return s, c
    if k <= 767:
        c, s = unpack_pair(table[k - 512 - 1])
        return -s, c
    c, s = unpack_pair(table[1024 - k - 1])
    return -c, s


def tone(bin_index, amplitude, phase):
    return [round(amplitude * math.cos(2 * math.pi * bin_index * n / POINTS + phase))
            for n in range(POINTS)]


def uniform(rng, low, high):
    return [rng.randint(low, high) for _ in range(POINTS)]


def cases(rng):
    full = tables.twiddle_table()
    yield "tone", {
        "records": [tone(256, 30000, 0.0), tone(256, 30000, -math.pi / 2),
                    tone(256, 1000, 0.3), tone(256, 32767, 1.0)],
        "taper": tables.taper_table(0),
        "gate": (0, 2048, 0),
        "twiddle": full,
    }
    yield "random", {
        "records": [uniform(rng, -32768, 32767) for _ in range(RECORDS)],
        "taper": tables.taper_table(100),
        "gate": (1900, 600, 100),
        "twiddle": full,
    }
    yield "edge", {
        "records": [[-32768] * POINTS,
                    [32767] + [0] * (POINTS - 1),
                    [32767 if n % 2 else -32767 for n in range(POINTS)],
                    uniform(rng, -100, 100)],
        "taper": [rng.randint(0, 65535) for _ in range(tables.TAPER_ENTRIES)],
        "gate": (5, 40, 200),
        "twiddle": full,
    }


def write_words(path, words, bits=32):
    with open(path, "w") as out:
        for word in words:
            out.write(hex_word(word, bits) + "\n")


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    table = case["twiddle"]
    taper = case["taper"]
    gate_start, gate_width, taper_len = case["gate"]
    write_words(os.path.join(folder, "twiddle.hex"), table)
    write_words(os.path.join(folder, "taper.hex"), taper, 16)
    with open(os.path.join(folder, "gate.txt"), "w") as out:
        out.write("%d %d %d\n" % (gate_start, gate_width, taper_len))

    exponents = []
    for record, points in enumerate(case["records"]):
        write_words(os.path.join(folder, "rec%d.hex" % record), engine.record_image(points))
        spectrum, forward_exponent, _ = engine.forward(points, table)
        gated, magnitude = engine.gate(spectrum, taper, gate_start, gate_width, taper_len)
        response, inverse_exponent, _ = engine.inverse(gated, table, engine.shift_for(magnitude))
        whole, exponent = engine.transform_record(points, table, taper, gate_start,
                                                  gate_width, taper_len)
        if whole != response or exponent != forward_exponent + inverse_exponent:
            sys.exit("model parts disagree with transform_record on record %d" % record)
        exponents.append(exponent)
        for name, image in (("spectrum", spectrum), ("gated", gated), ("response", response)):
            for bank, words in enumerate(engine.buffer_image(image)):
                write_words(os.path.join(folder, "%s%d_%d.hex" % (name, record, bank)), words)
    with open(os.path.join(folder, "exponent.txt"), "w") as out:
        out.write(" ".join(str(e) for e in exponents) + "\n")
    return exponents


def write_twiddle(folder, rng):
    table = tables.twiddle_table()
    order = list(range(1024))
    shuffled = order[:]
    rng.shuffle(shuffled)
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "twiddle.hex"), table)
    with open(os.path.join(folder, "expansion.txt"), "w") as out:
        for k in order + shuffled:
            c, s = tables.twiddle(k, table)
            if (c, s) != plan_twiddle(k, table):
                sys.exit("model twiddle %d differs from the specification table" % k)
            out.write("%03x %05x %05x\n" % (k, to_unsigned(c, 17), to_unsigned(s, 17)))


def main():
    parser = argparse.ArgumentParser(description="transform engine unit test vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    write_twiddle(os.path.join(args.out, "twiddle"), rng)
    for name, case in cases(rng):
        exponents = write_case(os.path.join(args.out, name), case)
        print("%s: exponents %s" % (name, exponents))


if __name__ == "__main__":
    main()
