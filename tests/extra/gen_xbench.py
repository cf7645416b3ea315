#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ova import engine                                      # noqa: E402
from ova.fixed import bitrev, parity, round_n, sat          # noqa: E402
from ova.frontend import HILBERT_REACH, FrontEnd            # noqa: E402
from ova.jones import jones_words                           # noqa: E402
from ova.receiver import (RECORD_POINTS, Config, SpanControl,  # noqa: E402
                          pair_result, sweeps_from_events)
from ova.tables import UNITY, taper_table, twiddle_table    # noqa: E402

COMMAND = "python3 tests/extra/gen_xbench.py"
OUTPUT = os.path.join(ROOT, "tests", "extra", "ova_rx_xbench_vectors.svh")

# STIMULUS
# The auxiliary fringe advances 0.1 turn a word and every detector is a
# cosine of one cycle a turn, so each channel repeats every ten words.
PATTERN_WORDS = 10
FRINGE = 0.1
AUX_AMPLITUDE = 6000
WORD_GAP = 2
STOP_GAP = 1000
GRID_START = 0x10000
LEAD_WORDS = 40
FILL_WORDS = 30
TAIL_WORDS = 40
SHORT_WORDS = 1500
SPAN_BOUND = 112000 + 2048 * 24        # span time bound at two Jones lanes, the fewest allowed
WAIT_WORDS = 20                        # beyond the Hilbert and Farrow reach of a first word

SPAN_WORDS = 4 * RECORD_POINTS
HALF, QUARTER = 1 << 14, 1 << 13

# Stops of the stream inside a recorded sweep: the stream stops before
# sweep word W + after, where W gives the record's last point (point
# 2,047), and the next word is sampled the gap's cycles after the word
# before it (s_adc_tvalid low for 64 to 123 cycles).
STOP_SWEEP_POINTS = 2348
STOP_AFTER = (0, 1, 4, 8, 11)          # W + 11 is the last word whose phase takes one after it
STOP_FULL_EDGE = 12                    # the record is full before the first word that does
STOP_FULL_WELL = 40
STOP_GAPS = (65, 124, 80, 101, 93, 124, 65, 72, 110, 88, 65, 124, 97, 70)

# Core resets around table writes, timed from the edge that shows reg_ack
# or from the rise of reg_req
FROM_ACK, FROM_REQUEST = 0, 1

# Register reads met by a core reset that falls and rises in the clk_reg
# cycle before edge K, the first edge after the fall. Times are in ps from
# edge K - 1, and every pulse ends 2.5 ns or more before K.
REG_PERIOD_PS = 40000
ADDR_CTRL, ADDR_GRID_STEP, ADDR_GATE_START = 0x000, 0x002, 0x004
SHORT_LOWS_PS = (1200, 3700, 7200, 20000)
SHORT_FALLS_PS = (400, 9100, 17800)
SHORT_LATEST_RISE_PS = REG_PERIOD_PS - 2500


def adc(value):
    return max(-8191, min(8191, int(math.floor(value + 0.5))))


def tone(amplitude, phase):
    return [adc(amplitude * math.cos(2 * math.pi * FRINGE * w + phase))
            for w in range(PATTERN_WORDS)]


AUX = tone(AUX_AMPLITUDE, 0.0)


class Stream:
    """Pieces of words, each with one detector set and its markers."""

    def __init__(self):
        self.sets = []
        self.segments = []
        self.stops = []

    def detector_set(self, x, y):
        self.sets.append((x, y))
        return len(self.sets) - 1

    def segment(self, spans_expected):
        self.segments.append({"pieces": [], "spans": int(spans_expected)})

    def piece(self, words, detectors, user=0, last=False, gap=0):
        """gap: cycles from the word before to this piece's first word (0: the usual)."""
        self.segments[-1]["pieces"].append([words, detectors, user, int(last), 0, 0, gap])

    def wait(self, detectors, align):
        """Plain words until the span's last result word, then up to phase align.

        The receiver sets the length. It is at least WAIT_WORDS and at most
        the words of the span bound and nine more to reach the phase, and
        set_waits() gives every wait its shortest or longest length.
        """
        limit = SPAN_BOUND // WORD_GAP + 1
        self.segments[-1]["pieces"].append([WAIT_WORDS, detectors, 0, 0, limit, align, 0])

    def set_waits(self, longest):
        number = 0
        for segment in self.segments:
            for piece in segment["pieces"]:
                limit, align = piece[4:6]
                if limit:
                    low = WAIT_WORDS + (align - number - WAIT_WORDS) % PATTERN_WORDS
                    high = limit + PATTERN_WORDS - 1
                    high -= (number + high - align) % PATTERN_WORDS
                    piece[0] = high if longest else low
                number += piece[0]

    def sweep(self, words, detectors, state, last=True):
        self.piece(words, detectors, 1 | (state << 1), last)

    def stopped_sweep(self, words, detectors, state, after, gap):
        """A sweep of the given words with a stop of the stream inside it.

        The stream stops before sweep word W + after, where W is the sweep
        word that gives the record's last point (point 2,047), and resumes
        gap cycles after the word before it. place_stops() finds W.
        """
        self.sweep(words // 2, detectors, state, last=False)
        self.piece(words - words // 2, detectors, last=True)
        pieces = self.segments[-1]["pieces"]
        self.stops.append({"pieces": pieces[-2:], "words": words, "state": state,
                           "after": after, "gap": gap})

    def words(self):
        """(gap, tdata, tuser, tlast) of every word, and the segment and piece of each."""
        lines, segment_of = [], []
        number = 0
        piece = -1
        for s, segment in enumerate(self.segments):
            first = True
            for words, detectors, user, last, _, _, piece_gap in segment["pieces"]:
                piece += 1
                x, y = self.sets[detectors]
                for i in range(words):
                    phase = number % PATTERN_WORDS
                    tdata = ((AUX[phase] & 0x3FFF) | ((x[phase] & 0x3FFF) << 16)
                             | ((y[phase] & 0x3FFF) << 32))
                    gap = STOP_GAP if first and s > 0 else WORD_GAP
                    if i == 0 and piece_gap:
                        gap = piece_gap
                    lines.append((gap, tdata, user if i == 0 else 0,
                                  last if i == words - 1 else 0))
                    segment_of.append((s, piece))
                    number += 1
                    first = False
        return lines, segment_of


def sweep_words(k0, points):
    """Words for the given points at GRID_STEP k0 * 32 (k0 / 2048 turn)."""
    return int(math.ceil(points * k0 / (2048 * FRINGE))) + 40


# ENGINE WITH THE BLOCK-SHIFT FLAGS OF EACH BANK
# The same arithmetic as ova.engine, keeping for every pass the extremes of
# the parts written to each bank, so that a mutant of the shift decision
# can be replayed. It is checked against ova.engine on every record.

def fresh_extremes():
    return [[-1 << 20, 1 << 20, -1 << 20, 1 << 20] for _ in range(2)]


def note(extremes, p, re, im):
    bank = extremes[parity(p)]
    bank[0] = max(bank[0], re)
    bank[1] = min(bank[1], re)
    bank[2] = max(bank[2], im)
    bank[3] = min(bank[3], im)


def reaches(bank, level, positive_imag=True, negative_imag_level=None):
    low = -level if negative_imag_level is None else negative_imag_level
    return (bank[0] >= level or bank[1] <= -level or (positive_imag and bank[2] >= level)
            or bank[3] <= low)


def decide(extremes, mutant=None):
    half = []
    for number, bank in enumerate(extremes):
        if mutant == ("imag_pos", number):
            half.append(reaches(bank, HALF, positive_imag=False))
        elif mutant == ("imag_neg_bit2", number):
            half.append(reaches(bank, HALF, negative_imag_level=-16380))
        elif mutant == ("bank1_half", number):
            half.append(False)
        else:
            half.append(reaches(bank, HALF))
    if any(half):
        return 2
    if any(reaches(bank, QUARTER) for bank in extremes):
        return 1
    return 0


MUTANTS = [("imag_pos", 0), ("imag_pos", 1), ("imag_neg_bit2", 0), ("imag_neg_bit2", 1),
           ("bank1_half", 1)]


def transform(record, config, mutant=None):
    """Response, exponent, the extremes of every pass and saturation counts."""
    w = engine.twiddles(config.twiddle_words)
    re = [sat(v, 16) for v in record]
    im = [0] * RECORD_POINTS
    passes, clipped = [], {"butterfly": 0, "gate": 0}

    def clip(v):
        if not -32768 <= v <= 32767:
            clipped[stage_kind] += 1
        return sat(v, 16)

    stage_kind = "butterfly"
    exponent, sh = 0, 1
    for stage in range(1, 12):
        half = 1 << (11 - stage)
        step = 1 << (stage - 1)
        n = 15 + sh
        extremes = fresh_extremes()
        for base in range(0, RECORD_POINTS, 2 * half):
            for offset in range(half):
                p, q = base + offset, base + offset + half
                c, s = w[offset * step]
                ar, ai, br, bi = re[p], im[p], re[q], im[q]
                re[p] = clip(round_n(ar + br, sh))
                im[p] = clip(round_n(ai + bi, sh))
                er, ei = ar - br, ai - bi
                re[q] = clip(round_n(er * c + ei * s, n))
                im[q] = clip(round_n(ei * c - er * s, n))
                note(extremes, p, re[p], im[p])
                note(extremes, q, re[q], im[q])
        exponent += sh
        passes.append(("forward %d" % stage, extremes, stage < 11))
        sh = decide(extremes, mutant)

    stage_kind = "gate"
    extremes = fresh_extremes()
    for p in range(RECORD_POINTS):
        weight = engine.gate_weight(bitrev(p), config.taper_words, config.gate_start,
                                    config.gate_width, config.taper_len)
        re[p] = clip(round_n(re[p] * weight, 15))
        im[p] = clip(round_n(im[p] * weight, 15))
        note(extremes, p, re[p], im[p])
    passes.append(("gate", extremes, True))
    sh = decide(extremes, mutant)

    stage_kind = "butterfly"
    for stage in range(1, 12):
        half = 1 << (stage - 1)
        step = 1 << (11 - stage)
        n = 15 + sh
        extremes = fresh_extremes()
        for base in range(0, RECORD_POINTS, 2 * half):
            for offset in range(half):
                p, q = base + offset, base + offset + half
                c, s = w[offset * step]
                br, bi = re[q], im[q]
                tr = br * c - bi * s
                ti = bi * c + br * s
                ar, ai = re[p] * UNITY, im[p] * UNITY
                re[p] = clip(round_n(ar + tr, n))
                im[p] = clip(round_n(ai + ti, n))
                re[q] = clip(round_n(ar - tr, n))
                im[q] = clip(round_n(ai - ti, n))
                note(extremes, p, re[p], im[p])
                note(extremes, q, re[q], im[q])
        exponent += sh
        passes.append(("inverse %d" % stage, extremes, stage < 11))
        sh = decide(extremes, mutant)
    return list(zip(re, im)), exponent, passes, clipped


# PASSES THAT THE SHIFT MUTANTS CHANGE

def only_positive_imag(extremes, bank):
    """Parts at 2**14 only as positive imaginary parts, and only in one bank."""
    own, other = extremes[bank], extremes[1 - bank]
    return (own[2] >= HALF and not reaches(own, HALF, positive_imag=False)
            and not reaches(other, HALF))


def imag_edge(extremes, bank):
    """An imaginary part of -16383 to -16380 in a pass below 2**14."""
    return (-16383 <= extremes[bank][3] <= -16380
            and not any(reaches(b, HALF) for b in extremes))


def bank1_only(extremes):
    return reaches(extremes[1], HALF) and not reaches(extremes[0], HALF)


CONDITIONS = {
    ("imag_pos", 0): lambda e: only_positive_imag(e, 0),
    ("imag_pos", 1): lambda e: only_positive_imag(e, 1),
    ("imag_neg_bit2", 0): lambda e: imag_edge(e, 0),
    ("imag_neg_bit2", 1): lambda e: imag_edge(e, 1),
    ("bank1_half", 1): bank1_only,
}


# RUNS

class Run:
    def __init__(self, name, grid_step, gate_start, gate_width, taper_len, taper, twiddle,
                 wanted=(), grid_start=GRID_START):
        self.name = name
        self.config = Config(grid_step, grid_start, gate_start, gate_width, taper_len,
                             taper, twiddle)
        self.stream = Stream()
        self.wanted = list(wanted)        # mutants that this run's spans must catch
        self.spans = []
        self.counters = []
        self.notes = []
        self.trials = []                  # table writes around core resets
        self.reads = []                   # register reads met by a short core reset


def padded_taper(first):
    """Entries past the gate's reach hold a pattern, so a wrong read shows."""
    return list(first) + [(0x2F1B * i + 0x0C35) & 0xFFFF for i in range(len(first), 256)]


def imag_run(name, k0, amplitudes, wanted):
    """One time index gated, holding a purely imaginary or real tone bin.

    Record 0 takes its bin to positive imaginary parts above 2**14, record 1
    to an imaginary part of -16383 to -16380, record 2 to a real part and
    record 3 to a negative imaginary part above 2**14. The bin lies in bank
    parity(k0) of set A after the gate.
    """
    phases = [math.pi / 2, -math.pi / 2, 0.0, -math.pi / 2]
    table = twiddle_table()
    probe = Run(name, k0 * 32, k0, 1, 1, padded_taper([UNITY]), table)
    build_imag_stream(probe, k0, amplitudes, phases)
    sweeps = front_end(probe)[0]
    records = list(sweeps[0].records()) + list(sweeps[1].records())
    bins = [engine.forward(r, table)[0][bitrev(k0)] for r in records]

    # taper weight that puts record 1's bin in the window, middle choice
    weights = [wt for wt in range(UNITY, 1 << 16)
               if -16382 <= round_n(bins[1][1] * wt, 15) <= -16381]
    assert weights, (name, bins)
    weight = weights[len(weights) // 2]
    run = Run(name, k0 * 32, k0, 1, 1, padded_taper([weight]), table, wanted)
    build_imag_stream(run, k0, amplitudes, phases)
    run.notes.append("k0 %d (bank %d), taper entry 0 = %d, bins %s"
                     % (k0, parity(k0), weight, bins))
    return run


def build_imag_stream(run, k0, amplitudes, phases):
    stream = run.stream
    state0 = stream.detector_set(tone(amplitudes[0], phases[0]), tone(amplitudes[1], phases[1]))
    state1 = stream.detector_set(tone(amplitudes[2], phases[2]), tone(amplitudes[3], phases[3]))
    words = sweep_words(k0, RECORD_POINTS)
    stream.segment(spans_expected=True)
    stream.piece(LEAD_WORDS, state0)
    stream.sweep(words, state0, 0)
    stream.piece(FILL_WORDS // 3, state0)
    stream.piece(FILL_WORDS - FILL_WORDS // 3, state1)
    stream.sweep(words, state1, 1)
    stream.piece(TAIL_WORDS, state1)


def short_capture_run():
    """Short state-1 sweeps closed by a first word, then a whole span."""
    k0 = 300
    run = Run("short_capture", k0 * 32, 280, 48, 12, taper_table(12), twiddle_table())
    stream = run.stream
    quiet = stream.detector_set(tone(5000, 0.3), tone(4000, 1.1))
    busy = stream.detector_set(tone(6500, 2.0), tone(3000, -0.7))
    full = sweep_words(k0, RECORD_POINTS)

    # the state-0 first word that ends the short sweep must open nothing
    stream.segment(spans_expected=False)
    stream.piece(LEAD_WORDS, quiet)
    stream.sweep(full, quiet, 0)
    stream.piece(FILL_WORDS, quiet)
    stream.sweep(SHORT_WORDS, busy, 1, last=False)
    stream.sweep(full, quiet, 0)
    stream.piece(FILL_WORDS, busy)
    stream.sweep(full, busy, 1)
    stream.piece(TAIL_WORDS, busy)

    # a state-1 first word ends it, and the next pair is a span
    stream.segment(spans_expected=True)
    stream.piece(LEAD_WORDS, quiet)
    stream.sweep(full, quiet, 0)
    stream.piece(FILL_WORDS, busy)
    stream.sweep(SHORT_WORDS, busy, 1, last=False)
    stream.sweep(full, busy, 1)
    stream.piece(FILL_WORDS, quiet)
    stream.sweep(full, quiet, 0)
    stream.piece(FILL_WORDS // 3, quiet)
    stream.piece(FILL_WORDS - FILL_WORDS // 3, busy)
    stream.sweep(full, busy, 1)
    stream.piece(TAIL_WORDS, busy)
    return run


def large_twiddles(seed):
    """Entries of magnitude 1.0 to 1.41 at random angles, some at -32768."""
    rng = random.Random(seed)
    words = []
    for i in range(256):
        while True:
            c = rng.randrange(-32768, 32768)
            s = rng.randrange(-32768, 32768)
            if c * c + s * s > 1 << 30:
                break
        if i % 37 == 5:
            c = -32768
        if i % 41 == 7:
            s = -32768
        words.append((c & 0xFFFF) | ((s & 0xFFFF) << 16))
    return words


def twiddle_run():
    """A twiddle table above 1.0 and taper weights up to 65535."""
    k0 = 320
    taper = [0xFFFF - 97 * d for d in range(256)]
    run = Run("twiddle", k0 * 32, 700, 600, 256, taper, large_twiddles(11))
    stream = run.stream
    state0 = stream.detector_set(tone(7000, 0.4), tone(5200, 2.5))
    state1 = stream.detector_set(tone(6100, -1.2), tone(7800, 0.9))
    words = sweep_words(k0, RECORD_POINTS)
    stream.segment(spans_expected=True)
    stream.piece(LEAD_WORDS, state0)
    stream.sweep(words, state0, 0)
    stream.piece(FILL_WORDS // 3, state0)
    stream.piece(FILL_WORDS - FILL_WORDS // 3, state1)
    stream.sweep(words, state1, 1)
    stream.piece(TAIL_WORDS, state1)
    return run


def back_to_back_run():
    """Two spans, the second pair sent as soon as the first span's last word is taken.

    At k0 = 120 a sweep gives 1.7 points a word, so the second pair is
    captured and its transforms start some 5,000 cycles after the first
    span ends. The stream runs on through both spans.
    """
    k0 = 120
    run = Run("back_to_back", k0 * 32, 100, 48, 12, taper_table(12), twiddle_table())
    stream = run.stream
    first_0 = stream.detector_set(tone(5500, 0.2), tone(4200, 1.7))
    first_1 = stream.detector_set(tone(6800, -0.9), tone(3600, 2.6))
    second_0 = stream.detector_set(tone(4700, -2.1), tone(6300, 0.5))
    second_1 = stream.detector_set(tone(5900, 1.3), tone(4400, -1.6))
    words = sweep_words(k0, RECORD_POINTS)
    stream.segment(spans_expected=2)
    stream.piece(LEAD_WORDS, first_0)
    stream.sweep(words, first_0, 0)
    stream.piece(FILL_WORDS // 3, first_0)
    stream.piece(FILL_WORDS - FILL_WORDS // 3, first_1)
    stream.sweep(words, first_1, 1)
    stream.wait(first_1, 0)
    stream.sweep(words, second_0, 0)
    stream.sweep(words, second_1, 1)
    stream.wait(second_1, 0)
    return run


def stop_run():
    """Stops of the stream inside recorded sweeps, before and after the record is full.

    The auxiliary channel advances 0.1 turn a word, and GRID_STEP 136 * 32
    puts about 1.5 grid points in each word, from GRID_START two turns. In
    ten segments the stream stops before sweep word W + m, m = 0, 1, 4, 8
    or 11, where word W gives the record's last point (point 2,047): that
    point takes its phase from a word after the stop. Five stops lie in the
    state-0 sweep, which then runs on to its tlast, 20 more words and a
    state-1 sweep; five in the state-1 sweep after a whole state-0 sweep.
    The model abandons each of these spans, and nothing is sent. Two more
    segments stop before words W + 12 and W + 40, once in each sweep, where
    the record is full before any of its points needs a word from after the
    stop, and give their spans.
    """
    k0 = 136
    run = Run("stop_in_record", k0 * 32, 100, 48, 12, taper_table(12), twiddle_table(),
              grid_start=0x20000)
    stream = run.stream
    state0 = stream.detector_set(tone(5200, 0.7), tone(6100, -1.9))
    state1 = stream.detector_set(tone(4300, 2.2), tone(6900, -0.4))
    words = sweep_words(k0, STOP_SWEEP_POINTS)
    gaps = iter(STOP_GAPS)
    for after in STOP_AFTER:
        # the stop in the state-0 sweep, then 20 words and a state-1 sweep
        stream.segment(spans_expected=False)
        stream.piece(LEAD_WORDS, state0)
        stream.stopped_sweep(words, state0, 0, after, next(gaps))
        stream.piece(20, state0)
        stream.sweep(words, state1, 1)
        stream.piece(TAIL_WORDS, state1)
    for after in STOP_AFTER:
        # a whole state-0 sweep, then the stop in the state-1 sweep
        stream.segment(spans_expected=False)
        stream.piece(LEAD_WORDS, state0)
        stream.sweep(words, state0, 0)
        stream.piece(FILL_WORDS // 3, state0)
        stream.piece(FILL_WORDS - FILL_WORDS // 3, state1)
        stream.stopped_sweep(words, state1, 1, after, next(gaps))
        stream.piece(TAIL_WORDS, state1)
    for after_0, after_1 in ((STOP_FULL_EDGE, STOP_FULL_WELL), (STOP_FULL_WELL, STOP_FULL_EDGE)):
        # records full before the stops: the span is sent
        stream.segment(spans_expected=True)
        stream.piece(LEAD_WORDS, state0)
        stream.stopped_sweep(words, state0, 0, after_0, next(gaps))
        stream.piece(FILL_WORDS // 3, state0)
        stream.piece(FILL_WORDS - FILL_WORDS // 3, state1)
        stream.stopped_sweep(words, state1, 1, after_1, next(gaps))
        stream.piece(TAIL_WORDS, state1)
    return run


def piece_starts(stream):
    """Each piece (by identity) and the number of its first word."""
    starts, number = [], 0
    for segment in stream.segments:
        for piece in segment["pieces"]:
            starts.append((piece, number))
            number += piece[0]
    return starts


def point_words(run):
    """Each sweep by the number of its first word: the model's sweep and its points' words."""
    sweeps, events, _, front = front_end(run)
    found, current = {}, None
    for event, w in zip(events, front.event_words):
        if event[0] == "start":
            current = []
            found[front.accepted[w].line] = (sweeps[len(found)], current)
        elif event[0] == "point":
            current.append(front.accepted[w].line)
    return found


def place_stops(run):
    """Puts each stop of the stream after the sweep word given in its sweep.

    The words are numbered, and so shaped, without regard to their timing,
    so a stop moves no point: the model is run without the stops to find
    the word W of each record's last point, and again with them to check
    that W stays and that the model breaks the record exactly when the
    stop comes before word W + 12, the first word whose phase needs no
    word from after the stop.
    """
    stream = run.stream
    if not stream.stops:
        return
    for stop in stream.stops:
        first, rest = stop["pieces"]
        first[0], rest[0], rest[6] = stop["words"] // 2, stop["words"] - stop["words"] // 2, 0
    sweeps = point_words(run)
    starts = dict((id(piece), number) for piece, number in piece_starts(stream))
    for stop in stream.stops:
        first, rest = stop["pieces"]
        start = starts[id(first)]
        points = sweeps[start][1]
        assert len(points) > RECORD_POINTS + 20, (run.name, len(points))
        stop["start"] = start
        stop["last"] = points[RECORD_POINTS - 1] - start
        first[0] = stop["last"] + stop["after"]
        rest[0], rest[6] = stop["words"] - first[0], stop["gap"]
        assert rest[0] > 2 * TAIL_WORDS

    sweeps = point_words(run)
    for stop in stream.stops:
        first = stop["pieces"][0]
        sweep, points = sweeps[stop["start"]]
        assert points[RECORD_POINTS - 1] - stop["start"] == stop["last"]
        assert sweep.state == stop["state"] and sweep.ready
        assert (not sweep.complete) == (stop["after"] <= HILBERT_REACH), (run.name, stop)
        run.notes.append("state-%d sweep of %d points from word %d: point 2047 at sweep word %d, "
                         "stop of %d cycles before sweep word %d, record %s"
                         % (sweep.state, sweep.count, stop["start"], stop["last"], stop["gap"],
                            first[0], "broken" if not sweep.complete else "full"))


def core_reset_run():
    """Table writes with a core reset after their reg_ack, or while in flight.

    The standard tables are loaded. Each trial writes one entry of its own,
    and the bench times a core reset from the edge at which it sees reg_ack
    (FROM_ACK) or from the rise of reg_req (FROM_REQUEST).
    """
    run = Run("reset_write", 0x2000, 0, 2048, 256, taper_table(256), twiddle_table())
    old = run.config.taper_words + run.config.twiddle_words
    rng = random.Random(5)
    timing = [(FROM_ACK, 4000 * k, 120000) for k in range(16)]
    timing += [(FROM_ACK, 1500 + 3800 * k, 500 + 500 * (k % 6)) for k in range(16)]
    timing += [(FROM_REQUEST, 11000 + 20000 * k, 120000) for k in range(31)]
    timing += [(FROM_REQUEST, 24000 + 40000 * k, 1000 + 500 * (k % 5)) for k in range(12)]
    entries = [0x02B] + rng.sample([i for i in range(512) if i != 0x02B], len(timing) - 1)
    for number, ((start, delay, low), entry) in enumerate(zip(timing, entries)):
        if number == 0:
            value = 0xE6BA
        else:
            bits = 16 if entry < 256 else 32
            value = rng.randrange(1 << bits)
            while value == old[entry]:
                value = rng.randrange(1 << bits)
        run.trials.append((0x100 + entry, value, start, delay, low))
    run.notes.append("%d trials, first: entry 0x%03x 0x%08x over 0x%08x"
                     % (len(run.trials), run.trials[0][0], run.trials[0][1], old[entries[0]]))
    return run


def short_reset_run():
    """Reads of GRID_STEP, GATE_START and CTRL met by a core reset shorter than a clk_reg cycle.

    Each trial writes the register, then reads it first at edge K - lead,
    where K is the first clk_reg edge after rst_core_n falls, with the reset
    low for the given time from the given fall after edge K - 1. Most reads
    are first sampled at K - 2, a few at K - 1 and K. CTRL is written with
    RUN set, and no ADC word is sent, so no span starts.
    """
    run = Run("short_reset", 0x1820, 0x395, 1024, 256, taper_table(256), twiddle_table())
    registers = [(ADDR_GRID_STEP, run.config.grid_step), (ADDR_GATE_START, run.config.gate_start),
                 (ADDR_CTRL, 1)]
    timing = []
    for low in SHORT_LOWS_PS:
        latest = SHORT_LATEST_RISE_PS - low
        timing += [(2, fall, low) for fall in SHORT_FALLS_PS if fall < latest] + [(2, latest, low)]
    timing += [(1, 5000, 3700), (1, 12000, 20000), (0, 1500, 3700), (0, 21000, 7200)]
    for lead, fall, low in timing:
        assert 400 <= fall and fall + low <= SHORT_LATEST_RISE_PS
        assert lead > 0 or fall > 1000           # the read is raised 1 ns after K - 1
        for address, value in registers:
            run.reads.append((address, value, lead, fall, low))
    run.notes.append("%d reads, %d pulse timings" % (len(run.reads), len(timing)))
    return run


# MODEL

def front_end(run, check_lag=HILBERT_REACH):
    lines, segment_of = run.stream.words()
    front = FrontEnd(run.config.grid_step, run.config.grid_start, check_lag)
    events, dropped = front.run(lines)
    assert dropped == 0
    places = [segment_of[front.accepted[w].line] for w in front.event_words]
    return sweeps_from_events(events), events, places, front


def sweep_signature(sweep):
    return (sweep.state, sweep.ready, sweep.complete, sweep.count, tuple(sweep.points))


def sequence(run):
    """Sweeps, the first sweep of every span and the counters after each segment.

    A span that reaches the transforms is finished at once, which holds
    because the bench sends no first word until its last result word has
    been accepted: either the segment ends, or a wait piece lies between the
    span's last sweep and the next first word.
    """
    sweeps, events, places, front = front_end(run)
    waits = set()
    piece = 0
    for segment in run.stream.segments:
        for piece_fields in segment["pieces"]:
            if piece_fields[4]:
                waits.add(piece)
            piece += 1

    control = SpanControl(run=True)
    firsts, counters = [], []
    for number, segment in enumerate(run.stream.segments):
        opened, busy_piece = [], None
        for event, (at, piece) in zip(events, places):
            if at != number:
                continue
            if event[0] == "start" and busy_piece is not None:
                assert any(busy_piece < wait < piece for wait in waits), (run.name, piece)
            control.event(event)
            if control.step == "busy":
                opened.append(control.spans[-1][0])
                control.finish()
                busy_piece = piece
        assert len(opened) == segment["spans"] and control.step == "waiting", (run.name, number)
        firsts += opened
        overruns = sum(1 for event, (at, _) in zip(events, places)
                       if at <= number and event[0] == "overrun")
        counters.append((control.skipped, control.abandoned, control.completed, overruns))
    return sweeps, firsts, counters, front


def expect_run(run):
    run.stream.set_waits(longest=False)
    sweeps, firsts, run.counters, front = sequence(run)
    other = front_end(run, 0)[0]
    assert [sweep_signature(s) for s in sweeps] == [sweep_signature(s) for s in other], run.name
    assert not [word for word in front.accepted
                if word.first and word.since_restart < 20], run.name

    # The longest waits must give the same sweeps and counts as the shortest.
    if any(piece[4] for segment in run.stream.segments for piece in segment["pieces"]):
        run.stream.set_waits(longest=True)
        longest = sequence(run)
        assert [sweep_signature(s) for s in longest[0]] == [sweep_signature(s) for s in sweeps]
        assert longest[1:3] == (firsts, run.counters), run.name
        run.notes.append("longest waits: %d words, same sweeps and counts"
                         % len(longest[3].accepted))
        run.stream.set_waits(longest=False)

    for first in firsts:
        words, exponents = pair_result(sweeps[first], sweeps[first + 1], run.config)
        run.spans.append((words, exponents, sweeps[first], sweeps[first + 1]))
    run.notes.append("sweeps %s" % [(s.state, s.ready, s.count) for s in sweeps])
    run.notes.append("counters after each segment (SKIPPED, ABANDONED, SPANS, OVERRUNS) %s"
                     % run.counters)


def check_span(run, words, exponents, sweep_0, sweep_1):
    """Replays the span with the shift mutants and records what it reaches."""
    records = list(sweep_0.records()) + list(sweep_1.records())
    responses, reached, clipped = [], set(), {"butterfly": 0, "gate": 0}
    for r, record in enumerate(records):
        response, exponent, passes, clips = transform(record, run.config)
        assert (response, exponent) == engine.transform_record(
            record, run.config.twiddle_words, run.config.taper_words, run.config.gate_start,
            run.config.gate_width, run.config.taper_len), (run.name, r)
        assert exponent == exponents[r]
        responses.append(response)
        for kind in clipped:
            clipped[kind] += clips[kind]
        for name, extremes, used in passes:
            for mutant, condition in CONDITIONS.items():
                if used and condition(extremes):
                    reached.add(mutant)
                    run.notes.append("record %d, %s: %s" % (r, name, mutant))
    assert jones_words(responses, exponents) == words
    run.notes.append("saturated parts: %s" % clipped)
    run.clipped = clipped

    for mutant in run.wanted:
        assert mutant in reached, (run.name, mutant)
        changed = [transform(record, run.config, mutant)[:2] for record in records]
        mutant_words = jones_words([c[0] for c in changed], [c[1] for c in changed])
        differ = sum(1 for a, b in zip(words, mutant_words) if a != b)
        run.notes.append("%s changes %d of %d words" % (mutant, differ, SPAN_WORDS))
        assert differ >= 100, (run.name, mutant, differ)


# SYSTEMVERILOG

def sv_array(name, bits, values, per_line=8, digits=None):
    digits = digits or (bits + 3) // 4
    text = ["  localparam logic [%d:0] %s [%d] = '{" % (bits - 1, name, len(values))]
    for i in range(0, len(values), per_line):
        chunk = ", ".join("%d'h%0*x" % (bits, digits, v) for v in values[i:i + per_line])
        text.append("    " + chunk + ("," if i + per_line < len(values) else ""))
    text.append("  };")
    return text


def sv_ints(name, values):
    return ["  localparam int %s [%d] = '{%s};" % (name, len(values), ", ".join(map(str, values)))]


def write_vectors(runs, path):
    sets, pieces, segments, spans, trials, reads = [], [], [], [], [], []
    for run in runs:
        run.trial_first = len(trials)
        trials += run.trials
        run.read_first = len(reads)
        reads += run.reads
        offset = len(sets)
        sets += run.stream.sets
        run.segment_first = len(segments)
        for number, segment in enumerate(run.stream.segments):
            first = len(pieces)
            for words, detectors, user, last, limit, align, gap in segment["pieces"]:
                pieces.append((words, detectors + offset, user, last, limit, align, gap))
            span = -1
            if segment["spans"]:
                span = len(spans)
                done = sum(s["spans"] for s in run.stream.segments[:number])
                spans += run.spans[done:done + segment["spans"]]
            segments.append((first, len(pieces) - first, span, segment["spans"])
                            + run.counters[number])

    lines = ["// generated by %s, do not edit" % COMMAND, ""]
    lines += ["  // RUNS"]
    lines += ["  localparam int RUNS = %d;" % len(runs)]
    lines += ["  localparam string RUN_NAME [RUNS] = '{%s};"
              % ", ".join('"%s"' % run.name for run in runs)]
    lines += sv_ints("RUN_SEGMENT_FIRST", [run.segment_first for run in runs])
    lines += sv_ints("RUN_SEGMENTS", [len(run.stream.segments) for run in runs])
    lines += sv_array("RUN_GRID_STEP", 32, [run.config.grid_step for run in runs])
    lines += sv_array("RUN_GRID_START", 32, [run.config.grid_start for run in runs])
    lines += sv_array("RUN_GATE_START", 32, [run.config.gate_start for run in runs])
    lines += sv_array("RUN_GATE_WIDTH", 32, [run.config.gate_width for run in runs])
    lines += sv_array("RUN_TAPER_LEN", 32, [run.config.taper_len for run in runs])
    lines += sv_ints("RUN_TRIAL_FIRST", [run.trial_first for run in runs])
    lines += sv_ints("RUN_TRIALS", [len(run.trials) for run in runs])
    lines += sv_ints("RUN_READ_FIRST", [run.read_first for run in runs])
    lines += sv_ints("RUN_READS", [len(run.reads) for run in runs])
    lines += [""]
    lines += ["  // TABLES, 256 ENTRIES A RUN"]
    lines += sv_array("TAPER", 16, sum((run.config.taper_words for run in runs), []))
    lines += sv_array("TWIDDLE", 32, sum((run.config.twiddle_words for run in runs), []))
    lines += [""]
    lines += ["  // WORD PATTERNS, TEN WORDS EACH"]
    lines += sv_array("AUX_PATTERN", 14, [v & 0x3FFF for v in AUX], per_line=10)
    lines += ["  localparam int DETECTOR_SETS = %d;" % len(sets)]
    lines += sv_array("DETECTOR_X", 14, [v & 0x3FFF for x, _ in sets for v in x], per_line=10)
    lines += sv_array("DETECTOR_Y", 14, [v & 0x3FFF for _, y in sets for v in y], per_line=10)
    lines += [""]
    lines += ["  // PIECES: WORDS, DETECTOR SET, TUSER OF THE FIRST WORD, TLAST OF THE LAST,"]
    lines += ["  // WORDS TO WAIT FOR THE SPAN'S END (0 NONE), THE PHASE OF THE NEXT WORD, AND"]
    lines += ["  // THE CYCLES FROM THE WORD BEFORE TO THE FIRST WORD (0 THE USUAL TWO)"]
    lines += ["  localparam int PIECES = %d;" % len(pieces)]
    for field, index in (("WORDS", 0), ("SET", 1), ("USER", 2), ("LAST", 3), ("WAIT", 4),
                         ("ALIGN", 5), ("GAP", 6)):
        lines += sv_ints("PIECE_%s" % field, [p[index] for p in pieces])
    lines += [""]
    lines += ["  // SEGMENTS: PIECES, FIRST SPAN OR -1, SPANS, COUNTERS AFTER IT"]
    lines += ["  localparam int SEGMENTS = %d;" % len(segments)]
    for field, index in (("FIRST", 0), ("PIECES", 1), ("SPAN", 2), ("SPAN_COUNT", 3),
                         ("SKIPPED", 4), ("ABANDONED", 5), ("SPANS", 6), ("OVERRUNS", 7)):
        lines += sv_ints("SEGMENT_%s" % field, [s[index] for s in segments])
    lines += [""]
    lines += ["  // TABLE WRITES AROUND A CORE RESET: ADDRESS, DATA, RESET TIMED FROM THE EDGE"]
    lines += ["  // THAT SHOWS REG_ACK (0) OR FROM THE RISE OF REG_REQ (1), DELAY AND LOW TIME"]
    lines += ["  localparam int TRIALS = %d;" % len(trials)]
    lines += sv_array("TRIAL_ADDR", 10, [t[0] for t in trials])
    lines += sv_array("TRIAL_DATA", 32, [t[1] for t in trials])
    for field, index in (("FROM", 2), ("DELAY_PS", 3), ("LOW_PS", 4)):
        lines += sv_ints("TRIAL_%s" % field, [t[index] for t in trials])
    lines += [""]
    lines += ["  // REGISTER READS MET BY A SHORT CORE RESET: ADDRESS, VALUE WRITTEN FIRST, CLK_REG"]
    lines += ["  // EDGES FROM THE READ'S FIRST SAMPLE TO THE EDGE THAT SEES THE RESET, FALL AFTER"]
    lines += ["  // THE EDGE BEFORE THAT ONE, AND LOW TIME"]
    lines += ["  localparam int READS = %d;" % len(reads)]
    lines += sv_array("READ_ADDR", 10, [r[0] for r in reads])
    lines += sv_array("READ_DATA", 32, [r[1] for r in reads])
    for field, index in (("LEAD", 2), ("FALL_PS", 3), ("LOW_PS", 4)):
        lines += sv_ints("READ_%s" % field, [r[index] for r in reads])
    lines += [""]
    lines += ["  // RESULT WORDS OF EACH SPAN: TLAST, TUSER, TDATA"]
    lines += ["  localparam int SPANS = %d;" % len(spans)]
    lines += sv_array("EXPECT", 67, [(tlast << 66) | (tuser << 64) | tdata
                                      for words, _, _, _ in spans
                                      for tdata, tuser, tlast in words], per_line=4)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=OUTPUT)
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()

    imag_mutants_0 = [("imag_pos", 0), ("imag_neg_bit2", 0)]
    imag_mutants_1 = [("imag_pos", 1), ("imag_neg_bit2", 1), ("bank1_half", 1)]
    runs = [imag_run("imag_even", 300, (7000, 6000, 7000, 7000), imag_mutants_0),
            imag_run("imag_odd", 333, (7000, 6000, 7000, 7000), imag_mutants_1),
            short_capture_run(),
            twiddle_run(),
            back_to_back_run(),
            core_reset_run(),
            stop_run(),
            short_reset_run()]
    for run in runs:
        place_stops(run)
        expect_run(run)
        for words, exponents, sweep_0, sweep_1 in run.spans:
            check_span(run, words, exponents, sweep_0, sweep_1)
        if args.verbose:
            for note_text in run.notes:
                print("%s: %s" % (run.name, note_text))
    write_vectors(runs, args.out)
    print("wrote %s" % os.path.relpath(args.out, ROOT))


if __name__ == "__main__":
    main()
