from .engine import transform_record
from .jones import jones_words

RECORD_POINTS = 2048
COUNTER_TOP = 0xFFFF
SPAN_CYCLES = 128448                   # at four lanes with m_res_tready high


class Config:
    """The configuration a span captures, with both tables."""

    def __init__(self, grid_step, grid_start, gate_start, gate_width, taper_len,
                 taper_words, twiddle_words):
        self.grid_step = grid_step
        self.grid_start = grid_start
        self.gate_start = gate_start
        self.gate_width = gate_width
        self.taper_len = taper_len
        self.taper_words = list(taper_words)
        self.twiddle_words = list(twiddle_words)


# SWEEPS AND RECORDS

class Sweep:
    """One sweep as the record writer sees it."""

    def __init__(self, number, state, ready, event_index):
        self.number = number
        self.state = state
        self.ready = ready
        self.event_index = event_index
        self.points = []                   # first RECORD_POINTS (x, y) only
        self.count = 0
        self.broken = False                # overrun or restart before full
        self.closed = False

    @property
    def supplied(self):
        return min(self.count, COUNTER_TOP)

    @property
    def complete(self):
        return self.count >= RECORD_POINTS and not self.broken

    def records(self):
        """Detector X and Y records, RECORD_POINTS each."""
        return [p[0] for p in self.points], [p[1] for p in self.points]


def sweeps_from_events(events):
    sweeps = []
    current = None
    for index, event in enumerate(events):
        kind = event[0]
        if kind == "start":
            if current is not None:
                current.closed = True
            current = Sweep(len(sweeps), event[1], event[2], index)
            sweeps.append(current)
        elif current is None or current.closed:
            continue
        elif kind == "point":
            if current.count < RECORD_POINTS:
                current.points.append((event[1], event[2]))
            current.count += 1
        elif kind in ("overrun", "restart"):
            if current.count < RECORD_POINTS:
                current.broken = True
        elif kind == "end":
            current.closed = True
    return sweeps


# SPAN SEQUENCING

WAITING = "waiting"
CAPTURE_0 = "capture 0"
BETWEEN = "between"
CAPTURE_1 = "capture 1"
BUSY = "busy"


class SpanControl:
    """Span sequencing from the front-end events.

    Sweeps are numbered by their start events. A span that reaches the
    transforms stays busy until finish() is called for it.
    """

    def __init__(self, run=True):
        self.run = run
        self.step = WAITING
        self.count = 0
        self.first_sweep = None
        self.sweep = -1
        self.outcomes = []                 # per sweep: skipped, captured or abandoning
        self.spans = []                    # (state-0 sweep, completed)
        self.skipped = 0
        self.abandoned = 0
        self.completed = 0

    def abandon(self):
        self.abandoned += 1
        self.spans.append((self.first_sweep, False))
        self.step = WAITING

    def finish(self):
        assert self.step == BUSY
        self.completed += 1
        self.step = WAITING

    def event(self, event):
        kind = event[0]
        if kind == "start":
            self.sweep += 1
            if self.step in (CAPTURE_0, CAPTURE_1):
                if self.close_sweep():
                    self.outcomes.append("abandoning")
                    return
            self.start(event[1], event[2])
        elif kind == "point":
            if self.step in (CAPTURE_0, CAPTURE_1) and self.count < RECORD_POINTS:
                self.count += 1
        elif kind == "overrun":
            if self.step in (CAPTURE_0, CAPTURE_1) and self.count < RECORD_POINTS:
                self.abandon()
        elif kind == "restart":
            if self.step == BETWEEN or (self.step in (CAPTURE_0, CAPTURE_1)
                                        and self.count < RECORD_POINTS):
                self.abandon()
        elif kind == "end":
            if self.step in (CAPTURE_0, CAPTURE_1):
                self.close_sweep()

    def close_sweep(self):
        """End of a captured sweep. True when it abandoned the span."""
        if self.count < RECORD_POINTS:
            self.abandon()
            return True
        if self.step == CAPTURE_0:
            self.step = BETWEEN
        else:
            self.step = BUSY
            self.spans.append((self.first_sweep, True))
        return False

    def start(self, state, ready):
        if self.step == WAITING and self.run and state == 0 and ready:
            self.step, self.count, self.first_sweep = CAPTURE_0, 0, self.sweep
            self.outcomes.append("captured")
        elif self.step == BETWEEN:
            if state == 1 and ready:
                self.step, self.count = CAPTURE_1, 0
                self.outcomes.append("captured")
            else:
                self.abandon()
                self.outcomes.append("abandoning")
        else:
            self.skipped += 1
            self.outcomes.append("skipped")


def sequence_spans(timed_events, finish_cycles, run=True):
    """Run span control over (cycle, event) pairs.

    finish_cycles[i] is the cycle in which the i-th span to reach the
    transforms sends its last word. Events at that cycle or later see the
    receiver waiting again. Returns the SpanControl with its outcomes.
    """
    control = SpanControl(run)
    finishes = list(finish_cycles)
    for cycle, event in timed_events:
        while control.step == BUSY and finishes and finishes[0] <= cycle:
            finishes.pop(0)
            control.finish()
        control.event(event)
    return control


def candidate_pairs(events):
    """State-0 sweeps whose pair is captured when it finds the receiver waiting."""
    starts = [i for i, event in enumerate(events) if event[0] == "start"]
    pairs = []
    for number, index in enumerate(starts):
        control = SpanControl()
        control.sweep = number - 1
        control.event(events[index])
        if control.step != CAPTURE_0:
            continue
        for event in events[index + 1:]:
            control.event(event)
            if control.step == BUSY or control.spans:
                break
        if control.spans == [(number, True)]:
            pairs.append(number)
    return pairs


# RESULTS OF A PAIR

def pair_result(sweep_0, sweep_1, config):
    """Result words and block exponents of a captured pair."""
    records = list(sweep_0.records()) + list(sweep_1.records())
    responses, exponents = [], []
    for record in records:
        assert len(record) == RECORD_POINTS
        response, exponent = transform_record(
            record, config.twiddle_words, config.taper_words, config.gate_start,
            config.gate_width, config.taper_len)
        responses.append(response)
        exponents.append(exponent)
    return jones_words(responses, exponents), exponents
