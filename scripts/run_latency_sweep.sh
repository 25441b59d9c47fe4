#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_latency_sweep.sh
# Full latency sweep of the testbench on the RTL
# ---------------------------------------------------------------------------
# usage: scripts/run_latency_sweep.sh [--lengths FIRST:LAST[:STEP]] [--offsets FIRST:LAST[:STEP]]
#                                     [--jobs N] [--out DIR]
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

out=build/checks/latency_sweep
lengths=120:189
offsets=0:110
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --lengths) lengths="${2:-}"; shift 2 ;;
    --offsets) offsets="${2:-}"; shift 2 ;;
    --jobs)    jobs="${2:-}"; shift 2 ;;
    --out)     out="${2:-}"; shift 2 ;;
    *) echo "usage: scripts/run_latency_sweep.sh [--lengths A:B[:S]] [--offsets A:B[:S]] [--jobs N] [--out DIR]" >&2
       exit 2 ;;
  esac
done

fail() {
  echo "latency sweep: FAIL: $*"
  exit 1
}

[[ "$lengths" =~ ^[0-9]+:[0-9]+(:[0-9]+)?$ ]] || fail "--lengths takes FIRST:LAST[:STEP]"
[[ "$offsets" =~ ^[0-9]+:[0-9]+(:[0-9]+)?$ ]] || fail "--offsets takes FIRST:LAST[:STEP]"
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
# Cases and runs, one P length each
# ---------------------------------------------------------------------------
IFS=: read -r first last step <<< "$lengths"
step=${step:-1}
[ "$first" -le "$last" ] && [ "$step" -ge 1 ] || fail "empty length range $lengths"
for ((length = first; length <= last; length += step)); do
  python3 tests/generators/make_cases.py --out "$out/cases/$length" --lengths "$length:$length" \
    --offsets "$offsets" --quiet "$length:$length" latency_sweep > /dev/null \
    || fail "case generation failed for length $length"
done

start=$SECONDS
for ((length = first; length <= last; length += step)); do
  echo "$length"
done | xargs -P "$jobs" -I{} sh -c \
  'timeout 1200 "$1/obj/bench" +test=latency_sweep +cases="$1/cases/$2" +period_ns=7.407 +show_latency \
     > "$1/runs/$2.log" 2>&1; echo $? > "$1/runs/$2.status"' sh "$out" {}
echo "simulation: $((SECONDS - start)) s with $jobs jobs"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
python3 - "$out" "$first" "$last" "$step" "$offsets" <<'PY'
import os
import re
import sys

out = sys.argv[1]
first, last, step = (int(value) for value in sys.argv[2:5])
bounds = [int(value) for value in sys.argv[5].split(":")] + [1]
offsets = list(range(bounds[0], bounds[1] + 1, bounds[2]))
names = {1: "with the read", 2: "without the read"}
worst = {1: None, 2: None}
over = {}
edges = []
complete = True

# Phases run the offsets in order, then the trial without the read.
for length in range(first, last + 1, step):
    log = os.path.join(out, "runs", "%d.log" % length)
    status = open(os.path.join(out, "runs", "%d.status" % length)).read().strip()
    lines = open(log).read().splitlines()
    if status != "0" or not any(line.startswith("BENCH ") for line in lines):
        print("length %d: no verdict (status %s, log %s)" % (length, status, log))
        complete = False
        continue
    for line in lines:
        if line.startswith("ERROR") and "cycles after acceptance, bound" not in line:
            print("length %d: %s" % (length, line))
            complete = False
        match = re.match(r"latency group (\d+): largest (\d+) cycles over \d+ spans, (.*)", line)
        if match and int(match.group(1)) in worst:
            group, cycles = int(match.group(1)), int(match.group(2))
            if worst[group] is None or cycles > worst[group][0]:
                worst[group] = (cycles, length, match.group(3))
        match = re.match(r"span latency (\d+) cycles, phase (\d+) .*AHB address phase (-?\d+)", line)
        if match and int(match.group(1)) > 56 and int(match.group(2)) <= len(offsets):
            over.setdefault(length, []).append(offsets[int(match.group(2)) - 1])
            edges.append(int(match.group(3)))

for group, name in names.items():
    if worst[group] is None:
        print("largest latency %s: none" % name)
        complete = False
    else:
        print("largest latency %s: %d cycles (P of %d pixels; %s)" % ((name,) + worst[group]))
print("P lengths with a first beat over 56 cycles: %d of %d" % (len(over), len(range(first, last + 1, step))))
for length in sorted(over):
    print("  P of %d pixels, read offsets %s" % (length, " ".join(str(offset) for offset in over[length])))
if edges:
    print("reads that give over 56 cycles take their address phase after edge %d to %d of Q's transfer"
          % (min(edges), max(edges)))
if not complete:
    print("LATENCY SWEEP INCOMPLETE")
    sys.exit(1)
if max(worst[1][0], worst[2][0]) > 56:
    print("LATENCY SWEEP FAIL: over the bound of 56 cycles")
    sys.exit(1)
print("LATENCY SWEEP PASS")
PY
