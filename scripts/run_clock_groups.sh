#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_clock_groups.sh
# Clock groups report of the top at each corner
# ---------------------------------------------------------------------------
# usage: scripts/run_clock_groups.sh [--out DIR] [--db ODB] [--spef-dir DIR]
set -eu
cd "$(dirname "$0")/.."

out=build/checks/clock_groups
db=build/paint_gen/results/ihp-sg13g2/paint_gen/eco/6_final.odb
spef_dir=build/signoff/paint_gen/parasitics
while [ $# -gt 0 ]; do
  case $1 in
    --out)      out=$2; shift 2 ;;
    --db)       db=$2; shift 2 ;;
    --spef-dir) spef_dir=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--db ODB] [--spef-dir DIR]" >&2; exit 2 ;;
  esac
done

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
views=build/paint_gen/views
slice=build/paint_slice/views
mkdir -p "$out"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  sram=${corner/fast_1p32V_m40C/fast_1p32V_m55C}
  level=${corner%%_*}
  for file in "$db" "$spef_dir/$corner.spef" "$slice/paint_slice_$level.lib"; do
    [ -s "$file" ] || { echo "clock-groups: $file not found" >&2; exit 1; }
  done
  CLOCK_LIBS="$kit/sg13g2_stdcell_$corner.lib $views/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram.lib
              $views/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram.lib $slice/paint_slice_$level.lib" \
  CLOCK_DB=$db CLOCK_SPEF=$spef_dir/$corner.spef CLOCK_SDC=constraints/paint_gen/func.sdc \
  CLOCK_OUT=$out/$corner.txt \
    openroad -no_splash -no_init -threads 1 -exit scripts/clock_groups.tcl > "$out/$corner.log" 2>&1 \
    || { echo "clock-groups: $corner failed, see $out/$corner.log" >&2; exit 1; }
  [ -s "$out/$corner.txt" ] || { echo "clock-groups: no report for $corner" >&2; exit 1; }
  echo "== $corner"
  cat "$out/$corner.txt"
done
