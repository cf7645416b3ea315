#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tests/mutant/prove_g114_span.sh PATCH TASK OUT_DIR" >&2
    exit 2
fi
patch_file=$1
task=$2
out_dir=$3

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source=${GRADE_SRC:-$root/build/g114/src}/rtl/span_control.sv

for tool in patch sby yosys yosys-abc; do
    if ! command -v "$tool" > /dev/null; then
        echo "mutant-proof: $tool not found" >&2
        exit 2
    fi
done
for needed in "$patch_file" "$source" "$here/g114_span.sby" "$here/g114_span_miter.sv"; do
    if [ ! -f "$needed" ]; then
        echo "mutant-proof: missing $needed (make grade-source builds the grade's sources)" >&2
        exit 2
    fi
done

# MUTANT
name=$(basename "$patch_file" .patch)
work=$out_dir/$name
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

status=0
message=$(patch --fuzz=0 --reject-file=- --output="$work/span_control_mutated.sv" \
    "$source" "$patch_file" 2>&1) || status=$?
if [ $status -ne 0 ] || grep -q 'Hunk #' <<< "$message"; then
    echo "$message" >&2
    echo "mutant-proof: $patch_file does not apply exactly to $source" >&2
    exit 2
fi
if cmp -s "$source" "$work/span_control_mutated.sv"; then
    echo "mutant-proof: $patch_file changes nothing" >&2
    exit 2
fi

# Renamed so that both versions can sit in one miter
sed 's/^module span_control (/module span_control_mutant (/' "$work/span_control_mutated.sv" \
    > "$work/span_control_mutant.sv"
if [ "$(grep -c '^module span_control_mutant (' "$work/span_control_mutant.sv")" -ne 1 ]; then
    echo "mutant-proof: no module span_control to rename in $source" >&2
    exit 2
fi

# JOB
{
    cat "$here/g114_span.sby"
    echo
    echo "[files]"
    echo "$source"
    echo "span_control_mutant.sv $work/span_control_mutant.sv"
    echo "$here/g114_span_miter.sv"
} > "$work/g114_span.sby"

# PROOF
# Anything but PASS fails: a counterexample, an undecided proof, a time-out
# or an error.
status=0
(cd "$work" && timeout 1200 sby -f g114_span.sby "$task") > "$work/$task.log" 2>&1 || status=$?
result=$(cut -d' ' -f1 "$work/g114_span_$task/status" 2>/dev/null || echo NONE)
grep -E 'summary:|DONE' "$work/$task.log" | sed 's/^SBY *[0-9:]* //' || true
if [ $status -ne 0 ] || [ "$result" != PASS ]; then
    echo "mutant-proof: FAIL $name in $task ($result, exit $status), see $work/$task.log" >&2
    exit 1
fi
echo "mutant-proof: PASS $name ($task)"
