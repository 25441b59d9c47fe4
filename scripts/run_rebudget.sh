#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_rebudget.sh
# Proposed slice port budgets from a flat timing run
# ---------------------------------------------------------------------------
# usage: scripts/run_rebudget.sh [--out DIR] [--flat DIR] [--slice-spef SPEF] [--sdc SDC]
#   --flat is a finished run of scripts/run_flat_timing.sh (default
#   build/checks/flat_timing); its slice netlist is timed alone here with the
#   slice's functional constraint set and {corner} in --slice-spef stands for
#   the corner's name (default: the parasitics of the slice's sign-off run)
set -u -o pipefail
caller=$(pwd)
cd "$(dirname "$0")/.." || exit 1
root=$(pwd)

usage() {
  sed -n 's/^# \{0,1\}//; /^usage:/,/sign-off run)$/p' "$0" >&2
  exit 2
}

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *)  echo "$caller/$1" ;;
  esac
}

out=$root/build/checks/rebudget
flat=$root/build/checks/flat_timing
slice_spef=$root/build/signoff/paint_slice/parasitics/{corner}.spef
sdc=$root/constraints/paint_slice/func.sdc
while [ $# -gt 0 ]; do
  case "$1" in
    --out)        [ $# -ge 2 ] || usage; out=$(absolute "$2"); shift 2 ;;
    --flat)       [ $# -ge 2 ] || usage; flat=$(absolute "$2"); shift 2 ;;
    --slice-spef) [ $# -ge 2 ] || usage; slice_spef=$(absolute "$2"); shift 2 ;;
    --sdc)        [ $# -ge 2 ] || usage; sdc=$(absolute "$2"); shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "rebudget: FAIL: $*"
  exit 1
}

command -v sta >/dev/null || fail "sta not found"
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
netlist=$flat/netlists/paint_slice.v
[ -s "$netlist" ] || fail "no slice netlist in $flat (run scripts/run_flat_timing.sh first)"
[ -s "$sdc" ] || fail "missing $sdc"
mkdir -p "$out" || exit 1

for corner in slow_1p08V_125C fast_1p32V_m40C; do
  spef=${slice_spef//\{corner\}/$corner}
  [ -s "$spef" ] || fail "missing $spef"
  rm -f "$out/$corner.tsv"
  PORTS_LIBERTY=$libraries/sg13g2_stdcell_$corner.lib \
  PORTS_NETLIST=$netlist \
  PORTS_SPEF=$spef \
  PORTS_SDC=$sdc \
  PORTS_ROOT=$root \
  PORTS_RESULTS=$out/$corner.tsv \
    timeout 1800 sta -no_splash -no_init -threads 1 -exit "$root/scripts/slice_ports.tcl" \
    > "$out/$corner.log" 2>&1 || fail "sta ended with status $? at $corner (log $out/$corner.log)"
  ! grep -q "^Error" "$out/$corner.log" || fail "sta error at $corner (log $out/$corner.log)"
done

python3 "$root/scripts/rebudget.py" "$sdc" "$out" "$flat" "$out/rebudget.csv" | tee "$out/rebudget.txt"
exit "${PIPESTATUS[0]}"
