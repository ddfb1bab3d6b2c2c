#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends on a count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 40 "$log" | sed 's/^/   | /'
    fi
}

step model-tests python3 -m pytest -q tests
step fourstate tests/fourstate/run.sh
step reset-edge tests/reset_edge/run.sh
step top-function signoff run signoff/rmr_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/top_function
step slice-function signoff run signoff/rmr_slice.toml --only lock,design,bench,coverage -j 4 --out build/ci/slice_function
step slice-flow make ci-flow
step top-early make ci-top-early

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
