from .fixed import round_n, sat, wrap

HILBERT_TAPS = ((1, 2567), (3, 752), (5, 344), (7, 157), (9, 62), (11, 23))
HILBERT_REACH = 11
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
STOP_CYCLES = 64
READY_WORDS = 16
POINTS_PER_WORD = 2


def field(value, low, bits):
    return wrap(value >> low, bits)


def quadrature(aux, w):
    """Hilbert filter output Y0 of word w, zero outside the stream."""

    def sample(i):
        return aux[i] if 0 <= i < len(aux) else 0

    qsum = sum(h * (sample(w - n) - sample(w + n)) for n, h in HILBERT_TAPS)
    return sat(round_n(qsum, 9), 20)


def cordic_phase(x0, y0):
    """Angle of (x0, y0) in turns with 16 fraction bits."""
    if x0 < 0:
        x, y, z = -x0, -y0, 0x8000
    else:
        x, y, z = x0, y0, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = wrap(x + (y >> i), 20), wrap(y - (x >> i), 20), z + angle
        else:
            x, y, z = wrap(x - (y >> i), 20), wrap(y + (x >> i), 20), z - angle
    return z & 0xFFFF


def farrow(s0, s1, s2, s3, mu):
    """Twice the cubic Lagrange value mu / 2**16 of a word after s1."""
    c3 = -s0 + 3 * s1 - 3 * s2 + s3
    c2 = 3 * s0 - 6 * s1 + 3 * s2
    c1 = -2 * s0 - 3 * s1 + 6 * s2 - s3
    c0 = 6 * s1
    t3 = (c3 * mu) >> 16
    t2 = ((t3 + c2) * mu) >> 16
    t1 = ((t2 + c1) * mu) >> 16
    return sat(((t1 + c0) * 21845) >> 16, 16)


class Word:
    """One accepted ADC word and the markers that act on it."""

    def __init__(self, line, cycle, tdata, restart, since_restart):
        self.line = line
        self.cycle = cycle
        self.aux = field(tdata, 0, 14)
        self.det_x = field(tdata, 16, 14)
        self.det_y = field(tdata, 32, 14)
        self.restart = restart
        self.since_restart = since_restart
        self.ready = since_restart >= READY_WORDS
        self.first = False
        self.state = 0
        self.last = False


class FrontEnd:
    """Event stream of the front end for a list of (gap, tdata, tuser, tlast).

    check_lag sets which input gap decides how many cycles the grid
    crossings of word w are checked: the gap between words w + lag and
    w + lag + 1. The cases are built so that the answer does not depend on it.
    """

    def __init__(self, grid_step, grid_start, check_lag=HILBERT_REACH):
        self.grid_step = wrap(grid_step, 32)
        self.grid_start = wrap(grid_start, 32)
        self.check_lag = check_lag

    # ADC INPUT

    def accept(self, words):
        accepted = []
        dropped = 0
        cycle = 0
        last_accepted = None
        since_restart = 0
        pending_state = None
        for line, (gap, tdata, tuser, tlast) in enumerate(words):
            cycle += gap
            if last_accepted is not None and cycle == last_accepted + 1:
                dropped += 1
                if tlast and accepted:
                    accepted[-1].last = True
                if tuser & 1:
                    pending_state = (tuser >> 1) & 1
                continue
            restart = last_accepted is not None and cycle - last_accepted - 1 >= STOP_CYCLES
            if restart:
                since_restart = 0
            word = Word(line, cycle, tdata, restart, since_restart)
            if tuser & 1:
                word.first, word.state = True, (tuser >> 1) & 1
            elif pending_state is not None:
                word.first, word.state = True, pending_state
            pending_state = None
            word.last = bool(tlast)
            accepted.append(word)
            last_accepted = cycle
            since_restart += 1
        return accepted, dropped

    # PHASE TRACKER

    def check_cycles(self, w):
        later = w + self.check_lag
        if later + 1 >= len(self.accepted):
            return STOP_CYCLES
        gap = self.accepted[later + 1].cycle - self.accepted[later].cycle
        return min(gap, STOP_CYCLES)

    def run(self, words):
        self.accepted, dropped = self.accept(words)
        aux = [word.aux for word in self.accepted]
        self.phase = [cordic_phase(x * 8, quadrature(aux, w)) for w, x in enumerate(aux)]
        self.accumulated = []
        self.events = []
        self.event_words = []
        self.lost_words = []

        def emit(w, *event):
            self.events.append(event)
            self.event_words.append(w)

        # The first word whose phase takes a word from after a stop gives a
        # restart ahead of its own events. Restart words in the first 11
        # words after a reset mark words before word 0, so theirs come first.
        # Right after a restart word that is no first word, both restarts
        # fall in one cycle and give one event.
        stopped = [0] * len(self.accepted)
        for r, word in enumerate(self.accepted):
            if word.restart:
                stopped[max(r - HILBERT_REACH, 0)] += 1
        for w in range(1, len(self.accepted)):
            previous = self.accepted[w - 1]
            if stopped[w] and previous.restart and not previous.first:
                stopped[w] -= 1

        accumulated = 0
        grid = 0
        previous_phase = 0
        open_sweep = False
        for w, word in enumerate(self.accepted):
            phi = self.phase[w]
            for _ in range(stopped[w]):
                emit(w, "restart")
            if word.first:
                if word.restart:
                    emit(w, "restart")
                emit(w, "start", word.state, word.ready)
                open_sweep = True
                accumulated = phi
                grid = self.grid_start
            else:
                before = accumulated
                accumulated = wrap(accumulated + wrap(phi - previous_phase, 16), 32)
                # Crossings outside an open sweep move the grid but make no
                # event. No case loses a point there.
                issued = 0
                for _ in range(self.check_cycles(w)):
                    if not accumulated > grid:
                        break
                    if grid >= before and issued < POINTS_PER_WORD:
                        issued += 1
                        if open_sweep:
                            emit(w, "point",
                                 *self.resample(w, grid - before, accumulated - before))
                    elif open_sweep:
                        emit(w, "overrun")
                    else:
                        self.lost_words.append(w)
                    grid = wrap(grid + self.grid_step, 32)
                if word.last and open_sweep:
                    emit(w, "end")
                    open_sweep = False
                if word.restart:
                    emit(w, "restart")
            previous_phase = phi
            self.accumulated.append(accumulated)

        self.event_lines = [self.accepted[w].line for w in self.event_words]
        self.event_cycles = [self.accepted[w].cycle for w in self.event_words]
        return self.events, dropped

    # FARROW RESAMPLER

    def resample(self, w, num, den):
        assert 0 <= num < den < 1 << 15
        mu = (num << 16) // den

        def samples(name):
            values = []
            for i in range(w - 2, w + 2):
                values.append(getattr(self.accepted[i], name)
                              if 0 <= i < len(self.accepted) else 0)
            return values

        return farrow(*samples("det_x"), mu), farrow(*samples("det_y"), mu)
