#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : run named checks, print a pass/fail tally
# ============================================================================
# Usage: run_checks.sh LOGDIR NAME1 'COMMAND1' NAME2 'COMMAND2' ...
# Every check runs even when an earlier one fails; the exit code is 1 when any failed.
# A NAME that ends in '&' runs in the background beside the checks after it;
# a check whose COMMAND is 'wait' waits for every background check started
# so far and reports each (it is not counted itself), and the tally waits for
# the rest.

set -u

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()
background_names=()
background_pids=()
background_starts=()

# Count and report one check's result
report() {
    local name=$1 code=$2 start=$3 log=$4 end=${5:-$(date +%s)} status
    if [ "$code" -eq 0 ]; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
    echo "---- $name: $status in $(( end - start )) s (log $log)"
    tail -n 15 "$log" | sed 's/^/    /'
}

# Wait for the background checks started so far and report each
wait_background() {
    local i code
    for i in "${!background_pids[@]}"; do
        wait "${background_pids[$i]}"
        code=$?
        report "${background_names[$i]}" "$code" "${background_starts[$i]}" \
            "$log_dir/${background_names[$i]}.log" "$(cat "$log_dir/${background_names[$i]}.end")"
    done
    background_names=()
    background_pids=()
    background_starts=()
}

while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    if [ "$command" = wait ]; then
        echo "---- $name: waiting for ${background_names[*]:-no background check}"
        wait_background
        continue
    fi
    start=$(date +%s)
    if [ "${name%&}" != "$name" ]; then
        name=${name%&}
        echo "---- $name (background): $command"
        { bash -o pipefail -c "$command" >"$log_dir/$name.log" 2>&1
          code=$?
          date +%s >"$log_dir/$name.end"
          exit $code; } &
        background_names+=("$name")
        background_pids+=($!)
        background_starts+=("$start")
        continue
    fi
    log="$log_dir/$name.log"
    echo "---- $name: $command"
    bash -o pipefail -c "$command" >"$log" 2>&1
    report "$name" $? "$start" "$log"
done

if [ $# -ne 0 ]; then
    echo "run_checks.sh: a check has a name but no command"
    failed=$((failed + 1))
fi
wait_background

if [ $failed -ne 0 ]; then
    echo "failed checks: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
