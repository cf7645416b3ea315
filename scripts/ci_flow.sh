#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

prefix=${PNR_PREFIX:-build/pnr_}
threads=${PNR_THREADS:-4}
make=${MAKE:-make}
logs=build/ci_flow
mkdir -p "$logs"
make_words=(--no-print-directory "PNR_PREFIX=$prefix" "PNR_THREADS=$threads")
timings=()
started=$SECONDS

# Each part writes its own log; the first that fails stops the run
part() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci-flow: $name"
    if ! "$@" > "$logs/$name.log" 2>&1; then
        tail -n 40 "$logs/$name.log"
        echo "ci-flow: FAILED in $name after $((SECONDS - start)) s (log $logs/$name.log)"
        exit 1
    fi
    timings+=("$name $((SECONDS - start))")
}

# An early sign-off passes only with exit 0 and SIGNOFF PARTIAL as its verdict
signoff_early() {
    local config=$1 def=$2 out=$3 status=0 verdict
    local console
    console=$logs/$(basename "$out").out
    signoff run "$config" --early "$def" --out "$out" -j "$threads" > "$console" 2>&1 || status=$?
    cat "$console"
    verdict=$(grep '^SIGNOFF ' "$console" | tail -n 1) || true
    if [ "$status" -ne 0 ] || [[ $verdict != "SIGNOFF PARTIAL"* ]]; then
        echo "ci-flow: $config gave '${verdict:-no verdict}' with exit $status, not SIGNOFF PARTIAL"
        return 1
    fi
}

# The release's and the speed grade's layouts are placed side by side
side_by_side() {
    LOG_DIR=$logs/side_by_side bash scripts/side_by_side.sh "$@"
}

part synth side_by_side "release=$make ${make_words[*]} synth" "grade=$make ${make_words[*]} grade-synth"
part place side_by_side "base=$make ${make_words[*]} place-base" "revb=$make ${make_words[*]} place-revb" \
    "base_g114=$make ${make_words[*]} place-base-g114" "revb_g114=$make ${make_words[*]} place-revb-g114"
# The equivalence check and the four early sign-offs are independent, so
# they run side by side, the sign-offs on fewer threads each
export -f signoff_early
export logs
early=$(( threads > 3 ? 3 : threads ))
part equiv_early side_by_side \
    "equiv_base=$make ${make_words[*]} equiv NETLIST=${prefix}base/6_detail_place.v EQ_DIR=build/eq_place_base" \
    "early_base=threads=$early signoff_early signoff/ova_rx.toml ${prefix}base/6_detail_place.def build/signoff_early_base" \
    "early_revb=threads=$early signoff_early signoff/ova_rx_revb.toml ${prefix}revb/6_detail_place.def build/signoff_early_revb" \
    "early_base_g114=threads=$early signoff_early signoff/ova_rx_g114.toml ${prefix}base_g114/6_detail_place.def build/signoff_early_base_g114" \
    "early_revb_g114=threads=$early signoff_early signoff/ova_rx_revb_g114.toml ${prefix}revb_g114/6_detail_place.def build/signoff_early_revb_g114"
part layout_checks side_by_side \
    "check_floorplan=$make ${make_words[*]} check-floorplan check-floorplan-base-g114 check-floorplan-revb-g114" \
    "compare_pins=$make ${make_words[*]} compare-pins" \
    "compare_pins_g114=$make ${make_words[*]} compare-pins-g114-placed" \
    "flow_checks=$make ${make_words[*]} test-flow-checks" \
    "reset_crossings=$make ${make_words[*]} check-reset-crossings-synth" \
    "reset_crossings_g114=$make ${make_words[*]} ROUTE_REV=base_g114 PNR_NETLIST=build/g114/synth/ova_rx.v check-reset-crossings-synth"

# SUMMARY
echo
printf "%-22s %8s\n" part "wall (s)"
for timing in "${timings[@]}"; do
    printf "%-22s %8s\n" $timing
done
printf "%-22s %8s\n" total $((SECONDS - started))
echo
for revision in base revb base_g114 revb_g114; do
    for stage in 4_global_place 6_detail_place; do
        printf "%-5s %-15s %s\n" "$revision" "$stage" "$(head -n 1 "${prefix}$revision/reports/${stage}_timing.rpt")"
    done
done
echo "ci-flow: PASSED"
