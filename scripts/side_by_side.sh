#!/usr/bin/env bash
# Runs each NAME=COMMAND at once, each with its own log in LOG_DIR, and
# fails if any of them fails.
set -uo pipefail
log_dir=${LOG_DIR:-build/side_by_side}
mkdir -p "$log_dir"
names=()
pids=()
for job in "$@"; do
    name=${job%%=*}
    command=${job#*=}
    if [ "$name" = "$job" ] || [ -z "$command" ]; then
        echo "side_by_side: '$job' is not NAME=COMMAND" >&2
        exit 2
    fi
    echo "side_by_side: $name started ($log_dir/$name.log)"
    bash -c "$command" > "$log_dir/$name.log" 2>&1 &
    names+=("$name")
    pids+=($!)
done
status=0
for index in "${!pids[@]}"; do
    if wait "${pids[$index]}"; then
        echo "side_by_side: ${names[$index]} passed"
    else
        echo "side_by_side: ${names[$index]} FAILED, last lines of $log_dir/${names[$index]}.log:"
        tail -n 15 "$log_dir/${names[$index]}.log"
        status=1
    fi
done
exit $status
