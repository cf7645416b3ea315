#!/usr/bin/env python3
"""Front-end unit cases: ADC stimulus and the model's event stream."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ova.frontend import HILBERT_REACH, FrontEnd  # noqa: E402

GRID_STEP = 14090
GRID_START = 0x10000
AUX_AMPLITUDE = 6000.0
DETECTOR_AMPLITUDE = 7000.0

# The tracker emits word w's events once word w + 12 has arrived, so the
# last words of a case are padding whose events are never compared.
TAIL_WORDS = HILBERT_REACH + 2


def adc(value):
    return max(-8192, min(8191, int(math.floor(value + 0.5))))


def tdata_of(aux, det_x, det_y):
    return (aux & 0x3FFF) | ((det_x & 0x3FFF) << 16) | ((det_y & 0x3FFF) << 32)


class Stream:
    """Lines (gap, tdata, tuser, tlast) of a synthetic swept-laser stream."""

    def __init__(self, seed, gaps=(2,)):
        self.rng = random.Random(seed)
        self.gaps = gaps
        self.lines = []
        self.theta = self.rng.uniform(0.0, 1.0)
        self.tone = [self.rng.uniform(0.01, 0.08), self.rng.uniform(0.01, 0.08)]
        self.offset = [self.rng.uniform(0.0, 1.0), self.rng.uniform(0.0, 1.0)]
        self.gap_next = None

    def word(self, rate, tuser=0, tlast=0, gap=None):
        rng = self.rng
        aux = adc(AUX_AMPLITUDE * math.cos(2 * math.pi * self.theta) + rng.gauss(0, 1.5))
        dets = [adc(DETECTOR_AMPLITUDE * math.sin(2 * math.pi * (self.tone[k] * self.theta / 0.3
                                                               + self.offset[k]))
                    + rng.gauss(0, 40.0)) for k in range(2)]
        if gap is None:
            gap = self.gap_next if self.gap_next is not None else rng.choice(self.gaps)
        self.gap_next = None
        self.lines.append((gap, tdata_of(aux, *dets), tuser, tlast))
        self.theta += rate

    def dropped(self, tuser=0, tlast=0):
        self.lines.append((1, self.rng.getrandbits(46), tuser, tlast))

    def stop(self, cycles):
        self.gap_next = cycles + 1

    def idle(self, words, rate=0.0):
        for _ in range(words):
            self.word(rate)

    def sweep(self, state, words, rate=(0.18, 0.38), first="own", last="tlast", glitch=None,
              stops=()):
        stops = dict(stops)
        for w in range(words):
            if w in stops:
                self.stop(stops[w])
            u = w / max(1, words - 1)
            r = rate[0] + (rate[1] - rate[0]) * u
            if glitch and glitch[0] <= w < glitch[0] + glitch[1]:
                r = glitch[2]
            tuser = (1 | state << 1) if (w == 0 and first == "own") else 0
            tlast = int(w == words - 1 and last == "tlast")
            self.word(r, tuser, tlast)
        if last == "drop":
            self.dropped(tlast=1)


# CASES

def case_gap2():
    s = Stream(11, gaps=(2,))
    s.idle(15, 0.2)
    s.sweep(0, 40)                       # 15 words before it: not ready
    s.idle(8, -0.1)
    s.sweep(0, 700)                      # ready
    s.idle(10, -0.2)
    s.sweep(1, 700)
    s.idle(TAIL_WORDS + 8, -0.2)
    return s.lines, GRID_STEP, GRID_START


def case_gap3():
    s = Stream(12, gaps=(3,))
    s.idle(20, 0.25)
    s.sweep(1, 600)
    s.idle(6, -0.2)
    s.sweep(0, 600)
    s.idle(TAIL_WORDS + 8, -0.2)
    return s.lines, GRID_STEP, GRID_START


def case_drops():
    s = Stream(13, gaps=(2, 3))
    s.idle(24, 0.3)
    s.sweep(0, 300, last="drop")         # tlast on a dropped word
    s.idle(6, -0.2)
    s.dropped(tuser=1 | 1 << 1)          # first marker on a dropped word
    s.idle(1, 0.2)                       # accepted right after: becomes the first word
    s.sweep(0, 300, first="none")
    s.dropped()                          # plain dropped word inside no sweep
    s.idle(4, -0.2)
    s.sweep(1, 200, last="none")         # closed by the next start
    s.sweep(0, 200)
    s.dropped(tuser=1)                   # first marker of state 0 ...
    s.sweep(1, 200, last="none")         # ... overruled by the word's own marker
    s.idle(3, -0.1)
    s.word(0.2, tuser=1)                 # first word ...
    s.dropped(tlast=1)                   # ... whose tlast comes on a dropped word
    s.sweep(1, 150, first="none")
    s.idle(TAIL_WORDS + 8, -0.2)
    return s.lines, GRID_STEP, GRID_START


def case_stop():
    s = Stream(14, gaps=(2,))
    s.idle(30, 0.3)
    s.sweep(0, 120, last="none")
    s.stop(63)                           # 63 idle cycles: no stop
    s.sweep(0, 120, first="none", last="none")
    s.stop(64)                           # 64 idle cycles: restart inside a sweep
    s.sweep(0, 150, first="none")
    s.idle(5, -0.2)
    s.stop(200)                          # stop between sweeps
    s.idle(4, -0.2)
    s.sweep(1, 120)                      # 5 words after the restart: not ready
    s.idle(20, -0.2)
    s.sweep(0, 200)                      # ready again
    s.stop(70)                           # restart on a first word
    s.sweep(1, 100)
    s.stop(90)                           # stop on the word after a sweep's last word
    s.idle(15, -0.2)
    s.sweep(0, 60)                       # 15 words since the restart: not ready
    s.stop(80)
    s.idle(16, -0.2)
    s.sweep(0, 60)                       # 16 words since the restart: ready
    s.idle(TAIL_WORDS + 8, -0.2)
    return s.lines, GRID_STEP, GRID_START


def case_overrun():
    s = Stream(15, gaps=(2, 2, 3, 4, 6))
    s.idle(20, 0.3)
    s.sweep(0, 400, rate=(0.30, 0.45), glitch=(150, 12, 0.47))
    s.idle(6, -0.2)
    s.sweep(1, 300, rate=(0.40, 0.48), stops={200: 100})
    s.idle(6, -0.2)
    s.gaps = (2,)
    s.sweep(0, 160, rate=(0.47, 0.48), stops={120: 150})   # far behind the grid at a stop
    s.idle(TAIL_WORDS + 8, -0.2)
    return s.lines, 8000, GRID_START


def case_random(seed):
    s = Stream(seed, gaps=(2, 2, 2, 3, 4, 5))
    rng = random.Random(seed + 1000)
    s.idle(20, 0.3)
    for _ in range(900):
        roll = rng.random()
        if roll < 0.02:
            s.stop(rng.choice((62, 63, 64, 65, 100)))
        tuser = (1 | rng.getrandbits(1) << 1) if rng.random() < 0.01 else 0
        tlast = int(rng.random() < 0.01)
        s.word(rng.uniform(-0.1, 0.45), tuser, tlast)
        if rng.random() < 0.03:
            s.dropped(tuser=(1 | rng.getrandbits(1) << 1) if rng.random() < 0.3 else 0,
                      tlast=int(rng.random() < 0.3))
    s.word(-0.2, tlast=1)
    s.idle(TAIL_WORDS + 8, -0.2)
    return s.lines, rng.randrange(4000, 20000), rng.randrange(0, 0x30000)


CASES = {
    "gap2": case_gap2,
    "gap3": case_gap3,
    "drops": case_drops,
    "stop": case_stop,
    "overrun": case_overrun,
    "random1": lambda: case_random(21),
    "random2": lambda: case_random(22),
}


# FILES

def event_text(event):
    return " ".join(str(int(field)) if isinstance(field, bool) else str(field) for field in event)


def write_case(name, folder):
    lines, grid_step, grid_start = CASES[name]()
    front = FrontEnd(grid_step, grid_start)
    events, dropped = front.run(lines)
    accepted = len(front.accepted)
    compared = accepted - TAIL_WORDS
    if any(w >= compared for w in front.event_words):
        raise SystemExit("%s: events in the padding words" % name)

    cycle = 0
    stimulus = []
    for gap, tdata, tuser, tlast in lines:
        stimulus.extend(["0" * 13] * (gap - 1))
        stimulus.append("%01x%012x" % (8 | (tlast << 2) | tuser, tdata))
        cycle += gap
    stimulus.extend(["0" * 13] * 400)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name + ".stim"), "w") as out:
        out.write("\n".join(stimulus) + "\n")
    with open(os.path.join(folder, name + ".args"), "w") as out:
        out.write("+stim=%s +events=%s +cycles=%d +grid_step=%d +grid_start=%d\n"
                  % (os.path.join(folder, name + ".stim"), os.path.join(folder, name + ".got"),
                     len(stimulus), grid_step, grid_start))
    with open(os.path.join(folder, name + ".want"), "w") as out:
        for event in events:
            out.write(event_text(event) + "\n")
        out.write("dropped %d\n" % dropped)

    kinds = {}
    for event in events:
        kinds[event[0]] = kinds.get(event[0], 0) + 1
    summary = " ".join("%s=%d" % item for item in sorted(kinds.items()))
    print("%-8s %5d words %6d cycles dropped=%d %s" % (name, accepted, len(stimulus), dropped, summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(name, args.folder)


if __name__ == "__main__":
    main()
