#!/usr/bin/env bash
# Content stamp of one level's layout inputs
# A fresh checkout makes every file newer than the results, and the stock
# flow compares only times, so make signoff reuses a level's layout when this
# stamp equals the one written after its last good run.
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: layout_stamp.sh rmr_slice|rmr_top}
case $level in
  rmr_slice)
    inputs=(rtl/common/*.sv rtl/slice/*.sv constraints/rmr_slice.sdc flow/rmr_slice/*)
    ;;
  rmr_top)
    inputs=(rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv constraints/rmr_top.sdc flow/rmr_top/*)
    ;;
  *)
    echo "layout_stamp.sh: unknown level $level" >&2
    exit 2
    ;;
esac

# shared flow scripts, less the top's own ECO and the hand-off for the slice
for script in flow/*.tcl flow/*.py flow/*.mk; do
  if [ "$level" = rmr_slice ]; then
    case ${script#flow/} in
      eco_local.tcl|eco_hold.tcl|eco_setup.tcl|eco_held_*.tcl|eco_splice.py|handoff*|picture*) continue ;;
    esac
  fi
  inputs+=("$script")
done

# tools and thread counts
openroad -version >/dev/null
yosys -V >/dev/null
stamp=$({
  sha256sum "${inputs[@]}"
  echo "SLICE_CORES=${SLICE_CORES:-} FLOW_CORES=${FLOW_CORES:-}"
  openroad -version
  yosys -V

  # The top is built on the slice's views. Their Liberty carries a date line.
  if [ "$level" = rmr_top ]; then
    views=${RMR_SLICE_VIEWS:-build/flow/rmr_slice/views}
    for view in rmr_slice.lef rmr_slice_slow.lib rmr_slice_fast.lib rmr_slice_typical.lib; do
      test -f "$views/$view" || exit 1
      grep -v -i '^ *date' "$views/$view" | sha256sum
    done
  fi
} | sha256sum | cut -d' ' -f1)
echo "$stamp"
