import math

from .fixed import pack_pair, unpack_pair

TWIDDLE_ENTRIES = 256
TAPER_ENTRIES = 256
UNITY = 32768


def _round_half_up(x):
    return math.floor(x + 0.5)


def twiddle_table():
    words = []
    for i in range(TWIDDLE_ENTRIES):
        angle = 2 * math.pi * (i + 1) / 2048
        c = min(UNITY - 1, _round_half_up(UNITY * math.cos(angle)))
        s = min(UNITY - 1, _round_half_up(UNITY * math.sin(angle)))
        words.append(pack_pair(c, s))
    return words


def taper_table(length):
    """Raised-cosine ramp from 0 towards 1.0 over the first length entries."""
    words = []
    for d in range(TAPER_ENTRIES):
        if d < length:
            ramp = 0.5 * (1 - math.cos(math.pi * (d + 0.5) / length))
            words.append(_round_half_up(UNITY * ramp))
        else:
            words.append(UNITY)
    return words


def twiddle(k, table):
    """(c, s) of W(k) = exp(-2 pi j k / 2048) for k in 0..1023."""

    def entry(index):
        return unpack_pair(table[index - 1])

    if k == 0:
        return UNITY, 0
    if k <= 256:
        c, s = entry(k)
        return c, s
    if k < 512:
        c, s = entry(512 - k)
        return s, c
    if k == 512:
        return 0, UNITY
    if k <= 767:
        c, s = entry(k - 512)
        return -s, c
    if k <= 1023:
        c, s = entry(1024 - k)
        return -c, s
    raise ValueError("twiddle index out of range: %d" % k)
