from .fixed import to_unsigned

POINTS = 2048
MANTISSA_BITS = 28
NO_PREDECESSOR = 0xFF


def fits(v, bits):
    return -(1 << (bits - 1)) <= v < (1 << (bits - 1))


def normalize(values, bits):
    """Least n >= 0 that brings every value >>> n into the signed range."""
    n = 0
    while not all(fits(v >> n, bits) for v in values):
        n += 1
    return n


def cmul(x, y):
    return x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0]


def cmul_conj(x, y):
    """x times the conjugate of y."""
    return x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1]


def result_word(re, im, base):
    n = normalize((re, im), MANTISSA_BITS)
    exponent = base + n
    assert exponent < NO_PREDECESSOR
    return ((exponent << 56) | (to_unsigned(im >> n, MANTISSA_BITS) << 28)
            | to_unsigned(re >> n, MANTISSA_BITS))


def jones_words(responses, exponents):
    """8,192 (tdata, tuser, tlast) for records 0..3: X0, Y0, X1, Y1."""
    top = max(exponents)
    aligned = []
    for points, exponent in zip(responses, exponents):
        k = top - exponent
        aligned.append([(re >> k, im >> k) for re, im in points])
    points_a, points_c, points_b, points_d = aligned

    words = []
    previous = None
    for f in range(POINTS):
        a, b, c, d = points_a[f], points_b[f], points_c[f], points_d[f]

        # POWER AND DETERMINANT
        total = sum(re * re + im * im for re, im in (a, b, c, d))
        ad, bc = cmul(a, d), cmul(b, c)
        det = (ad[0] - bc[0], ad[1] - bc[1])
        det_shift = normalize(det, 18)
        det_norm = (det[0] >> det_shift, det[1] >> det_shift)

        n = normalize((total,), MANTISSA_BITS)
        words.append((((2 * top + n) << 56) | (f << 28) | to_unsigned(total >> n, MANTISSA_BITS),
                      0, 0))

        if previous is None:
            empty = NO_PREDECESSOR << 56
            words += [(empty, 1, 0), (empty, 2, 0), (empty, 3, int(f == POINTS - 1))]
        else:
            a_before, b_before, c_before, d_before, norm_before, shift_before = previous

            # PHASE STEP
            step = cmul_conj(det_norm, norm_before)

            # TRACE AND DETERMINANT OF J(f) adj J(f-1)
            terms = (cmul(a, d_before), cmul(b, c_before), cmul(c, b_before), cmul(d, a_before))
            trace = (terms[0][0] - terms[1][0] - terms[2][0] + terms[3][0],
                     terms[0][1] - terms[1][1] - terms[2][1] + terms[3][1])
            det_pair = cmul(det_norm, norm_before)

            base = 4 * top + det_shift + shift_before
            words.append((result_word(step[0], step[1], base), 1, 0))
            words.append((result_word(trace[0], trace[1], 2 * top), 2, 0))
            words.append((result_word(det_pair[0], det_pair[1], base), 3,
                          int(f == POINTS - 1)))
        previous = (a, b, c, d, det_norm, det_shift)
    return words
