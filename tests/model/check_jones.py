import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from ova.jones import jones_words                           # noqa: E402

POINTS = 2048


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode(tdata):
    """Exponent and both 28-bit mantissas of a result word."""
    return tdata >> 56, signed(tdata, 28), signed(tdata >> 28, 28)


def tone(amplitude, bins, phase):
    return [complex(amplitude * math.cos(2 * math.pi * bins * f / POINTS + phase),
                    amplitude * math.sin(2 * math.pi * bins * f / POINTS + phase))
            for f in range(POINTS)]


def diagonal_case(amplitude_a, amplitude_d, exponents):
    """Records X0, Y0, X1, Y1 of J = diag(a, d) and the aligned J elements."""
    a = [complex(round(v.real), round(v.imag)) for v in tone(amplitude_a, 170, 0.3)]
    d = [complex(round(v.real), round(v.imag)) for v in tone(amplitude_d, 235, -1.1)]
    zero = [0j] * POINTS
    records = [a, zero, zero, d]
    responses = [[(int(v.real), int(v.imag)) for v in r] for r in records]
    top = max(exponents)
    aligned = [[complex(int(v.real) >> (top - e), int(v.imag) >> (top - e)) for v in r]
               for r, e in zip(records, exponents)]
    return responses, aligned[0], aligned[3], top


def within(value, mantissa, exponent, base):
    """The word holds value * 2**base truncated to its mantissa."""
    n = exponent - base
    assert n >= 0
    return mantissa * 2 ** n <= value < (mantissa + 1) * 2 ** n


def check_words(words, a, d, top, exact):
    assert len(words) == 4 * POINTS
    assert [tuser for _, tuser, _ in words] == [0, 1, 2, 3] * POINTS
    assert [tlast for _, _, tlast in words] == [0] * (4 * POINTS - 1) + [1]
    for tdata, _, _ in words[1:4]:
        assert tdata == 0xFF << 56, hex(tdata)
    for f in range(POINTS):
        exponent, mantissa, index = decode(words[4 * f][0])
        assert index == f
        total = sum(v.real * v.real + v.imag * v.imag for v in (a[f], d[f]))
        if exact:
            assert within(total, mantissa, exponent, 2 * top), (f, total, mantissa, exponent)
        else:
            got = mantissa * 2.0 ** (exponent - 2 * top)
            assert abs(got - total) <= 2.0 ** -26 * total + 2.0 ** (exponent - 2 * top)
        if f == 0:
            continue
        det, det_prev = a[f] * d[f], a[f - 1] * d[f - 1]
        values = (det * det_prev.conjugate(), a[f] * d[f - 1] + d[f] * a[f - 1], det * det_prev)
        bases = (4 * top, 2 * top, 4 * top)
        for word, value, base in zip(words[4 * f + 1:4 * f + 4], values, bases):
            exponent, re, im = decode(word[0])
            if exact:
                assert within(value.real, re, exponent, base), (f, value, re, im, exponent)
                assert within(value.imag, im, exponent, base), (f, value, re, im, exponent)
            else:
                got = complex(re, im) * 2.0 ** (exponent - base)
                assert abs(got - value) <= 2.0 ** -13 * abs(value) + 2.0 ** (exponent - base), \
                    (f, value, got)


def check_diagonal(amplitude_a, amplitude_d, exponents, exact, order=(0, 1, 2, 3)):
    responses, a, d, top = diagonal_case(amplitude_a, amplitude_d, exponents)
    words = jones_words([responses[i] for i in order], [exponents[i] for i in order])
    check_words(words, a, d, top, exact)


def main():
    # small parts keep every determinant within 18 bits, so every word is exact
    check_diagonal(250, 180, (12, 9, 9, 12), exact=True)
    check_diagonal(250, 180, (13, 9, 9, 12), exact=True)
    # full-scale parts exercise the normalizing shifts
    check_diagonal(30000, 21000, (20, 18, 18, 19), exact=False)
    print("diagonal Jones matrices: 3 sets of 8192 words")


if __name__ == "__main__":
    main()
