from .fixed import bitrev, pack_complex, parity, round_n, sat
from .tables import UNITY, twiddle

POINTS = 2048
STAGES = 11


def shift_for(magnitude):
    if magnitude >= 1 << 14:
        return 2
    if magnitude >= 1 << 13:
        return 1
    return 0


def largest_part(points):
    return max(max(abs(re), abs(im)) for re, im in points)


def twiddles(table):
    return [twiddle(k, table) for k in range(POINTS // 2)]


# FORWARD, DECIMATION IN FREQUENCY

def forward(record_points, table):
    """Real record in natural order to bit-reversed spectrum."""
    w = twiddles(table)
    re = [sat(v, 16) for v in record_points]
    im = [0] * POINTS
    shifts = []
    sh = 1
    for stage in range(1, STAGES + 1):
        half = 1 << (STAGES - stage)
        step = 1 << (stage - 1)
        n = 15 + sh
        for base in range(0, POINTS, 2 * half):
            for offset in range(half):
                p = base + offset
                q = p + half
                c, s = w[offset * step]
                ar, ai, br, bi = re[p], im[p], re[q], im[q]
                re[p] = sat(round_n(ar + br, sh), 16)
                im[p] = sat(round_n(ai + bi, sh), 16)
                er, ei = ar - br, ai - bi
                re[q] = sat(round_n(er * c + ei * s, n), 16)
                im[q] = sat(round_n(ei * c - er * s, n), 16)
        shifts.append(sh)
        sh = shift_for(max(max(map(abs, re)), max(map(abs, im))))
    return list(zip(re, im)), sum(shifts), shifts


# GATE PASS

def gate_weight(t, taper, gate_start, gate_width, taper_len):
    d = (t - gate_start) % POINTS
    if d < taper_len and d < gate_width:
        return taper[d]
    if d < gate_width - taper_len:
        return UNITY
    if d < gate_width:
        return taper[gate_width - 1 - d]
    return 0


def gate(points, taper, gate_start, gate_width, taper_len):
    """Weight each bit-reversed position by the taper of its time index."""
    out = []
    for p, (re, im) in enumerate(points):
        wt = gate_weight(bitrev(p), taper, gate_start, gate_width, taper_len)
        out.append((sat(round_n(re * wt, 15), 16), sat(round_n(im * wt, 15), 16)))
    return out, largest_part(out)


# INVERSE, DECIMATION IN TIME

def inverse(points, table, first_shift):
    """Bit-reversed spectrum to natural order, conjugate twiddles."""
    w = twiddles(table)
    re = [p[0] for p in points]
    im = [p[1] for p in points]
    shifts = []
    sh = first_shift
    for stage in range(1, STAGES + 1):
        half = 1 << (stage - 1)
        step = 1 << (STAGES - stage)
        n = 15 + sh
        for base in range(0, POINTS, 2 * half):
            for offset in range(half):
                p = base + offset
                q = p + half
                c, s = w[offset * step]
                br, bi = re[q], im[q]
                tr = br * c - bi * s
                ti = bi * c + br * s
                ar = re[p] * UNITY
                ai = im[p] * UNITY
                re[p] = sat(round_n(ar + tr, n), 16)
                im[p] = sat(round_n(ai + ti, n), 16)
                re[q] = sat(round_n(ar - tr, n), 16)
                im[q] = sat(round_n(ai - ti, n), 16)
        shifts.append(sh)
        sh = shift_for(max(max(map(abs, re)), max(map(abs, im))))
    return list(zip(re, im)), sum(shifts), shifts


def transform_record(record_points, twiddle_words, taper_words, gate_start,
                     gate_width, taper_len):
    """One record through forward, gate and inverse: response and exponent."""
    spectrum, forward_exponent, _ = forward(record_points, twiddle_words)
    gated, magnitude = gate(spectrum, taper_words, gate_start, gate_width, taper_len)
    response, inverse_exponent, _ = inverse(gated, twiddle_words, shift_for(magnitude))
    return response, forward_exponent + inverse_exponent


# MEMORY IMAGES

def buffer_image(points):
    """Banks of a buffer or response pair: point p at word p >> 1 of bank parity(p)."""
    banks = ([0] * (POINTS // 2), [0] * (POINTS // 2))
    for p, point in enumerate(points):
        banks[parity(p)][p >> 1] = pack_complex(point)
    return list(banks[0]), list(banks[1])


def record_image(record_points):
    """Record word j holds point j in bits 15:0 and point j + 1024 in bits 31:16."""
    half = POINTS // 2
    return [(record_points[j] & 0xFFFF) | ((record_points[j + half] & 0xFFFF) << 16)
            for j in range(half)]

