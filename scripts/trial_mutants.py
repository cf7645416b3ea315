#!/usr/bin/env python3
"""Trial mutant draws limited to a set of modules, and their survivor files.

  trial_mutants.py source --work DIR [--level L]                 copy the level's sources into DIR
  trial_mutants.py draw SET SEED --work DIR [--level L] [--extra FILE]   one seed's draw on the copy in DIR
  trial_mutants.py table SET --work DIR [--level L] [--before FILE]      the set's survivor file, on stdout

A draw is the sign-off command's mutants check on one level (release 1.1
unless --level names another), with every module outside the set kept free
of mutants. The table lists each mutant that survived a draw in DIR or that
FILE (the set's earlier survivor file) lists, with the run that catches it in
DIR's draws, or the outcome that tests/mutant/outcomes.csv gives for it (a
proof, a reason why no run reaches it, an argument that no output changes,
or why it stays open). On a level built from release 1.1, a survivor that
release 1.1's survivor files list keeps the outcome given there, unless
outcomes.csv has a row of the level's own for it.
"""
import argparse
import csv
import filecmp
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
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
KINDS = ("caught", "proved", "unreached", "argued", "open")
BASE_CONFIG = Path("signoff/ova_rx_eco1.toml")

# LEVELS
# A level's own rows in outcomes.csv start the change with its name and a
# space ("g114 rtl/..."), so that release 1.1's rows of the same text keep
# their meaning there.
LEVELS = {
    "eco1": {
        "config": BASE_CONFIG,
        "var": "eco",
        "design": Path("build/eco1/design.json"),
        "sources": [Path("build/eco1/src")],
        "prefix": "",
        "header": "on the release 1.1 level with its bench",
        "release": None,
    },
    "g114": {
        "config": Path("signoff/ova_rx_g114.toml"),
        "var": "grade",
        "design": Path("build/g114/design.json"),
        # the bench entry stays release 1.1's, and the grade's copy holds it unchanged
        "sources": [Path("build/g114/src"), Path("build/eco1/src")],
        "prefix": "g114_",
        "header": "on the speed grade 114 level with its benches",
        "alone": "on the speed grade 114 level with its main bench alone",
        "release": "eco1",
    },
}


def modules_of(design):
    names = []
    for name in design["files"]:
        text = Path(name).read_text()
        names += re.findall(r"^\s*module\s+(\w+)", text, re.M)
    return names


# SOURCES
def source(args):
    level = LEVELS[args.level]
    work = Path(args.work)
    copy = work / "src"
    origin = level["sources"][0]
    if not level["design"].is_file():
        sys.exit(f"trial_mutants.py: no {level['design']}; build the level's sources first")
    design = json.loads(level["design"].read_text())

    # A file of another folder must have an unchanged copy, and so must
    # the files beside it, which it may include
    def moved(name):
        for root in level["sources"]:
            if Path(name).is_relative_to(root):
                path = copy / Path(name).relative_to(root)
                if not path.is_file():
                    sys.exit(f"trial_mutants.py: {name} has no copy {path}")
                folder = Path(name).parent
                beside = [entry.name for entry in folder.iterdir() if entry.is_file()]
                _, differ, failed = filecmp.cmpfiles(folder, path.parent, beside, shallow=False)
                if differ or failed:
                    sys.exit(f"trial_mutants.py: {', '.join(differ + failed)} in {folder} differ from the copy")
                return str(path)
        return name

    if copy.exists():
        shutil.rmtree(copy)
    work.mkdir(parents=True, exist_ok=True)
    shutil.copytree(origin, copy, ignore=shutil.ignore_patterns("__pycache__"))
    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    (work / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.level} sources: {copy}")


# DRAWS
def write_config(set_name, work, level=LEVELS["eco1"], extra=None):
    design = json.loads((work / "design.json").read_text())
    wanted = SETS[set_name]
    modules = modules_of(design)
    missing = [m for m in wanted if m not in modules]
    if missing:
        sys.exit(f"trial_mutants.py: no module {', '.join(missing)} in {work}")
    base = level["config"]
    text = base.read_text()
    if "[[mutants.keep]]" in text:
        sys.exit(f"trial_mutants.py: {base} already keeps modules")
    lines = [text.rstrip(), ""]
    if extra:
        added = Path(extra).read_text()
        if "[[extra_bench]]" in text:
            sys.exit(f"trial_mutants.py: {base} has its own [[extra_bench]]; drop --extra")
        if "[[extra_bench]]" not in added:
            sys.exit(f"trial_mutants.py: {extra} holds no [[extra_bench]]")
        lines += [f"# ADDED BENCH FROM {extra}", added.rstrip(), ""]
    lines += [f"# TRIAL DRAW: mutants only in {', '.join(wanted)}"]
    # The top cannot be kept, so its own logic stays in every draw
    for module in modules:
        if module in wanted or module == design["top"]:
            continue
        lines += ["[[mutants.keep]]", f'module = "{module}"', f'reason = "trial draw on the {set_name} set"', ""]
    config = work / f"trial_{set_name}.toml"
    config.write_text("\n".join(lines) + "\n")
    return config


def draw(args):
    level = LEVELS[args.level]
    work = Path(args.work)
    config = write_config(args.set, work, level, args.extra)
    out = work / f"{args.set}_s{args.seed}"
    command = ["signoff", "run", str(config), "-D", f"{level['var']}={work}", "--only", "mutants",
               "--seed", str(args.seed), "--out", str(out), "-j", str(args.jobs)]
    with open(f"{out}.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    table = out / "mutants" / "mutants.csv"
    if not table.is_file():
        sys.exit(f"trial_mutants.py: {command} wrote no {table} (exit {result.returncode})")
    # The drawn configuration and the benches' sources stay with the draw,
    # so that the table can tell draws on other benches apart
    shutil.copy(config, out / "trial.toml")
    (out / "bench.sha").write_text(bench_digest(config, work))
    print(f"{args.set} seed {args.seed}: {out}.log")


def bench_digest(config, work):
    design = json.loads((work / "design.json").read_text())
    names = design["bench"]["files"] + design["bench"]["inc"]
    names += [str(Path(name).parent) for name in design["bench"]["files"]]
    for bench in tomllib.loads(config.read_text()).get("extra_bench", []):
        names += bench.get("files", []) + bench.get("inc", [])
        names += [str(Path(name).parent) for name in bench.get("files", [])]
    files = set()
    for name in names:
        path = Path(name)
        if path.is_dir():
            files.update(entry for entry in path.iterdir() if entry.suffix in (".sv", ".svh", ".v", ".vh"))
        elif path.is_file():
            files.add(path)
        else:
            sys.exit(f"trial_mutants.py: no bench source {path}")
    return "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n" for path in sorted(files))


# TABLES
def clean_change(text):
    # paths of the patched copy become the project's own
    return re.sub(r"^.*?(rtl/\w+\.sv:)", r"\1", text)


def without_line(change):
    return re.sub(r"^(rtl/\w+\.sv):\d+: ", r"\1: ", change)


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


def bench_count(work, set_name):
    benches = set()
    for seed in SEEDS:
        config = work / f"{set_name}_s{seed}" / "trial.toml"
        digest = work / f"{set_name}_s{seed}" / "bench.sha"
        if not config.is_file() or not digest.is_file():
            sys.exit(f"trial_mutants.py: {config.parent} holds no trial.toml or bench.sha")
        count = 1 + len(tomllib.loads(config.read_text()).get("extra_bench", []))
        benches.add((count, digest.read_text()))
    if len(benches) != 1:
        sys.exit(f"trial_mutants.py: the draws of {set_name} in {work} ran on different benches")
    return benches.pop()[0]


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


def read_release(level_name, set_name):
    """Outcomes in the release's survivor files, by change without its line."""
    release = LEVELS[level_name]
    files = [f"{set_name}_trial_survivors.txt"] + [f"{name}_trial_survivors.txt" for name in SETS if name != set_name]
    outcomes = {}
    for name in files:
        path = Path("tests/mutant") / (release["prefix"] + name)
        if not path.is_file():
            sys.exit(f"trial_mutants.py: missing {path}")
        listed = {}
        for line in path.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split(" | ", 2)
            if len(parts) != 3 or not re.match(r"rtl/\w+\.sv:\d+: ", parts[2]):
                sys.exit(f"trial_mutants.py: {path}: unparsed line {line!r}")
            key = without_line(parts[2].strip())
            # Two lines of one file that differ only in the line number
            # cannot be told apart on a level whose lines moved
            if listed.get(key, parts[0].strip()) != parts[0].strip():
                sys.exit(f"trial_mutants.py: {path}: two outcomes for {key!r}")
            listed[key] = parts[0].strip()
        # the set's own file first, then the first other that lists it
        for key, outcome in listed.items():
            outcomes.setdefault(key, outcome)
    return outcomes


def table(args):
    level = LEVELS[args.level]
    work = Path(args.work)
    now = read_draws(work, args.set)
    before = read_before(args.before) if args.before else []
    outcomes = read_outcomes(args.outcomes)
    if level["release"]:
        level_table(args, level, work, now, before, outcomes)
        return
    survivors = before + sorted(c for c, v in now.items() if any(verdict == "survived" for _, verdict, _ in v))
    survivors = list(dict.fromkeys(survivors))
    print(f"# Survivors of trial mutant draws limited to {', '.join(SETS[args.set])},")
    print(f"# seeds 1 to 7, {level['header']}, and what became of")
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


def level_table(args, level, work, now, before, outcomes):
    release = read_release(level["release"], args.set)
    header = level["header"] if bench_count(work, args.set) > 1 else level["alone"]
    survived = {c for c, v in now.items() if any(verdict == "survived" for _, verdict, _ in v)}
    again = {c for c in now if without_line(c) in release}
    survivors = list(dict.fromkeys(before + sorted(survived | again)))
    print(f"# Survivors of trial mutant draws limited to {', '.join(SETS[args.set])},")
    print(f"# seeds 1 to 7, {header}, and what became of")
    print("# each. Written by scripts/trial_mutants.py from the draws and from")
    print("# tests/mutant/outcomes.csv, which gives the proved, unreached, argued and open ones,")
    print("# and those caught by a check that the draws do not run.")
    print("# Release 1.1's survivors that these draws drew again are listed too, with the")
    print("# outcome that release 1.1's survivor files give, marked (release 1.1), or")
    print(f"# marked ({args.level}) where these draws or a {args.level} row of outcomes.csv give")
    print("# another. Unmarked ones are new.")
    print("# outcome | seeds that drew it | change")
    counts = {}
    new = 0
    for change in survivors:
        verdicts = [verdict for _, verdict, _ in now.get(change, [])]
        seeds = sorted({s for s, _, _ in now.get(change, [])})
        runs = sorted({r for _, verdict, r in now.get(change, []) if verdict in ("caught", "hung") and r})
        earlier = release.get(without_line(change))
        own = f"{args.level} {change}"
        mark = f" ({args.level})" if earlier else ""
        if runs and "survived" not in verdicts:
            kind, outcome = "caught", "caught by " + ", ".join(runs)
        elif own in outcomes:
            kind, reason = outcomes[own]
            outcome = f"{kind}: {reason}"
        elif "equivalent" in verdicts and "survived" not in verdicts:
            kind, outcome = "proved", "proved: no output changes (the draw's own proof)"
        elif earlier and earlier.split(":", 1)[0] in KINDS:
            kind, outcome = earlier.split(":", 1)[0], earlier
            mark = " (release 1.1)"
        elif earlier and "survived" in verdicts:
            kind, outcome = "open", f"open: survives, where release 1.1's draws give {earlier!r}"
        elif "survived" in verdicts:
            kind, outcome = "open", "open: survives"
        else:
            kind, outcome = "open", "open: not drawn again"
        if outcome == earlier:
            mark = " (release 1.1)"
        counts[kind] = counts.get(kind, 0) + 1
        new += 0 if earlier else 1
        print(f"{outcome}{mark} | {','.join(map(str, seeds)) or '-'} | {change}")
    summary = ", ".join(f"{counts[k]} {k}" for k in sorted(counts))
    print(f"# {len(survivors)} survivors: {summary}")
    print(f"# {new} new, {len(survivors) - new} of release 1.1's")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    zero = sub.add_parser("source")
    zero.add_argument("--work", required=True)
    zero.add_argument("--level", choices=LEVELS, default="eco1")
    zero.set_defaults(run=source)
    one = sub.add_parser("draw")
    one.add_argument("set", choices=SETS)
    one.add_argument("seed", type=int)
    one.add_argument("--work", required=True)
    one.add_argument("--jobs", type=int, default=4)
    one.add_argument("--level", choices=LEVELS, default="eco1")
    one.add_argument("--extra", help="a file of [[extra_bench]] entries added to the drawn configuration")
    one.set_defaults(run=draw)
    two = sub.add_parser("table")
    two.add_argument("set", choices=SETS)
    two.add_argument("--work", required=True)
    two.add_argument("--before")
    two.add_argument("--outcomes", default="tests/mutant/outcomes.csv")
    two.add_argument("--level", choices=LEVELS, default="eco1")
    two.set_defaults(run=table)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
