#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_idle_power.sh
# Idle to busy standard-cell power ratio of paint_gen
# ---------------------------------------------------------------------------
# usage: scripts/run_idle_power.sh [--out DIR] [--slice-db ODB] [--slice-spef SPEF]
#          [--top-db ODB] [--slice-lib LIB] [--limit PCT] [--idle-window idle|busy]
#   the limit is 15%, and --idle-window busy (the busy window read as idle) must fail
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1
root=$(pwd)

out=build/checks/idle_power
slice_db=build/paint_slice/results/ihp-sg13g2/paint_slice/eco/6_final.odb
slice_spef=""
top_db=""
slice_lib=build/paint_slice/views/paint_slice_typ.lib
limit=15
idle_window=idle
usage="usage: scripts/run_idle_power.sh [--out DIR] [--slice-db ODB] [--slice-spef SPEF] [--top-db ODB] [--slice-lib LIB] [--limit PCT] [--idle-window idle|busy]"
while [ $# -gt 0 ]; do
  case "$1" in
    --out)         out="${2:-}"; shift 2 ;;
    --slice-db)    slice_db="${2:-}"; shift 2 ;;
    --slice-spef)  slice_spef="${2:-}"; shift 2 ;;
    --top-db)      top_db="${2:-}"; shift 2 ;;
    --slice-lib)   slice_lib="${2:-}"; shift 2 ;;
    --limit)       limit="${2:-}"; shift 2 ;;
    --idle-window) idle_window="${2:-}"; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "idle power: FAIL: $*"
  exit 1
}

[[ "$limit" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--limit takes a percentage"
case "$idle_window" in
  idle|busy) ;;
  *) fail "--idle-window takes idle or busy" ;;
esac
start_time=$(date +%s)

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in verilator g++ openroad python3 mkfifo; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_libs=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
           "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
             "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
cell_models=$kit/sg13g2_stdcell/verilog
for file in "$cell_lib" "${sram_libs[@]}" "${sram_models[@]}" "$cell_models/sg13g2_stdcell.v" \
            "$cell_models/sg13g2_udp.v" "$platform/rcx_patterns.rules" "$platform/setRC.tcl" \
            designs/paint_gen.json tb/paint_gen_tb.sv "$slice_lib"; do
  [ -f "$file" ] || fail "missing $file"
done

# The top is read at its most advanced stage until it is routed.
if [ -z "$top_db" ]; then
  top_results=build/paint_gen/results/ihp-sg13g2/paint_gen/eco
  for stage in 6_final 5_route 5_1_grt 4_cts 3_place; do
    if [ -f "$top_results/$stage.odb" ]; then
      top_db=$top_results/$stage.odb
      break
    fi
  done
  [ -n "$top_db" ] || fail "no top database in $top_results (give --top-db)"
fi

# Parasitics by stage: a routed database is extracted, a placed one estimated
parasitics_for() {
  case "$(basename "$1" .odb)" in
    6_final|5_route|5_2_route|5_3_fillcell|6_1_fill) echo extract ;;
    *) echo placement ;;
  esac
}
[ -f "$slice_db" ] || fail "missing $slice_db"
[ -f "$top_db" ] || fail "missing $top_db"
slice_sdc=${slice_db%.odb}.sdc
top_sdc=${top_db%.odb}.sdc
[ -f "$slice_sdc" ] || fail "missing $slice_sdc"
[ -f "$top_sdc" ] || fail "missing $top_sdc"
if [ -z "$slice_spef" ] && [ -f "${slice_db%.odb}.spef" ]; then
  slice_spef=${slice_db%.odb}.spef
fi
if [ -n "$slice_spef" ]; then
  [ -f "$slice_spef" ] || fail "missing $slice_spef"
  slice_parasitics=spef
else
  slice_parasitics=$(parasitics_for "$slice_db")
fi
top_parasitics=$(parasitics_for "$top_db")

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.tab "$out"/*.log "$out"/unmatched_*.txt "$out/dump.vcd"

# ---------------------------------------------------------------------------
# Workload run on the RTL
# ---------------------------------------------------------------------------
# The kit's clock gate model, as the bench's other builds use it
awk '/^`celldefine/ { text = ""; keep = 1 }
     keep           { text = text $0 "\n" }
     /^module sg13g2_slgcp_1 / { found = 1 }
     /^endmodule/   { if (found) { printf "%s`endcelldefine\n", text; exit } keep = 0 }' \
    "$cell_models/sg13g2_stdcell.v" > "$out/sg13g2_slgcp_1.v"
grep -q '^module sg13g2_slgcp_1 ' "$out/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in the kit models"

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
                   designs/paint_gen.json)
[ ${#rtl[@]} -gt 0 ] || fail "no RTL files in designs/paint_gen.json"

timeout 900 verilator --binary --timing --trace-vcd --trace-max-array 4096 --trace-max-width 4096 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 2 \
  --Mdir "$out/obj" --top-module idle_power_bench -o bench \
  "${sram_models[@]}" "$out/sg13g2_slgcp_1.v" "$cell_models/sg13g2_udp.v" "${rtl[@]}" \
  tb/paint_gen_tb.sv scripts/idle_power/idle_power_bench.sv > "$out/build.log" 2>&1 \
  || fail "Verilator build failed (log $out/build.log)"
g++ -O2 -std=c++17 -o "$out/vcd_activity" scripts/idle_power/vcd_activity.cpp > "$out/counter_build.log" 2>&1 \
  || fail "activity counter build failed (log $out/counter_build.log)"

# Windows from the run's own figures
timeout 300 "$out/obj/bench" +test=workload +period_ns=7.407 > "$out/workload.log" 2>&1 \
  || fail "workload run ended with an error (log $out/workload.log)"
bench_passed() {
  grep -q "^BENCH PASS$" "$1" && ! grep -q "^BENCH FAIL" "$1"
}
bench_passed "$out/workload.log" || fail "workload run did not pass (log $out/workload.log)"
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)\$/\1/p" "$out/workload.log" | tail -n 1
}
busy_start=$(figure busy_start_ns)
busy_end=$(figure busy_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$busy_start" "$busy_end" "$idle_start" "$idle_end"; do
  [ -n "$value" ] || fail "busy or idle window missing in $out/workload.log"
done
[ "$busy_start" -lt "$busy_end" ] && [ "$busy_end" -le "$idle_start" ] && [ "$idle_start" -lt "$idle_end" ] \
  || fail "windows out of order: busy $busy_start to $busy_end ns, idle $idle_start to $idle_end ns"
echo "busy window $busy_start to $busy_end ns, idle window $idle_start to $idle_end ns"

idle_from=$idle_start
idle_to=$idle_end
if [ "$idle_window" = busy ]; then
  idle_from=$busy_start
  idle_to=$busy_end
  echo "idle window replaced by the busy window"
fi

# The VCD of both windows streams through a pipe into the counter.
mkfifo "$out/dump.vcd" || fail "cannot create $out/dump.vcd"
timeout 600 "$out/vcd_activity" "$out/dump.vcd" idle_power_bench/bench/dut "$out" \
  "busy:$((busy_start * 1000)):$((busy_end * 1000))" "idle:$((idle_from * 1000)):$((idle_to * 1000))" \
  > "$out/activity.log" 2>&1 &
counter=$!
timeout 600 "$out/obj/bench" +test=workload +period_ns=7.407 +dump_file="$out/dump.vcd" \
  +dump_from_ns="$busy_start" +dump_to_ns="$idle_end" > "$out/dump.log" 2>&1
dump_status=$?
wait $counter
counter_status=$?
rm -f "$out/dump.vcd"
[ $dump_status -eq 0 ] && bench_passed "$out/dump.log" \
  || fail "dump run ended with status $dump_status or did not pass (log $out/dump.log)"
[ $counter_status -eq 0 ] || fail "activity counter failed (log $out/activity.log)"
cat "$out/activity.log"

# ---------------------------------------------------------------------------
# Power of both levels
# ---------------------------------------------------------------------------
power_level() {
  local level=$1
  POWER_LEVEL=$level POWER_TABLES="$out" POWER_WINDOWS="busy idle" \
  POWER_RCX_RULES="$platform/rcx_patterns.rules" POWER_SET_RC="$platform/setRC.tcl" \
    timeout 1800 openroad -no_init -no_splash -threads 1 -exit "$root/scripts/idle_power/power.tcl" \
    > "$out/power_$level.log" 2>&1
}

POWER_DB="$slice_db" POWER_SDC="$slice_sdc" POWER_LIBS="$cell_lib" POWER_PARASITICS="$slice_parasitics" \
  POWER_SPEF="${slice_spef:-$out/paint_slice.spef}" POWER_COPIES="u_slice0 u_slice1 u_slice2 u_slice3" \
  power_level slice &
slice_job=$!
POWER_DB="$top_db" POWER_SDC="$top_sdc" POWER_LIBS="$cell_lib ${sram_libs[*]} $slice_lib" \
  POWER_PARASITICS="$top_parasitics" POWER_SPEF="$out/paint_gen.spef" POWER_COPIES="." \
  power_level top &
top_job=$!
wait $slice_job
slice_status=$?
wait $top_job
top_status=$?
[ $slice_status -eq 0 ] || fail "slice power run failed with status $slice_status (log $out/power_slice.log)"
[ $top_status -eq 0 ] || fail "top power run failed with status $top_status (log $out/power_top.log)"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
python3 - "$out/power_slice.log" "$out/power_top.log" "$limit" <<'PY'
import re
import sys

limit = float(sys.argv[3])
power = {}
groups = {}
counts = {}
units = {}
sources = {}
number = r"([0-9.eE+-]+)"
for log in sys.argv[1:3]:
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("POWER ERROR"):
            print(line)
            sys.exit(1)
        match = re.fullmatch(rf"POWER (\w+) (\S+) (\w+) standard_mw {number} macro_mw {number}", line)
        if match:
            power[match.group(1, 2, 3)] = float(match.group(4))
            continue
        match = re.fullmatch(rf"POWER (\w+) (\S+) (\w+) sequential_mw {number} combinational_mw {number} "
                             rf"clock_mw {number} switching_mw {number}", line)
        if match:
            groups[match.group(1, 2, 3)] = [float(value) for value in match.group(4, 5, 6)]
            continue
        match = re.fullmatch(r"POWER (\w+) (\S+) (\w+) registers (\d+) annotated (\d+) ports (\d+) "
                             r"nets (\d+) annotated (\d+) propagated (\d+)", line)
        if match:
            counts[match.group(1, 2, 3)] = [int(value) for value in match.groups()[3:]]
            continue
        match = re.fullmatch(rf"POWER (\w+) (\S+) (\w+) unit {number} (.+)", line)
        if match:
            units.setdefault(match.group(1, 2, 3), []).append((float(match.group(4)), match.group(5)))
            continue
        match = re.fullmatch(r"POWER (\w+) parasitics (\w+)", line)
        if match:
            sources[match.group(1)] = match.group(2)
    if not re.search(r"^POWER \w+ done$", text, re.M):
        print(f"no complete power report in {log}")
        sys.exit(1)

parts = [("slice", f"u_slice{index}") for index in range(4)] + [("top", ".")]
keys = [(level, copy, window) for level, copy in parts for window in ("busy", "idle")]
missing = [key for key in keys if key not in power or key not in groups or key not in counts]
if missing:
    print(f"power, groups or annotation missing for {missing}")
    sys.exit(1)

for key in keys:
    if abs(sum(groups[key]) - power[key]) > 0.01 * power[key] + 1e-6:
        print(f"sequential, combinational and clock power of {key} do not add up to its standard cells")
        sys.exit(1)

def label(level, copy):
    return "top" if level == "top" else copy

# Annotation: register outputs named in the VCD, nets whose driver was set from it
ok = True
for level, copy in parts:
    registers, hits, ports, nets, annotated, propagated = counts[level, copy, "busy"]
    share = 100.0 * hits / registers if registers else 0.0
    print(f"annotation {label(level, copy):8s} registers {hits:5d} of {registers:5d} ({share:5.1f}%), "
          f"nets {annotated:6d} annotated from the VCD and {propagated:6d} propagated, {ports} input ports")
    if share < 90.0:
        print(f"annotation of {label(level, copy)} implausibly low: under 90% of its registers")
        ok = False
print("registers without a name in the VCD are listed in unmatched_slice.txt and unmatched_top.txt")
print(f"parasitics: slice {sources.get('slice', 'unknown')}, top {sources.get('top', 'unknown')}")

# Busy combinational activity is propagated from the registers without timing, and the
# probability propagation through the multipliers overstates it several times. The ratio
# is judged against a busy floor instead (busy registers and clock tree plus the idle
# combinational power), which gives the higher ratio.
rows = []
for level, copy in parts:
    busy = power[level, copy, "busy"]
    idle = power[level, copy, "idle"]
    sequential, combinational, clock = groups[level, copy, "busy"]
    floor = busy - combinational + groups[level, copy, "idle"][1]
    rows.append((label(level, copy), busy, floor, idle))
slices = [sum(row[column] for row in rows[:4]) for column in (1, 2, 3)]
total = [sum(row[column] for row in rows) for column in (1, 2, 3)]
if sources.get("top") == "placement":
    print("note: the top is not routed, so its wire loads are estimated from placement")
print("busy floor: busy sequential and clock-tree power plus idle combinational power")
print("standard-cell power at the typical corner, mW")
print(f"  {'level':10s} {'busy':>10s} {'busy floor':>10s} {'idle':>10s}")
for name, busy, floor, idle in rows:
    print(f"  {name:10s} {busy:10.3f} {floor:10.3f} {idle:10.3f}")
print(f"  {'slices':10s} {slices[0]:10.3f} {slices[1]:10.3f} {slices[2]:10.3f}")
print(f"  {'total':10s} {total[0]:10.3f} {total[1]:10.3f} {total[2]:10.3f}")
for key in (("top", ".", "idle"), ("slice", "u_slice0", "idle")):
    level_idle = power[key]
    shown = [f"{name} {value:.3f}" for value, name in sorted(units.get(key, []), reverse=True)
             if value >= 0.02 * level_idle]
    print(f"idle by unit, {label(*key[:2])}: " + ", ".join(shown))
if total[1] <= 0.0:
    print("no busy power")
    sys.exit(1)
ratio = 100.0 * total[2] / total[0]
judged = 100.0 * total[2] / total[1]
print(f"FIGURE busy_power_mw {total[0]:.3f}")
print(f"FIGURE busy_floor_power_mw {total[1]:.3f}")
print(f"FIGURE idle_power_mw {total[2]:.3f}")
print(f"FIGURE idle_power_ratio_pct {judged:.2f}")
print(f"idle to busy {ratio:.2f}%, idle to busy floor {judged:.2f}% (judged), limit {limit:g}%")
if judged > limit:
    ok = False
sys.exit(0 if ok else 1)
PY
status=$?
echo "slice database $slice_db (${slice_parasitics}${slice_spef:+ $slice_spef}), top database $top_db ($top_parasitics)"
echo "runtime $(( $(date +%s) - start_time )) s"
[ $status -eq 0 ] || fail "idle power over the limit, annotation too low or report unparsed (logs in $out)"
echo "idle power: PASS"
