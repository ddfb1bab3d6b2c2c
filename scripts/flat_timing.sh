#!/usr/bin/env bash
# Flat timing of both levels, the top on the slice's abstract and the slice alone: every mode and corner, then the summary
set -u

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [options]
  --slice DIR           sign-off output of the slice (build/signoff/rmr_slice)
  --top DIR             sign-off output of the top (build/signoff/rmr_top)
  --flow                take 6_final.v and 6_final.spef from build/flow instead
  --slice-netlist FILE  --top-netlist FILE
  --slice-spef FILE     --top-spef FILE    CORNER in the name becomes SS, FF or TT
  --slice-views DIR     rmr_slice_{slow,fast,typical}.lib, the views the top was
                        built on (default build/flow/rmr_slice/views)
  --top-report FILE     the top's report.json (default DIR/report.json of --top)
  --out DIR             results (build/sta/flat)
  --budgets FILE        also write the slice budget tables (doc/budgets.rst)
  --no-parasitics       development only, never a pass
Exit status: 0 pass, 1 fail, 2 development run without failures.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)

slice_dir=$root/build/signoff/rmr_slice
top_dir=$root/build/signoff/rmr_top
slice_netlist=""
top_netlist=""
slice_spef=""
top_spef=""
top_report=""
slice_views=""
budgets=""
out=$root/build/sta/flat
no_parasitics=0
flow=0

while [ $# -gt 0 ]; do
  case $1 in
    --slice) slice_dir=$2; shift ;;
    --top) top_dir=$2; shift ;;
    --flow) flow=1 ;;
    --slice-netlist) slice_netlist=$2; shift ;;
    --top-netlist) top_netlist=$2; shift ;;
    --slice-spef) slice_spef=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --top-report) top_report=$2; shift ;;
    --slice-views) slice_views=$2; shift ;;
    --budgets) budgets=$2; shift ;;
    --out) out=$2; shift ;;
    --no-parasitics) no_parasitics=1 ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 1 ;;
  esac
  shift
done

# input defaults
# Paths given on the command line count from where the script was started.
absolute() {
  case $1 in
    ""|/*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
slice_dir=$(absolute "$slice_dir"); top_dir=$(absolute "$top_dir")
slice_netlist=$(absolute "$slice_netlist"); top_netlist=$(absolute "$top_netlist")
slice_spef=$(absolute "$slice_spef"); top_spef=$(absolute "$top_spef")
top_report=$(absolute "$top_report"); out=$(absolute "$out")
slice_views=$(absolute "$slice_views"); budgets=$(absolute "$budgets")
cd "$root"
if [ $flow = 1 ]; then
  slice_base=$root/build/flow/rmr_slice/results/asap7/rmr_slice/base
  top_base=$root/build/flow/rmr_top/results/asap7/rmr_top/base
  : "${slice_netlist:=$slice_base/6_final.v}" "${slice_spef:=$slice_base/6_final.spef}"
  : "${top_netlist:=$top_base/6_final.v}" "${top_spef:=$top_base/6_final.spef}"
  : "${slice_views:=$root/build/flow/rmr_slice/views}"
fi
: "${slice_netlist:=$slice_dir/layout/final.v}" "${slice_spef:=$slice_dir/parasitics/CORNER.spef}"
: "${top_netlist:=$top_dir/layout/final.v}" "${top_spef:=$top_dir/parasitics/CORNER.spef}"
: "${top_report:=$top_dir/report.json}"
: "${slice_views:=$root/build/flow/rmr_slice/views}"

for tool in sta python3 timeout; do
  if ! command -v $tool >/dev/null; then
    echo "flat_timing: $tool is not installed" >&2
    exit 1
  fi
done

# sessions
# One corner per session, since a generated clock's latency mixes corners
# when several are loaded. Three sessions run at once, one thread each: the
# two flat ones, and the abstract and slice ones one after another.
modes="func shift"
corners="SS FF TT"
declare -A view_corner=([SS]=slow [FF]=fast [TT]=typical)
mkdir -p "$out"
rm -f "$out/summary.txt"
for corner in $corners; do
  for mode in $modes; do
    rm -rf "$out/${mode}_$corner" "$out/abstract_${mode}_$corner" "$out/slice_${mode}_$corner"
  done
done
run_session() {
  local view=$1 mode=$2 corner=$3
  local dir=$out/${mode}_$corner
  [ $view = flat ] || dir=$out/${view}_${mode}_$corner
  mkdir -p "$dir"
  FLAT_VIEW=$view FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT="$dir" FLAT_ROOT="$root" \
  FLAT_SLICE_NETLIST="$slice_netlist" FLAT_TOP_NETLIST="$top_netlist" \
  FLAT_SLICE_SPEF="${slice_spef//CORNER/$corner}" FLAT_TOP_SPEF="${top_spef//CORNER/$corner}" \
  FLAT_SLICE_LIBERTY="$slice_views/rmr_slice_${view_corner[$corner]}.lib" \
  FLAT_NO_PARASITICS=$no_parasitics \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$dir/sta.log" 2>&1
  echo $? > "$dir/status"
}

for corner in $corners; do
  for mode in $modes; do
    run_session flat $mode $corner &
  done
  (
    for view in abstract slice; do
      for mode in $modes; do
        run_session $view $mode $corner
      done
    done
  ) &
  wait
done

summary_args=(--out "$out" --top-report "$top_report")
if [ $no_parasitics = 1 ]; then
  summary_args+=(--development)
fi
python3 scripts/flat_timing_summary.py "${summary_args[@]}"
status=$?

# budget tables
if [ -n "$budgets" ]; then
  python3 scripts/budget_table.py --flat "$out" --out "$budgets" || exit 1
fi
exit $status
