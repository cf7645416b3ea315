#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tests/mutant/prove.sh PATCH OUT_DIR [TASK ..]" >&2
    exit 2
fi
patch_file=$1
out_dir=$2
shift 2
tasks=("$@")
if [ ${#tasks[@]} -eq 0 ]; then
    tasks=(input pipeline control)
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
target=rtl/adc_input.sv
sources=(clock_gate adc_input tracker_hilbert tracker_cordic tracker_grid tracker_divider
         phase_tracker farrow_step farrow_detector farrow_resampler span_control)

for tool in patch sby yosys yosys-smtbmc z3; do
    if ! command -v "$tool" > /dev/null; then
        echo "mutant-proof: $tool not found" >&2
        exit 2
    fi
done
for needed in "$patch_file" "$here/front_end.sby" "$here/front_end_miter.sv"; do
    if [ ! -f "$needed" ]; then
        echo "mutant-proof: missing $needed" >&2
        exit 2
    fi
done

# MUTANT
# The patch has to apply exactly where it says, so a changed RTL file stops
# the job instead of moving the mutation
if ! grep -qx "+++ b/$target" "$patch_file"; then
    echo "mutant-proof: $patch_file does not change $target" >&2
    exit 2
fi
name=$(basename "$patch_file" .patch)
work=$out_dir/$name
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

status=0
message=$(patch --fuzz=0 --reject-file=- --output="$work/adc_input_mutated.sv" \
    "$root/$target" "$patch_file" 2>&1) || status=$?
if [ $status -ne 0 ] || grep -q 'Hunk #' <<< "$message"; then
    echo "$message" >&2
    echo "mutant-proof: $patch_file does not apply exactly to $target" >&2
    exit 2
fi
if cmp -s "$root/$target" "$work/adc_input_mutated.sv"; then
    echo "mutant-proof: $patch_file changes nothing" >&2
    exit 2
fi

# Renamed so that both versions can sit in one miter
sed 's/^module adc_input #/module adc_input_mutant #/' "$work/adc_input_mutated.sv" \
    > "$work/adc_input_mutant.sv"
if [ "$(grep -c '^module adc_input_mutant #' "$work/adc_input_mutant.sv")" -ne 1 ]; then
    echo "mutant-proof: no module adc_input to rename in $target" >&2
    exit 2
fi
diff -u "$root/$target" "$work/adc_input_mutated.sv" > "$work/applied.diff" || true

# JOB
{
    cat "$here/front_end.sby"
    echo
    echo "[files]"
    for source in "${sources[@]}"; do
        echo "$root/rtl/$source.sv"
    done
    echo "adc_input_mutant.sv $work/adc_input_mutant.sv"
    echo "$here/front_end_miter.sv"
} > "$work/front_end.sby"

# PROOFS
# The input stage goes first because it is the only proof that the mutant
# enters. Anything but PASS fails the job: a counterexample, an induction
# that does not close (UNKNOWN), a time-out or an error.
for task in "${tasks[@]}"; do
    status=0
    (cd "$work" && timeout 1200 sby -f front_end.sby "$task") > "$work/$task.log" 2>&1 || status=$?
    result=$(cut -d' ' -f1 "$work/front_end_$task/status" 2>/dev/null || echo NONE)
    grep -E 'summary:|DONE' "$work/$task.log" | sed 's/^SBY *[0-9:]* //' || true
    if [ $status -ne 0 ] || [ "$result" != PASS ]; then
        echo "mutant-proof: FAIL $name in $task ($result, exit $status), see $work/$task.log" >&2
        exit 1
    fi
done
echo "mutant-proof: PASS $name (${tasks[*]})"
