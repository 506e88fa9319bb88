#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : run named checks, print a pass/fail tally
# ============================================================================
# Usage: run_checks.sh LOGDIR NAME1 'COMMAND1' NAME2 'COMMAND2' ...
# Every check runs even when an earlier one fails; the exit code is 1 when any failed.

set -u

log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()

while [ $# -ge 2 ]; do
    name=$1
    command=$2
    shift 2
    log="$log_dir/$name.log"
    start=$(date +%s)
    echo "---- $name: $command"
    if bash -o pipefail -c "$command" >"$log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
    seconds=$(( $(date +%s) - start ))
    echo "---- $name: $status in ${seconds} s (log $log)"
    tail -n 15 "$log" | sed 's/^/    /'
done

if [ $# -ne 0 ]; then
    echo "run_checks.sh: a check has a name but no command"
    failed=$((failed + 1))
fi

if [ $failed -ne 0 ]; then
    echo "failed checks: ${failed_names[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
