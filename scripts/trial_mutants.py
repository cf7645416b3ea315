#!/usr/bin/env python3
"""Trial mutant draws limited to a set of modules, and their survivor files.

  trial_mutants.py draw SET SEED --work DIR     one seed's draw on the patched sources in DIR
  trial_mutants.py table SET --work DIR [--before FILE]   the set's survivor file, on stdout

A draw is the sign-off command's mutants check on the release 1.1 level, with
every module outside the set kept free of mutants. The table lists each
mutant that survived a draw in DIR or that FILE (the set's earlier survivor
file) lists, with the run that catches it in DIR's draws, or the outcome that
tests/mutant/outcomes.csv gives for it (a proof, a reason why no run reaches
it, an argument that no output changes, or why it stays open).
"""
import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

SETS = {
    "eco1": ["adc_input", "cfg_bridge", "ova_rx"],
    "fft": ["fft_engine", "fft_butterfly", "fft_twiddle", "fft_addr"],
    "span": ["span_control"],
    "farrow": ["farrow_resampler", "farrow_step", "farrow_detector"],
    "writer": ["record_writer"],
}
SEEDS = range(1, 8)

# proved: a proof run by a tool; unreached: no run within the bench's time
# reaches it; argued: no output changes by an argument from the RTL, not
# machine-checked; open: none of these, with the reason
KINDS = ("proved", "unreached", "argued", "open")
BASE_CONFIG = Path("signoff/ova_rx_eco1.toml")


def modules_of(design):
    names = []
    for name in design["files"]:
        text = Path(name).read_text()
        names += re.findall(r"^\s*module\s+(\w+)", text, re.M)
    return names


def write_config(set_name, work):
    design = json.loads((work / "design.json").read_text())
    wanted = SETS[set_name]
    modules = modules_of(design)
    missing = [m for m in wanted if m not in modules]
    if missing:
        sys.exit(f"trial_mutants.py: no module {', '.join(missing)} in {work}")
    text = BASE_CONFIG.read_text()
    if "[[mutants.keep]]" in text:
        sys.exit(f"trial_mutants.py: {BASE_CONFIG} already keeps modules")
    lines = [text.rstrip(), "", f"# TRIAL DRAW: mutants only in {', '.join(wanted)}"]
    # The top cannot be kept, so its own logic stays in every draw
    for module in modules:
        if module in wanted or module == design["top"]:
            continue
        lines += ["[[mutants.keep]]", f'module = "{module}"', f'reason = "trial draw on the {set_name} set"', ""]
    config = work / f"trial_{set_name}.toml"
    config.write_text("\n".join(lines) + "\n")
    return config


def draw(args):
    work = Path(args.work)
    config = write_config(args.set, work)
    out = work / f"{args.set}_s{args.seed}"
    command = ["signoff", "run", str(config), "-D", f"eco={work}", "--only", "mutants",
               "--seed", str(args.seed), "--out", str(out), "-j", str(args.jobs)]
    with open(f"{out}.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    table = out / "mutants" / "mutants.csv"
    if not table.is_file():
        sys.exit(f"trial_mutants.py: {command} wrote no {table} (exit {result.returncode})")
    print(f"{args.set} seed {args.seed}: {out}.log")


def clean_change(text):
    # paths of the patched copy become the project's own
    return re.sub(r"^.*?(rtl/\w+\.sv:)", r"\1", text)


def read_draws(work, set_name):
    verdicts = {}
    for seed in SEEDS:
        table = work / f"{set_name}_s{seed}" / "mutants" / "mutants.csv"
        if not table.is_file():
            sys.exit(f"trial_mutants.py: missing {table}")
        with open(table, newline="") as handle:
            for row in csv.DictReader(handle):
                change = clean_change(row["change"])
                verdict = row["verdict"]
                if verdict not in ("caught", "hung", "survived", "equivalent", "set aside"):
                    sys.exit(f"trial_mutants.py: {table}: unknown verdict {verdict!r}")
                verdicts.setdefault(change, []).append((seed, verdict, row["run"]))
    return verdicts


def read_outcomes(path):
    outcomes = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["outcome"] not in KINDS:
                sys.exit(f"trial_mutants.py: {path}: outcome {row['outcome']!r} is not one of {', '.join(KINDS)}")
            if not row["reason"].strip():
                sys.exit(f"trial_mutants.py: {path}: no reason for {row['change']}")
            outcomes[row["change"]] = (row["outcome"], row["reason"])
    return outcomes


def read_before(path):
    changes = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        # outcome | seeds | change, where only the change may hold a bar
        change = line if line.startswith("rtl/") else line.split(" | ", 2)[-1]
        change = change.strip()
        if not re.match(r"rtl/\w+\.sv:\d+: ", change):
            sys.exit(f"trial_mutants.py: {path}: unparsed line {line!r}")
        changes.append(change)
    return changes


def table(args):
    work = Path(args.work)
    now = read_draws(work, args.set)
    before = read_before(args.before) if args.before else []
    outcomes = read_outcomes(args.outcomes)
    survivors = before + sorted(c for c, v in now.items() if any(verdict == "survived" for _, verdict, _ in v))
    survivors = list(dict.fromkeys(survivors))
    print(f"# Survivors of trial mutant draws limited to {', '.join(SETS[args.set])},")
    print("# seeds 1 to 7, on the release 1.1 level with its bench, and what became of")
    print("# each. Written by scripts/trial_mutants.py from the draws and from")
    print("# tests/mutant/outcomes.csv, which gives the proved, unreached, argued and open ones.")
    print("# outcome | seeds that drew it | change")
    counts = {}
    for change in survivors:
        seeds = sorted({s for s, _, _ in now.get(change, [])})
        runs = sorted({r for _, verdict, r in now.get(change, []) if verdict in ("caught", "hung") and r})
        survived = any(verdict == "survived" for _, verdict, _ in now.get(change, []))
        if runs and not survived:
            kind, outcome = "caught", "caught by " + ", ".join(runs)
        elif change in outcomes:
            kind, reason = outcomes[change]
            outcome = f"{kind}: {reason}"
        elif any(verdict == "equivalent" for _, verdict, _ in now.get(change, [])):
            kind, outcome = "proved", "proved: no output changes (the draw's own proof)"
        elif survived:
            kind, outcome = "open", "open: survives"
        else:
            kind, outcome = "open", "open: not drawn again"
        counts[kind] = counts.get(kind, 0) + 1
        print(f"{outcome} | {','.join(map(str, seeds)) or '-'} | {change}")
    summary = ", ".join(f"{counts[k]} {k}" for k in sorted(counts))
    print(f"# {len(survivors)} survivors: {summary}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("draw")
    one.add_argument("set", choices=SETS)
    one.add_argument("seed", type=int)
    one.add_argument("--work", required=True)
    one.add_argument("--jobs", type=int, default=4)
    one.set_defaults(run=draw)
    two = sub.add_parser("table")
    two.add_argument("set", choices=SETS)
    two.add_argument("--work", required=True)
    two.add_argument("--before")
    two.add_argument("--outcomes", default="tests/mutant/outcomes.csv")
    two.set_defaults(run=table)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
