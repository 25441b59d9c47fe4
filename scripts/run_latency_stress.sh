#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_latency_stress.sh
# Random latency stress of the testbench on the RTL
# ---------------------------------------------------------------------------
# usage: scripts/run_latency_stress.sh [--seeds FIRST:LAST] [--jobs N] [--out DIR]
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

out=build/checks/latency_stress
seeds=1:12
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) seeds="${2:-}"; shift 2 ;;
    --jobs)  jobs="${2:-}"; shift 2 ;;
    --out)   out="${2:-}"; shift 2 ;;
    *) echo "usage: scripts/run_latency_stress.sh [--seeds FIRST:LAST] [--jobs N] [--out DIR]" >&2
       exit 2 ;;
  esac
done

fail() {
  echo "latency stress: FAIL: $*"
  exit 1
}

[[ "$seeds" =~ ^[0-9]+:[0-9]+$ ]] || fail "--seeds takes FIRST:LAST"
[[ "$jobs" =~ ^[1-4]$ ]] || fail "--jobs takes 1 to 4"
export TMPDIR=/tmp

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in verilator g++ python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cell_models=$kit/sg13g2_stdcell/verilog
for file in "${sram_models[@]}" "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" \
            designs/paint_gen.json tb/paint_gen_tb.sv tests/generators/make_cases.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out/cases" "$out/runs"
mkdir -p "$out/cases" "$out/runs"

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
awk '/^`celldefine/ { text = ""; keep = 1 }
     keep           { text = text $0 "\n" }
     /^module sg13g2_slgcp_1 / { found = 1 }
     /^endmodule/   { if (found) { printf "%s`endcelldefine\n", text; exit } keep = 0 }' \
    "$cell_models/sg13g2_stdcell.v" > "$out/sg13g2_slgcp_1.v"
grep -q '^module sg13g2_slgcp_1 ' "$out/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in the kit models"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                   designs/paint_gen.json)
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in designs/paint_gen.json"

timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -j "$jobs" --Mdir "$out/obj" --top-module paint_gen_tb -o bench \
  "${sram_models[@]}" "$out/sg13g2_slgcp_1.v" "$cell_models/sg13g2_udp.v" "${rtl[@]}" \
  tb/paint_gen_tb.sv > "$out/build.log" 2>&1 \
  || fail "Verilator build failed (log $out/build.log)"

# ---------------------------------------------------------------------------
# Cases and runs, one seed each
# ---------------------------------------------------------------------------
IFS=: read -r first last <<< "$seeds"
[ "$first" -le "$last" ] || fail "empty seed range $seeds"
for ((seed = first; seed <= last; seed++)); do
  python3 tests/generators/make_cases.py --banks 8 --out "$out/cases" --stress-seed "$seed" > /dev/null \
    || fail "case generation failed for seed $seed"
done

start=$SECONDS
for ((seed = first; seed <= last; seed++)); do
  echo "$seed"
done | xargs -P "$jobs" -I{} sh -c \
  'timeout 1200 "$1/obj/bench" +test=latency_stress_$2 +cases="$1/cases" +period_ns=7.407 \
     > "$1/runs/$2.log" 2>&1; echo $? > "$1/runs/$2.status"' sh "$out" {}
echo "simulation: $((SECONDS - start)) s with $jobs jobs"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
worst=0
verdict=PASS
for ((seed = first; seed <= last; seed++)); do
  log=$out/runs/$seed.log
  status=$(cat "$out/runs/$seed.status" 2>/dev/null)
  largest=$(sed -n 's/^largest span latency \([0-9]*\) cycles.*/\1/p' "$log" | tail -1)
  if [ "$status" != 0 ] || [ -z "$largest" ] || ! grep -q '^BENCH ' "$log"; then
    echo "seed $seed: no verdict (status ${status:-none}, log $log)"
    verdict=INCOMPLETE
    continue
  fi
  bench=$(grep '^BENCH ' "$log" | tail -1)
  echo "seed $seed: largest latency $largest cycles, $bench"
  [ "$largest" -gt "$worst" ] && worst=$largest
  if [ "$bench" != "BENCH PASS" ] && [ "$verdict" = PASS ]; then
    verdict=FAIL
  fi
done
echo "largest latency over seeds $seeds: $worst cycles (bound 56)"
if [ "$verdict" = PASS ] && [ "$worst" -gt 56 ]; then
  verdict=FAIL
fi
echo "LATENCY STRESS $verdict"
[ "$verdict" = PASS ]
