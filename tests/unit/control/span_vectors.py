import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from ova.receiver import (BETWEEN, BUSY, CAPTURE_0, CAPTURE_1, RECORD_POINTS,  # noqa: E402
                          WAITING, SpanControl)

EVENT_ORDER = ("point", "overrun", "end", "restart", "start")


# FRONT-END EVENT STREAM

class Stream:
    def __init__(self):
        self.cycles = {}

    def add(self, cycle, kind, *values):
        self.cycles.setdefault(cycle, {})[kind] = values

    def has(self, cycle, kind):
        return kind in self.cycles.get(cycle, {})


def point_gap(rng):
    draw = rng.random()
    if draw < 0.4:
        return 1
    if draw < 0.9:
        return 2
    return rng.randint(3, 5)


def sweep_length(rng):
    draw = rng.random()
    if draw < 0.55:
        return RECORD_POINTS + rng.randint(1, 60)
    if draw < 0.7:
        return RECORD_POINTS
    if draw < 0.8:
        return RECORD_POINTS - 1
    if draw < 0.9:
        return rng.randint(RECORD_POINTS - 300, RECORD_POINTS - 2)
    return rng.randint(1, 40)


def random_plan(rng):
    overrun_at = -1
    length = sweep_length(rng)
    if rng.random() < 0.12:
        late = length > RECORD_POINTS and rng.random() < 0.5
        overrun_at = rng.randint(RECORD_POINTS, length) if late else rng.randint(0, length + 30)
    close = rng.random()
    return {
        "gap": rng.choice((0, 1, 2, rng.randint(3, 60))),
        "restart_before": rng.random() < 0.06,
        "overrun_before": rng.random() < 0.04,
        "run_low": rng.randint(1, 3000) if rng.random() < 0.08 else 0,
        "state": None,
        "ready": 0 if rng.random() < 0.1 else 1,
        "length": length,
        "overrun_at": overrun_at,
        "restart_at": rng.randint(0, length + 30) if rng.random() < 0.05 else -1,
        "close": "end" if close < 0.6 else "end start" if close < 0.75
                 else "end restart" if close < 0.85 else "next start",
    }


def directed_plans():
    """Pairs that reach every abandon rule, from a waiting receiver."""
    full = RECORD_POINTS + 5

    def sweep(state, **changes):
        plan = {"gap": 1, "restart_before": False, "overrun_before": False, "run_low": 0,
                "state": state, "ready": 1, "length": full, "overrun_at": -1,
                "restart_at": -1, "close": "end"}
        plan.update(changes)
        return plan

    quiet = 700
    return [
        sweep(0, gap=quiet), sweep(1),
        sweep(0, gap=quiet), sweep(1, ready=0),
        sweep(0, gap=quiet), sweep(0),
        sweep(0, gap=quiet), sweep(1, restart_before=True),
        sweep(0, gap=quiet), sweep(1, close="next start"), sweep(0, gap=0),
        sweep(0, gap=quiet, close="next start"), sweep(1, gap=0),
        sweep(0, gap=quiet, overrun_at=RECORD_POINTS + 2), sweep(1, restart_at=RECORD_POINTS + 1),
        sweep(0, gap=quiet, length=RECORD_POINTS - 1), sweep(1),
        sweep(0, gap=quiet), sweep(1, length=RECORD_POINTS - 1),
        sweep(0, gap=quiet, overrun_at=100), sweep(1),
        sweep(0, gap=quiet), sweep(1, restart_at=RECORD_POINTS - 3),
    ]


def make_stream(rng, sweeps):
    stream = Stream()
    runs = []
    cycle = 10
    state = 1
    plans = directed_plans() + [random_plan(rng) for _ in range(sweeps)]
    for plan in plans:
        cycle += plan["gap"]

        # between sweeps
        if plan["restart_before"]:
            stream.add(cycle, "restart")
            cycle += rng.choice((0, 1, 5))
        if plan["overrun_before"]:
            stream.add(cycle, "overrun")
            cycle += 1
        if plan["run_low"]:
            runs.append((cycle - rng.randint(0, 20), cycle + plan["run_low"]))

        if not stream.has(cycle, "start"):
            if plan["state"] is not None:
                state = plan["state"]
            else:
                state = state if rng.random() < 0.15 else 1 - state
            stream.add(cycle, "start", state, plan["ready"])
        for index in range(plan["length"]):
            cycle += point_gap(rng)
            stream.add(cycle, "point", rng.getrandbits(16), rng.getrandbits(16))
            if index == plan["overrun_at"]:
                stream.add(cycle + rng.choice((0, 1)), "overrun")
            if index == plan["restart_at"]:
                stream.add(cycle + rng.choice((0, 1)), "restart")

        if plan["close"] == "end":
            cycle += rng.choice((0, 1, 2))
            stream.add(cycle, "end")
        elif plan["close"] == "end start":
            cycle += rng.choice((0, 1))
            stream.add(cycle, "end")
            state = state if rng.random() < 0.15 else 1 - state
            stream.add(cycle, "start", state, 0 if rng.random() < 0.07 else 1)
        elif plan["close"] == "end restart":
            cycle += rng.choice((0, 1))
            stream.add(cycle, "end")
            stream.add(cycle, "restart")
    return stream, cycle + 20, runs


# CYCLE REFERENCE

class Reference:
    """Registered outputs of span control around the model's sequencing."""

    def __init__(self, rng, starts):
        self.rng = rng
        self.starts = starts
        self.control = SpanControl()
        self.phase = "wait"            # wait, capture0, between, capture1, transform, jones
        self.job_start = 0
        self.job_record = 0
        self.jones_start = 0
        self.done_at = None            # cycle of the next job_done or jones_done
        self.pending = (0, 0, 0)       # skipped, abandoned, span_done of the last cycle
        self.count = 0
        self.coverage = dict.fromkeys(COVERAGE, 0)

    def phase_of_step(self):
        return {WAITING: "wait", CAPTURE_0: "capture0", BETWEEN: "between",
                CAPTURE_1: "capture1"}.get(self.control.step, self.phase)

    def cycle(self, number, events, run):
        control = self.control
        control.run = bool(run)
        phase = self.phase
        job_done = jones_done = 0

        # engine and Jones unit stand-ins
        if self.done_at == number:
            if phase == "transform":
                job_done = 1
            else:
                jones_done = 1

        capture = phase in ("capture0", "capture1")
        expect = {
            "wr_enable": int(capture),
            "wr_pair": int(phase == "capture1"),
            "wr_count": self.count,
            "job_start": self.job_start,
            "job_record": self.job_record,
            "jones_start": self.jones_start,
            "own_rec_engine": (int(phase in ("transform", "jones")) << 1)
                              | int(phase in ("between", "capture1", "transform", "jones")),
            "own_out_jones": int(phase == "jones"),
            "idle": int(not run and phase == "wait"),
            "busy": int(phase != "wait"),
            "skipped": self.pending[0],
            "abandoned": self.pending[1],
            "span_done": self.pending[2],
            "rec_men": 0,
            "rec_addr": 0,
            "upper": 0,
        }

        if "point" in events and capture and self.count < RECORD_POINTS:
            expect["rec_men"] = 0b1100 if phase == "capture1" else 0b0011
            expect["rec_addr"] = self.count % 1024
            expect["upper"] = self.count // 1024

        # the model, event by event in the cycle's order
        skipped, abandoned, completed = control.skipped, control.abandoned, control.completed
        outcomes = len(control.outcomes)
        if jones_done:
            control.finish()
        for kind in EVENT_ORDER:
            if kind in events:
                control.event((kind,) + tuple(events[kind]))
        new_outcomes = control.outcomes[outcomes:]
        captured = "captured" in new_outcomes
        expect["wr_clear"] = int(captured)
        expect["cfg_capture"] = int(captured and control.step == CAPTURE_0)
        self.count = control.count
        self.pending = (control.skipped - skipped, control.abandoned - abandoned,
                        control.completed - completed)
        self.cover(phase, events, run, jones_done, captured)

        # registered state and pulses for the next cycle
        self.job_start = 0
        self.jones_start = 0
        if control.step == BUSY and phase not in ("transform", "jones"):
            self.phase = "transform"
            self.job_start = 1
            self.job_record = 0
            self.done_at = number + 1 + self.rng.randint(1, 40)
        elif job_done:
            if self.job_record == 3:
                self.phase = "jones"
                self.jones_start = 1
                self.done_at = number + 1 + self.rng.randint(1, 80)
                # now and then the last result meets the next start
                later = [c for c in self.starts if number + 2 < c < number + 4000]
                if later and self.rng.random() < 0.5:
                    self.done_at = later[0]
            else:
                self.job_start = 1
                self.job_record += 1
                self.done_at = number + 1 + self.rng.randint(1, 40)
        elif control.step != BUSY:
            self.phase = self.phase_of_step()

        return job_done, jones_done, expect

    def cover(self, phase, events, run, jones_done, captured):
        skipped, abandoned = self.pending[0], self.pending[1]
        start = events.get("start")
        capture = phase in ("capture0", "capture1")
        seen = {
            "short sweep ends capture 0": phase == "capture0" and "end" in events and abandoned,
            "short sweep ends capture 1": phase == "capture1" and "end" in events and abandoned,
            "overrun in a capture": capture and "overrun" in events and abandoned,
            "restart in a capture": capture and "restart" in events and abandoned,
            "restart between sweeps": phase == "between" and "restart" in events and abandoned,
            "second sweep with state 0": phase == "between" and start and start[0] == 0 and abandoned,
            "second sweep not ready": phase == "between" and start and start[1] == 0 and abandoned,
            "start closes capture 0": phase == "capture0" and start and "end" not in events and captured,
            "start closes capture 1": phase == "capture1" and start and "end" not in events and skipped,
            "end and start in one cycle": "end" in events and start and captured,
            "start while busy": phase in ("transform", "jones") and start and skipped,
            "start with RUN low": phase == "wait" and start and not run and skipped,
            "start not ready": phase == "wait" and start and start[1] == 0 and run and skipped,
            "start in the cycle of the last result": jones_done and start,
            "overrun after a full record": capture and "overrun" in events and not abandoned
                                          and self.count == RECORD_POINTS,
        }
        for name, hit in seen.items():
            if hit:
                self.coverage[name] += 1


COVERAGE = ("short sweep ends capture 0", "short sweep ends capture 1", "overrun in a capture",
            "restart in a capture", "restart between sweeps", "second sweep with state 0",
            "second sweep not ready", "start closes capture 0", "start closes capture 1",
            "end and start in one cycle", "start while busy", "start with RUN low",
            "start not ready", "start in the cycle of the last result",
            "overrun after a full record")


# VECTOR FILE

FIELDS = ("wr_enable", "wr_pair", "wr_clear", "wr_count", "job_start", "job_record",
          "jones_start", "cfg_capture", "own_rec_engine", "own_out_jones", "idle", "busy",
          "skipped", "abandoned", "span_done", "rec_men", "rec_addr", "upper")


def write_vectors(path, seed, sweeps):
    rng = random.Random(seed)
    stream, cycles, runs = make_stream(rng, sweeps)
    starts = sorted(c for c, events in stream.cycles.items() if "start" in events)
    reference = Reference(random.Random(seed + 1), starts)
    totals = {"skipped": 0, "abandoned": 0, "span_done": 0}
    with open(path, "w") as out:
        for number in range(cycles):
            events = stream.cycles.get(number, {})
            run = int(not any(low <= number < high for low, high in runs))
            job_done, jones_done, expect = reference.cycle(number, events, run)
            point = events.get("point", (0, 0))
            start = events.get("start", (0, 0))
            inputs = (run, int("point" in events), point[0], point[1], int("overrun" in events),
                      int("end" in events), int("restart" in events), int("start" in events),
                      start[0], start[1], job_done, jones_done)
            out.write(" ".join("%x" % value for value in inputs + tuple(expect[f] for f in FIELDS)))
            out.write("\n")
            for name in totals:
                totals[name] += expect[name]
    control = reference.control
    print("%d cycles, %d sweeps: %d skipped, %d abandoned, %d completed"
          % (cycles, len(control.outcomes), control.skipped, control.abandoned, control.completed))
    for name, hits in reference.coverage.items():
        print("  %-40s %d" % (name, hits))
    return totals, reference.coverage


def main():
    parser = argparse.ArgumentParser(description="Cycle vectors for span_tb from the model's span sequencing.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweeps", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    totals, coverage = write_vectors(args.out, args.seed, args.sweeps)
    missing = [name for name, hits in coverage.items() if hits == 0]
    if min(totals.values()) == 0 or missing:
        sys.exit("vectors miss: %s" % ", ".join(missing or totals))


if __name__ == "__main__":
    main()
