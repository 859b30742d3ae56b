#!/bin/bash
# Runs each CI step in turn, keeps going after a failure, and exits non-zero if any step failed.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log"
    fi
    grep -E "^SIGNOFF |FIGURE " "$log_dir/$name.log" | tail -n 5 || true
}

for step in "$@"; do
    run_step "$step" make --no-print-directory "$step"
done

[ -n "$failed_steps" ] && echo "failed steps:$failed_steps"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
