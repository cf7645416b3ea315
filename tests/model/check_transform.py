import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from ova.engine import forward, gate, inverse, shift_for   # noqa: E402
from ova.tables import taper_table, twiddle_table          # noqa: E402

POINTS = 2048


def noise_growth(shifts):
    """Factor on the error variance of a point from the given stages."""
    growth = 1.0
    for sh in shifts:
        growth *= 2.0 / 4 ** sh
    return growth


def rounding_noise(shifts):
    """Error variance at the output of a pass, in its own LSBs, from rounding
    every stage to the nearest LSB."""
    return sum(noise_growth(shifts[i + 1:]) / 12 for i in range(len(shifts)))


def round_trip(record, table):
    spectrum, forward_exp, forward_shifts = forward(record, table)
    gated, magnitude = gate(spectrum, taper_table(0), 0, POINTS, 0)
    assert gated == spectrum
    response, inverse_exp, inverse_shifts = inverse(gated, table, shift_for(magnitude))
    scale = 2.0 ** (forward_exp + inverse_exp) / POINTS
    expected = scale * math.sqrt(rounding_noise(forward_shifts) * noise_growth(inverse_shifts)
                                 + rounding_noise(inverse_shifts))
    real = [re * scale - x for (re, _), x in zip(response, record)]
    imag = [im * scale for _, im in response]
    rms = math.sqrt(sum(e * e for e in real + imag) / (2 * POINTS))
    return rms, expected


def check_round_trip(record, table, name=""):
    # Round half up also leaves a bias near time 0 that the noise model
    # ignores, so the error may reach twice the modelled noise.
    rms, expected = round_trip(record, table)
    assert rms <= 2 * expected + 0.5, "%s: error %.2f rms, rounding allows %.2f" % (
        name, rms, 2 * expected + 0.5)
    return rms, expected


def tone(amplitude, bins):
    return [int(amplitude * math.cos(2 * math.pi * bins * n / POINTS)) for n in range(POINTS)]


def records():
    rng = random.Random(7)
    yield "tone 200", tone(8000, 200)
    yield "tone 256", tone(20000, 256.3)
    yield "noise", [rng.randint(-32768, 32767) for _ in range(POINTS)]
    yield "small noise", [rng.randint(-20, 20) for _ in range(POINTS)]
    yield "impulse", [30000 if n == 5 else 0 for n in range(POINTS)]
    yield "chirp", [int(12000 * math.cos(math.pi * n * n / (2 * POINTS))) for n in range(POINTS)]


def main():
    table = twiddle_table()
    for name, record in records():
        rms, expected = check_round_trip(record, table, name)
        print("%-12s error %7.2f rms, rounding %7.2f rms" % (name, rms, expected))


if __name__ == "__main__":
    main()
