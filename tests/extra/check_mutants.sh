#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

SOURCE=${SOURCE:-build/eco1}
CONFIG=${CONFIG:-signoff/ova_rx_eco1.toml}
WORK=${WORK:-build/xbench/mutants}
JOBS=${JOBS:-4}
RUNS="imag_even imag_odd short_capture twiddle back_to_back reset_write stop_in_record short_reset"

if [ ! -f "$SOURCE/design.json" ] || [ ! -d "$SOURCE/src/rtl" ] || [ ! -f "$CONFIG" ]; then
    echo "FAIL: $SOURCE/design.json, $SOURCE/src/rtl or $CONFIG is missing (make eco-source)"
    exit 1
fi
if [ "${1:-}" = "--unpatched" ]; then
    PATCHES=()
elif [ $# -gt 0 ]; then
    PATCHES=("$@")
else
    PATCHES=(tests/extra/mutants/*.patch)
fi
for patch in ${PATCHES[@]+"${PATCHES[@]}"}; do
    [ -f "$patch" ] || { echo "FAIL: no patch $patch"; exit 1; }
done

# One copy of the sources with its own design.json and configuration. The
# sign-off bench check runs only the design's own bench, so the copy's
# design.json names this bench as its bench. Prints the runs that failed,
# or ERROR when there is no report to read.
check_copy() {
    local name=$1 patch=$2
    local copy=$WORK/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$SOURCE/src" "$copy/src"
    if [ -n "$patch" ] && ! patch -p1 -s -d "$copy/src" < "$patch" > "$copy/patch.log" 2>&1; then
        echo "ERROR: $patch does not apply"
        return
    fi

    python3 - "$SOURCE" "$copy" $RUNS <<'END'
import json, sys
source, copy, runs = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(source + "/design.json") as f:
    text = f.read()
design = json.loads(text.replace('"%s/src/' % source, '"%s/src/' % copy))
design["bench"] = {
    "top": "ova_rx_xbench",
    "files": ["tests/extra/ova_rx_xbench.sv"],
    "inc": ["tests/extra"],
    "data": [],
    "seconds": 5,
    "plusargs": ["+test=" + run for run in runs],
    "timescale": "1ns/1ps",
}
with open(copy + "/design.json", "w") as f:
    json.dump(design, f, indent=2)
END

    sed -e "s|^design = .*|design = \"$copy/design.json\"|" \
        -e "s|^eco = .*|eco = \"$copy\"|" -e "s|^grade = .*|grade = \"$copy\"|" \
        "$CONFIG" > "$copy/config.toml"

    signoff run "$copy/config.toml" --only design,bench --out "$copy/signoff" -j "$JOBS" \
        > "$copy/signoff.log" 2>&1
    python3 - "$copy/signoff/report.json" $RUNS <<'END'
import json, sys
try:
    with open(sys.argv[1]) as f:
        checks = json.load(f)["checks"]
    items = checks["bench"]["items"]
except (OSError, KeyError, ValueError) as problem:
    print("ERROR: no bench report (%s)" % problem)
    sys.exit()
if checks.get("design", {}).get("status") != "pass":
    print("ERROR: the design check did not pass")
    sys.exit()
found = {}
for item in items:
    for run in sys.argv[2:]:
        if item["name"] == "run/test=" + run:
            found[run] = item["status"]
missing = [run for run in sys.argv[2:] if run not in found]
if missing:
    print("ERROR: runs missing from the report: %s" % " ".join(missing))
else:
    failed = [run for run in sys.argv[2:] if found[run] != "pass"]
    others = [item["name"] for item in items
              if item["status"] != "pass" and not item["name"].startswith("run/")]
    if failed:
        print(" ".join(failed))
    elif others or checks["bench"]["status"] != "pass":
        print("ERROR: bench check failed on %s" % (" ".join(others) or "its status"))
END
}

status=0
outcome=$(check_copy unpatched "")
if [ -z "$outcome" ]; then
    echo "pass       unpatched copy of $SOURCE/src"
else
    echo "FAIL       unpatched copy of $SOURCE/src: $outcome"
    status=1
fi

for patch in ${PATCHES[@]+"${PATCHES[@]}"}; do
    name=$(basename "$patch" .patch)
    outcome=$(check_copy "$name" "$patch")
    case "$outcome" in
        "")      echo "NOT CAUGHT $name"; status=1 ;;
        ERROR*)  echo "FAIL       $name: $outcome"; status=1 ;;
        *)       echo "caught     $name by $outcome" ;;
    esac
done
exit $status
