#!/usr/bin/env bash
# Icarus four-state reset check of the RTL; RTL_DIR points it at another copy.
set -euo pipefail
cd "$(dirname "$0")/../.."
rtl=${RTL_DIR:-rtl}
out=build/own/fourstate
mkdir -p "$out"
iverilog -g2012 -o "$out/sim" -s rmr_fourstate_tb \
    "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv tb/models/*.v \
    tests/fourstate/icg_cell.v tests/fourstate/rmr_fourstate_tb.v 2>"$out/compile.log" \
    || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/sim" | tee "$out/sim.log"
grep -q "^1 passed, 0 failed$" "$out/sim.log"
