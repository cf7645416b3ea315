#!/usr/bin/env python3
"""Compare the simulated front-end events of each case with the model's."""

import os
import sys


def read(path):
    if not os.path.exists(path):
        return None
    with open(path) as lines:
        return [line.split() for line in lines if line.strip()]


def compare(folder, name):
    want = read(os.path.join(folder, name + ".want"))
    got = read(os.path.join(folder, name + ".got"))
    if want is None or got is None:
        return "missing %s" % (name + (".want" if want is None else ".got"))
    if not got or got[-1][0] != "dropped":
        return "simulation did not finish"
    for index, (a, b) in enumerate(zip(want, got)):
        if a != b:
            return "event %d: model %s, RTL %s" % (index, " ".join(a), " ".join(b))
    if len(want) != len(got):
        return "model %d events, RTL %d" % (len(want) - 1, len(got) - 1)
    return None


def main():
    folder, names = sys.argv[1], sys.argv[2:]
    if not names:
        print("no cases given")
        return 1
    failed = 0
    for name in names:
        fault = compare(folder, name)
        want = read(os.path.join(folder, name + ".want")) or []
        if fault:
            failed += 1
            print("FAIL %-8s %s" % (name, fault))
        else:
            print("ok   %-8s %d events" % (name, len(want) - 1))
    print("%d passed, %d failed" % (len(names) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
