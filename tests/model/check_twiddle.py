import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from ova.tables import twiddle, twiddle_table              # noqa: E402


def check_table(table):
    worst = 0.0
    for k in range(1024):
        c, s = twiddle(k, table)
        angle = 2 * math.pi * k / 2048
        error = max(abs(c - 32768 * math.cos(angle)), abs(s - 32768 * math.sin(angle)))
        assert error <= 1.0, "k = %d: (%d, %d) is %.2f LSB off" % (k, c, s, error)
        worst = max(worst, error)
    return worst


def main():
    table = twiddle_table()
    assert len(table) == 256 and all(0 <= word < 1 << 32 for word in table)
    print("1024 twiddles, largest error %.3f LSB" % check_table(table))


if __name__ == "__main__":
    main()
