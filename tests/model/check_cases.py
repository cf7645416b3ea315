import filecmp
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
CASES = os.path.join(ROOT, "tests", "cases")


def compare(committed, written):
    """Names of files that differ or exist on one side only."""
    differ = []
    for folder, _, files in os.walk(written):
        relative = os.path.relpath(folder, written)
        for name in files:
            other = os.path.join(committed, relative, name)
            if not os.path.exists(other) or not filecmp.cmp(os.path.join(folder, name), other,
                                                            shallow=False):
                differ.append(os.path.normpath(os.path.join(relative, name)))
    # Folders that the generator does not write hold other tests' inputs
    generated = set(os.listdir(written))
    for folder, _, files in os.walk(committed):
        relative = os.path.relpath(folder, committed)
        top = relative.split(os.sep)[0]
        if relative != "." and top not in generated:
            continue
        for name in files:
            if relative == "." and name not in generated:
                continue
            if not os.path.exists(os.path.join(written, relative, name)):
                differ.append(os.path.normpath(os.path.join(relative, name)))
    return sorted(differ)


def check_cases(committed=CASES):
    assert os.path.isdir(committed), committed
    with tempfile.TemporaryDirectory() as written:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"),
                        "--out", written], check=True, stdout=subprocess.DEVNULL)
        differ = compare(committed, written)
    assert not differ, "out of date: " + ", ".join(differ)


def main():
    check_cases()
    print("tests/cases matches the generator")


if __name__ == "__main__":
    main()
