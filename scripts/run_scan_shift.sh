#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_scan_shift.sh
# Scan shift simulation of the slice and top netlists
# ---------------------------------------------------------------------------
# usage: scripts/run_scan_shift.sh [--out DIR] [--level slice|top|all]
#          [--slice-netlist FILE] [--top-netlist FILE|DIR] [--damage scd|sce] [--full]
#   --damage ties SCD or SCE of one flop on a chain of each level to 0,
#   which must make the check fail
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

out=build/checks/scan_shift
level=all
slice_netlist=build/paint_slice/results/ihp-sg13g2/paint_slice/eco/6_final.v
top_netlist=build/paint_gen/results/ihp-sg13g2/paint_gen/eco
damage=""
full=0
usage="usage: scripts/run_scan_shift.sh [--out DIR] [--level slice|top|all] [--slice-netlist FILE] [--top-netlist FILE|DIR] [--damage scd|sce] [--full]"
while [ $# -gt 0 ]; do
  case "$1" in
    --out)           out="${2:-}"; shift 2 ;;
    --level)         level="${2:-}"; shift 2 ;;
    --slice-netlist) slice_netlist="${2:-}"; shift 2 ;;
    --top-netlist)   top_netlist="${2:-}"; shift 2 ;;
    --damage)        damage="${2:-}"; shift 2 ;;
    --full)          full=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "scan shift: $*"
  echo "scan shift: FAIL"
  exit 1
}

case "$level" in
  slice) levels=(slice) ;;
  top)   levels=(top) ;;
  all)   levels=(slice top) ;;
  *)     fail "--level takes slice, top or all" ;;
esac
case "$damage" in
  "")  ;;
  scd) damage_pin=SCD ;;
  sce) damage_pin=SCE ;;
  *)   fail "--damage takes scd or sce" ;;
esac
[ -n "$out" ] || fail "--out needs a folder"

# ---------------------------------------------------------------------------
# Tools and kit models
# ---------------------------------------------------------------------------
for tool in python3 iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '${version:-none}'"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
             "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${sram_models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out" || fail "cannot create $out"
chains=(python3 scripts/scan_shift/scan_chains.py)

# The kit's timing blocks are cut out, since Icarus rejects their
# conditional edge paths, and every flop output is delayed.
"${chains[@]}" models --kit "$cells/sg13g2_stdcell.v" --output "$out/sg13g2_stdcell.v" ||
  fail "kit models not converted"
models=("$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
[ -f "$slice_netlist" ] || fail "missing slice netlist $slice_netlist"

if printf '%s\n' "${levels[@]}" | grep -qx top; then
  if [ -d "$top_netlist" ]; then
    found=""
    for stage in 6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb; do
      if [ -f "$top_netlist/$stage" ]; then
        found=$top_netlist/$stage
        break
      fi
    done
    [ -n "$found" ] || fail "no netlist or database in $top_netlist"
    top_netlist=$found
  fi
  [ -f "$top_netlist" ] || fail "missing top netlist $top_netlist"
  if [[ "$top_netlist" == *.odb ]]; then
    command -v openroad >/dev/null || fail "openroad not found"
    printf 'read_db %s\nwrite_verilog %s\n' "$top_netlist" "$out/paint_gen.v" > "$out/write_netlist.tcl"
    timeout 600 openroad -no_init -no_splash -threads 2 -exit "$out/write_netlist.tcl" \
      > "$out/write_netlist.log" 2>&1 || fail "netlist not written from $top_netlist (log $out/write_netlist.log)"
    [ -s "$out/paint_gen.v" ] || fail "netlist not written from $top_netlist"
    top_netlist=$out/paint_gen.v
  fi
fi

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
threads=2
limit=600
[ $full -eq 1 ] && limit=3600

# Build and run one chain group, leaving the outcome in its status file.
simulate() {
  local group=$1
  local files=("${sources[@]}")
  [ $full -eq 1 ] || files=("$group/shift_cone.v")
  if ! iverilog -g2012 -o "$group/scan_shift.vvp" -s scan_shift_tb "$group/scan_shift_tb.v" \
      "${files[@]}" "${models[@]}" > "$group/build.log" 2>&1; then
    echo "Icarus build failed (log $group/build.log)" > "$group/status"
  elif [ -s "$group/build.log" ]; then
    echo "Icarus build reports (log $group/build.log)" > "$group/status"
  elif ! timeout $limit vvp -n "$group/scan_shift.vvp" > "$group/run.log" 2>&1; then
    echo "simulation failed (log $group/run.log)" > "$group/status"
  else
    echo done > "$group/status"
  fi
}

failed=0
for current in "${levels[@]}"; do
  work=$out/$current
  rm -rf "$work"
  mkdir -p "$work" || fail "cannot create $work"
  if [ "$current" = slice ]; then
    top=paint_slice
    netlists=("$slice_netlist")
    extra=()
    clocks=paint_clk,paint_clk,paint_clk,paint_clk
    first_chain=0
  else
    top=paint_gen
    netlists=("$top_netlist" "$slice_netlist")
    extra=("${sram_models[@]}")
    # the slice chains and chains 16 to 19 on paint_clk, chain 20 on fabric_clk
    clocks=$(printf 'paint_clk,%.0s' {1..20})fabric_clk
    first_chain=16
  fi
  echo "scan shift: $current netlists ${netlists[*]}"

  if [ -n "$damage" ]; then
    netlist_options=()
    for netlist in "${netlists[@]}"; do
      netlist_options+=(--netlist "$netlist")
    done
    "${chains[@]}" trace --cells "$cells/sg13g2_stdcell.v" --top $top "${netlist_options[@]}" \
      --clocks $clocks --output "$work/intact.json" > "$work/intact.log" ||
      fail "$current: trace of the intact netlist failed (log $work/intact.log)"
    "${chains[@]}" damage --cells "$cells/sg13g2_stdcell.v" --top $top "${netlist_options[@]}" \
      --trace "$work/intact.json" --chain $first_chain --pin $damage_pin --output "$work/damaged.v" ||
      fail "$current: damage not applied"
    netlists[0]=$work/damaged.v
  fi

  netlist_options=()
  for netlist in "${netlists[@]}"; do
    netlist_options+=(--netlist "$netlist")
  done
  "${chains[@]}" trace --cells "$cells/sg13g2_stdcell.v" --top $top "${netlist_options[@]}" \
    --clocks $clocks --output "$work/chains.json" > "$work/trace.log"
  [ $? -eq 0 ] && [ -s "$work/chains.json" ] || fail "$current: chain trace failed ($(tail -1 "$work/trace.log"))"

  # Chain groups are simulated two at a time, each on the shift cone of its
  # own chains.
  cone=(--cone)
  sources=()
  if [ $full -eq 1 ]; then
    cone=()
    sources=("${netlists[@]}" "${extra[@]}")
  fi
  verdict=("${chains[@]}" judge --level $current --trace "$work/chains.json")
  if "${chains[@]}" bench --cells "$cells/sg13g2_stdcell.v" --top $top "${netlist_options[@]}" \
      --trace "$work/chains.json" --work "$work" "${cone[@]}" > "$work/bench.log"; then
    cat "$work/bench.log"
    groups=("$work"/group[0-9]*)
    [ -d "${groups[0]}" ] || fail "$current: no chain group written"
    running=0
    for group in "${groups[@]}"; do
      if [ $running -ge $threads ]; then
        wait -n
        running=$((running - 1))
      fi
      simulate "$group" &
      running=$((running + 1))
    done
    wait
    for group in "${groups[@]}"; do
      [ "$(cat "$group/status" 2>/dev/null)" = done ] ||
        fail "$current: $(cat "$group/status" 2>/dev/null || echo "no status in $group")"
    done
    verdict+=(--groups "$work/groups.json")
  else
    cat "$work/bench.log"
  fi

  "${verdict[@]}" > "$work/verdict.log"
  status=$?
  cat "$work/verdict.log"
  grep -Eq '^(slice|top) +(chain|FAIL)|^scan shift:' "$work/verdict.log" || fail "$current: no verdict"
  [ $status -eq 0 ] || failed=1
done

if [ $failed -ne 0 ]; then
  echo "scan shift: FAIL"
  exit 1
fi
echo "scan shift: PASS"
