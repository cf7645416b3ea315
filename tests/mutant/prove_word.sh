#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: tests/mutant/prove_word.sh PATCH OUT_DIR [TASK ..]" >&2
    exit 2
fi
patch_file=$1
out_dir=$2
shift 2
tasks=("$@")
if [ ${#tasks[@]} -eq 0 ]; then
    tasks=(input hilbert grid resampler)
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
target=rtl/adc_input.sv
sources=(clock_gate adc_input tracker_hilbert tracker_cordic tracker_grid tracker_divider
         phase_tracker farrow_step farrow_detector farrow_resampler)

for tool in patch sby yosys yosys-smtbmc z3; do
    if ! command -v "$tool" > /dev/null; then
        echo "word-proof: $tool not found" >&2
        exit 2
    fi
done
for needed in "$patch_file" "$here/front_word.sby" "$here/front_word_miter.sv" "$here/front_end_miter.sv"; do
    if [ ! -f "$needed" ]; then
        echo "word-proof: missing $needed" >&2
        exit 2
    fi
done

# MUTANT
# The patch must apply exactly, so a changed RTL file stops the job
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
    echo "word-proof: $patch_file does not apply exactly to $target" >&2
    exit 2
fi
if cmp -s "$root/$target" "$work/adc_input_mutated.sv"; then
    echo "word-proof: $patch_file changes nothing" >&2
    exit 2
fi
sed 's/^module adc_input #/module adc_input_mutant #/' "$work/adc_input_mutated.sv" > "$work/adc_input_mutant.sv"
if ! grep -q '^module adc_input_mutant #' "$work/adc_input_mutant.sv"; then
    echo "word-proof: no adc_input module in the mutated copy" >&2
    exit 2
fi

# PROOF FILE
{
    cat "$here/front_word.sby"
    echo
    echo "[files]"
    for source in "${sources[@]}"; do echo "$root/rtl/$source.sv"; done
    echo "adc_input_mutant.sv $work/adc_input_mutant.sv"
    echo "$here/front_end_miter.sv"
    echo "$here/front_word_miter.sv"
} > "$work/front_word.sby"

# TASKS
# Each task must end in PASS; a time-out or an undecided proof fails the job
failed=0
for task in "${tasks[@]}"; do
    (cd "$work" && timeout 1800 sby -f front_word.sby "$task" > "$task.log" 2>&1) || true
    result=$(cat "$work/front_word_$task/status" 2>/dev/null || echo "NO RESULT")
    echo "word-proof: $name $task: $result"
    case $result in
        PASS*) ;;
        *) failed=1 ;;
    esac
done
exit $failed
