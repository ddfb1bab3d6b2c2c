#!/usr/bin/env bash
# Scan shift simulation of a level's final netlist
#   tests/scan/run.sh rmr_slice [NETLIST PLAN]
#   tests/scan/run.sh rmr_top [NETLIST PLAN SLICE_NETLIST SLICE_PLAN]
# Without files it takes the flow's own results. OUT sets the work folder.
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?give rmr_slice or rmr_top}
shift
# A level's final netlist is its ECO's once that has run.
results() {
    if [ -f build/flow/$1/results/asap7/$1/eco/6_final.v ]; then
        echo "build/flow/$1/results/asap7/$1/eco"
    else
        echo "build/flow/$1/results/asap7/$1/base"
    fi
}
out=${OUT:-build/scan/$level}

case $level in
    rmr_slice)
        netlist=${1:-$(results rmr_slice)/6_final.v}
        plan=${2:-$(results rmr_slice)/scan_chains.txt}
        exec python3 tests/scan/scan_shift.py rmr_slice --netlist "$netlist" --plan "$plan" --out "$out"
        ;;
    rmr_top)
        netlist=${1:-$(results rmr_top)/6_final.v}
        plan=${2:-$(results rmr_top)/scan_chains.txt}
        slice_netlist=${3:-$(results rmr_slice)/6_final.v}
        slice_plan=${4:-$(results rmr_slice)/scan_chains.txt}
        exec python3 tests/scan/scan_shift.py rmr_top --netlist "$netlist" --plan "$plan" \
            --slice-netlist "$slice_netlist" --slice-plan "$slice_plan" --out "$out"
        ;;
    *)
        echo "unknown level $level" >&2
        exit 2
        ;;
esac
