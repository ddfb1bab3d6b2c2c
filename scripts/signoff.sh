#!/usr/bin/env bash
# make signoff: both levels from RTL to GDS, the sign-off command on each, and
# the project's own checks. Every step runs; the script fails if any failed
# or if a level's verdict is not SIGNOFF PASS.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps
passed=0
failed=0
failures=()
slice_results=build/flow/rmr_slice/results/asap7/rmr_slice/eco
top_results=build/flow/rmr_top/results/asap7/rmr_top/eco

step() {
    local name=$1
    shift
    local log=build/signoff_steps/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAILED in $((SECONDS - start)) s; last lines of $log:"
        tail -n 30 "$log" | sed 's/^/   | /'
    fi
}

# OPEN and PARTIAL exit 0 but are not signed off.
signoff_pass() {
    local log
    log=$(mktemp)
    signoff run "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
    local status=$?
    rm -f "$log"
    return $status
}

# A step in the background leaves its result in a file, read by collect.
step_background() {
    local name=$1
    shift
    (
        local before=$failed
        step "$name" "$@" >"build/signoff_steps/$name.step" 2>&1
        if [ "$failed" -eq "$before" ]; then
            echo passed >"build/signoff_steps/$name.status"
        else
            echo failed >"build/signoff_steps/$name.status"
        fi
    ) &
}

collect() {
    wait
    local name
    for name in "$@"; do
        cat "build/signoff_steps/$name.step"
        if [ "$(cat "build/signoff_steps/$name.status" 2>/dev/null)" = passed ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
}

# A level's layout is reused while the content stamp of its inputs equals
# the one written after its last good run (scripts/layout_stamp.sh).
layout() {
    local level=$1 name=$2 done_file=$3 stamp_file=build/flow/$1/layout.stamp
    shift 3
    local stamp
    stamp=$(scripts/layout_stamp.sh "$level" 2>/dev/null) || stamp=
    if [ -n "$stamp" ] && [ -f "$done_file" ] && [ "$(cat "$stamp_file" 2>/dev/null)" = "$stamp" ]; then
        echo "== $name: reused, inputs unchanged since the run that wrote $stamp_file"
        passed=$((passed + 1))
        return
    fi
    rm -f "$stamp_file"
    local before=$failed
    step "$name" "$@"
    if [ "$failed" -eq "$before" ]; then
        scripts/layout_stamp.sh "$level" >"$stamp_file"
    fi
}

# The views come from a make run of their own, which looks for the ECO's
# database afresh.
layout rmr_slice slice-layout build/flow/rmr_slice/views/rmr_slice.gds \
    bash -c 'make slice-eco && make slice-views'

# The slice's sign-off and scan run beside the top's layout, which needs
# only the slice's views.
step_background slice-signoff signoff_pass signoff/rmr_slice.toml --out build/signoff/rmr_slice -D slice_results=$slice_results
step_background scan-slice tests/scan/run.sh rmr_slice
layout rmr_top top-layout build/flow/rmr_top/views/rmr_top_typical.lib \
    bash -c 'make top-eco && make top-views'
collect slice-signoff scan-slice

step top-signoff signoff_pass signoff/rmr_top.toml --out build/signoff/rmr_top
step scan-top tests/scan/run.sh rmr_top
step floorplan python3 scripts/check_floorplan.py --slice $slice_results/6_final.odb \
    --top $top_results/6_final.odb --routed --require-chains
step fourstate tests/fourstate/run.sh
step flat-timing scripts/flat_timing.sh
step handoff make handoff

echo
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
