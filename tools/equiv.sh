#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: tools/equiv.sh NETLIST OUT_DIR TOP FILE_LIST" >&2
    exit 2
fi
netlist=$1
out_dir=$2
top=$3
file_list=$4

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
hints=${EQUIV_HINTS:-build/synth/stages}
tools=$(dirname "$0")
scripts=$tools/../scripts

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 1024x32 256x32 256x16; do
    libraries+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

for needed in "$netlist" "$file_list" "$hints"; do
    if [ ! -e "$needed" ]; then
        echo "equiv: missing $needed" >&2
        exit 2
    fi
done

# The checker refuses paths through links and inputs beside its job,
# so it runs in the resolved folder with its inputs one level down
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log" "$work/job.yaml"
mkdir -p "$work/in"
hints=$(realpath "$hints")

# REFERENCE
mapfile -t sources < "$file_list"
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done
$SYNTH ref --top "$top" "${lib_words[@]}" --remove-port scan_out \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${sources[@]}" \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log" >&2; exit 2; }

# CANDIDATE
python3 "$scripts/drop_output.py" "$netlist" "$work/in/netlist.v" "$top" scan_out

# An x in the reference may take any value only where the findings say the
# RTL leaves one open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

# JOB
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET_S@|$budget|" \
    "$tools/equiv.yaml.in" > "$work/job.yaml"
if grep -q '@[A-Z_]*@' "$work/job.yaml"; then
    echo "equiv: unfilled field in $work/job.yaml" >&2
    exit 2
fi

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 an undecided point or budget
status=0
(cd "$work" && timeout $((budget + 300)) $EQUIV --config job.yaml) > "$work/equiv.out" 2>&1 || status=$?
tail -15 "$work/equiv.out"
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (checker exit $status), see $work/equiv.out" >&2
    exit 1
fi
echo "equiv: PASS $netlist (golden_x $golden_x)"
