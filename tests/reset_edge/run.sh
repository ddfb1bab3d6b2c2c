#!/usr/bin/env bash
# Icarus check that the reset terms of synchronous logic move only at clock edges.
# RTL_ROOT points it at another tree that holds rtl/ and designs/rmr_top.json.
set -euo pipefail
cd "$(dirname "$0")/../.."
root=${RTL_ROOT:-.}
out=${OUT_DIR:-build/own/reset_edge}
mkdir -p "$out"

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool is not installed"; exit 1; }
done

# RTL files as the design lists them
design=$root/designs/rmr_top.json
[ -f "$design" ] || { echo "FAIL: $design is missing"; exit 1; }
mapfile -t rtl < <(python3 -c '
import json, sys
root = sys.argv[1]
for name in json.load(open(sys.argv[2]))["files"]:
    print(root + "/" + name)
' "$root" "$design")
[ "${#rtl[@]}" -gt 0 ] || { echo "FAIL: $design lists no RTL"; exit 1; }
models=(tb/models/*.v tests/fourstate/icg_cell.v)
for file in "${rtl[@]}" "${models[@]}" tests/reset_edge/rmr_reset_edge_tb.sv; do
    [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done

iverilog -g2012 -o "$out/sim" -s rmr_reset_edge_tb "${rtl[@]}" "${models[@]}" \
    tests/reset_edge/rmr_reset_edge_tb.sv >"$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; echo "FAIL: compile error"; exit 1; }

limit=${TIMEOUT_S:-600}
status=0
timeout "$limit" vvp -n "$out/sim" "$@" >"$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
if [ "$status" -eq 124 ]; then
    echo "FAIL: timed out after $limit s"
    exit 1
fi
[ "$status" -eq 0 ] || { echo "FAIL: vvp exited with $status"; exit 1; }
grep -q "^5 passed, 0 failed$" "$out/sim.log"
