#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ir_split.sh
# Static drop split between the top and the slices
# ---------------------------------------------------------------------------
# usage: scripts/run_ir_split.sh [--out DIR] [--slice-db ODB] [--top-db ODB] [--top-views DIR]
#          [--slice-lib LIB] [--activity A] [--top-limit PCT] [--slice-limit PCT]
#          [--total-limit PCT] [--crossings N]
#   the limits default to the sign-off limits of both levels and their sum;
#   --crossings 1 (each slice fed at one crossing per rail) must fail
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1
root=$(pwd)

out=build/checks/ir_split
slice_db=build/paint_slice/results/ihp-sg13g2/paint_slice/eco/6_final.odb
top_db=build/paint_gen/results/ihp-sg13g2/paint_gen/eco/6_final.odb
top_views=""
slice_lib=build/paint_slice/views/paint_slice_typ.lib
activity=0.2
top_limit=""
slice_limit=""
total_limit=""
crossings=all
usage="usage: scripts/run_ir_split.sh [--out DIR] [--slice-db ODB] [--top-db ODB] [--top-views DIR] [--slice-lib LIB] [--activity A] [--top-limit PCT] [--slice-limit PCT] [--total-limit PCT] [--crossings N]"
while [ $# -gt 0 ]; do
  case "$1" in
    --out)         out="${2:-}"; shift 2 ;;
    --slice-db)    slice_db="${2:-}"; shift 2 ;;
    --top-db)      top_db="${2:-}"; shift 2 ;;
    --top-views)   top_views="${2:-}"; shift 2 ;;
    --slice-lib)   slice_lib="${2:-}"; shift 2 ;;
    --activity)    activity="${2:-}"; shift 2 ;;
    --top-limit)   top_limit="${2:-}"; shift 2 ;;
    --slice-limit) slice_limit="${2:-}"; shift 2 ;;
    --total-limit) total_limit="${2:-}"; shift 2 ;;
    --crossings)   crossings="${2:-}"; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

fail() {
  echo "ir split: FAIL: $*"
  exit 1
}

number='^[0-9]+(\.[0-9]+)?$'
[[ "$activity" =~ $number ]] || fail "--activity takes a number"
for value in "$top_limit" "$slice_limit" "$total_limit"; do
  [ -z "$value" ] || [[ "$value" =~ $number ]] || fail "a limit takes a percentage"
done
[ "$crossings" = all ] || [[ "$crossings" =~ ^[1-9][0-9]*$ ]] || fail "--crossings takes a count"
start_time=$(date +%s)

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------
for tool in openroad python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/ihp-sg13g2
cell_lib=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
tech_lef=$platform/lef/sg13g2_tech.lef

# The SRAM Liberty copies are written beside the top's flow results.
[ -n "$top_views" ] || top_views=${top_db%/results/*}/views
sram_libs=("$top_views/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
           "$top_views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")
slice_sdc=${slice_db%.odb}.sdc
slice_spef=${slice_db%.odb}.spef
top_sdc=${top_db%.odb}.sdc
for file in "$cell_lib" "$tech_lef" "$platform/setRC.tcl" "${sram_libs[@]}" "$slice_lib" \
            "$slice_db" "$slice_sdc" "$slice_spef" "$top_db" "$top_sdc" \
            signoff/paint_gen.limits.toml signoff/paint_slice.limits.toml; do
  [ -f "$file" ] || fail "missing $file"
done

# A routed top brings its own parasitics, a placed one is estimated.
top_spef=${top_db%.odb}.spef
[ -f "$top_spef" ] || top_spef=""

supply=$(sed -n 's/^ *nom_voltage *: *\([0-9.]*\) *;.*/\1/p' "$cell_lib" | head -n 1)
[[ "$supply" =~ $number ]] || fail "no nom_voltage in $cell_lib"

# Each level's sign-off limit, and their sum for the two levels together
sign_off_limit() {
  python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' "$1"
}
[ -n "$top_limit" ] || top_limit=$(sign_off_limit signoff/paint_gen.limits.toml) \
  || fail "no ir_drop_pct in signoff/paint_gen.limits.toml"
[ -n "$slice_limit" ] || slice_limit=$(sign_off_limit signoff/paint_slice.limits.toml) \
  || fail "no ir_drop_pct in signoff/paint_slice.limits.toml"
[ -n "$total_limit" ] || total_limit=$(python3 -c "print($top_limit + $slice_limit)")

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.log "$out"/*.csv "$out"/*.tsv "$out"/*.txt "$out"/*.vsrc "$out"/*.lef

openroad_run() {
  local log=$1
  local script=$2
  timeout 1800 openroad -no_init -no_splash -threads 1 -exit "$root/scripts/ir_split/$script" > "$log" 2>&1
}

# ---------------------------------------------------------------------------
# Feeds and power
# ---------------------------------------------------------------------------
(
  IR_TOP_DB="$top_db" IR_OUT="$out" IR_SUPPLY="$supply" IR_SLICE_MASTER=paint_slice \
    IR_TOP_PIN_LAYER=TopMetal2 IR_TOP_STRAP_LAYER=TopMetal1 IR_SLICE_PIN_LAYER=Metal5 \
    openroad_run "$out/feeds.log" feeds.tcl || exit 1
  IR_LIBS="$cell_lib ${sram_libs[*]} $slice_lib" IR_DB="$top_db" IR_SDC="$top_sdc" IR_SPEF="$top_spef" \
    IR_SET_RC="$platform/setRC.tcl" IR_ACTIVITY="$activity" IR_SKIP_MASTER=paint_slice \
    IR_POWER="$out/top_power.tsv" openroad_run "$out/power_top.log" power.tcl
) &
top_job=$!
IR_LIBS="$cell_lib" IR_DB="$slice_db" IR_SDC="$slice_sdc" IR_SPEF="$slice_spef" IR_SET_RC="" \
  IR_ACTIVITY="$activity" IR_SKIP_MASTER="" IR_POWER="$out/slice_power.tsv" \
  openroad_run "$out/power_slice.log" power.tcl
slice_status=$?
wait $top_job
top_status=$?
[ $top_status -eq 0 ] || fail "feeds or top power failed (logs $out/feeds.log, $out/power_top.log)"
[ $slice_status -eq 0 ] || fail "slice power failed (log $out/power_slice.log)"
for log in feeds power_top power_slice; do
  grep -q "^IR \(feeds\|power\) done$" "$out/$log.log" || fail "$out/$log.log did not finish"
done
grep "^IR \(top\|crossings\)" "$out/feeds.log"

slice_watts=$(sed -n 's/^IR power .* total_w \([0-9.eE+-]*\)$/\1/p' "$out/power_slice.log")
[ -n "$slice_watts" ] || fail "no slice power in $out/power_slice.log"

# ---------------------------------------------------------------------------
# Slice feeds by placement
# ---------------------------------------------------------------------------
# Slices whose crossings fall on the same points of the slice are solved once.
python3 - "$out" "$crossings" "$supply" <<'PY' || fail "no slice feeds (see $out/feeds.log)"
import csv
import sys

out, limit, supply = sys.argv[1], sys.argv[2], sys.argv[3]
rows = list(csv.DictReader(open(f"{out}/crossings.csv")))
kept = {}
used = []
for row in rows:
    key = (row["instance"], row["net"])
    if limit != "all" and kept.get(key, 0) >= int(limit):
        continue
    kept[key] = kept.get(key, 0) + 1
    used.append(row)
if not used:
    sys.exit(1)
with open(f"{out}/crossings_used.csv", "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    writer.writerows(used)

instances = sorted({row["instance"] for row in used})
points = {name: frozenset((row["net"], row["slice_x_um"], row["slice_y_um"], row["size_um"])
                          for row in used if row["instance"] == name) for name in instances}
placements = {}
for name in instances:
    placements.setdefault(points[name], []).append(name)
runs = []
with open(f"{out}/placements.txt", "w") as table:
    for feeds, members in placements.items():
        first = members[0]
        for net in ("VDD", "VSS"):
            chosen = sorted((float(x), float(y), size) for rail, x, y, size in feeds if rail == net)
            if not chosen:
                print(f"{first} has no {net} crossing")
                sys.exit(1)
            voltage = supply if net == "VDD" else "0"
            with open(f"{out}/slice_{first}_{net}.vsrc", "w") as vsrc:
                for x, y, size in chosen:
                    vsrc.write(f"{x:.4f},{y:.4f},{size},{voltage}\n")
            runs.append(f"slice_{first}_{net} {net} {out}/slice_{first}_{net}.vsrc")
        table.write(f"{first} {' '.join(members)}\n")
open(f"{out}/slice_runs.txt", "w").write(" ".join(runs) + "\n")
PY
echo "slice placements: $(awk '{ $1 = ""; printf "[%s ]", $0 }' "$out/placements.txt")"

# ---------------------------------------------------------------------------
# Grid solves
# ---------------------------------------------------------------------------
IR_DB="$top_db" IR_TECH_LEF="$tech_lef" IR_SUPPLY="$supply" IR_POWER="$out/top_power.tsv" \
  IR_PROBES="$out/crossings_used.csv" IR_SLICE_PIN_LAYER=Metal5 IR_SLICE_WATTS="$slice_watts" \
  IR_FEED_PIN_LAYER="" IR_OUT="$out" \
  IR_RUNS="top_VDD VDD $out/top_VDD.vsrc top_VSS VSS $out/top_VSS.vsrc" \
  openroad_run "$out/grid_top.log" grid.tcl &
top_job=$!
IR_DB="$slice_db" IR_TECH_LEF="$tech_lef" IR_SUPPLY="$supply" IR_POWER="$out/slice_power.tsv" \
  IR_PROBES="" IR_SLICE_PIN_LAYER=Metal5 IR_SLICE_WATTS="" IR_FEED_PIN_LAYER=Metal5 IR_OUT="$out" \
  IR_RUNS="$(cat "$out/slice_runs.txt")" openroad_run "$out/grid_slice.log" grid.tcl
slice_status=$?
wait $top_job
top_status=$?
for level in top slice; do
  grep -h "^\[ERROR\|^IR ERROR\|^Error\|PSM-0039" "$out/grid_$level.log" | head -n 8
done
[ $top_status -eq 0 ] || fail "top grid solve failed (log $out/grid_top.log)"
[ $slice_status -eq 0 ] || fail "slice grid solve failed (log $out/grid_slice.log)"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
python3 - "$out" "$supply" "$activity" "$top_limit" "$slice_limit" "$total_limit" "${top_spef:-placement}" "$top_db" \
  "$slice_db" <<'PY'
import csv
import re
import sys

out = sys.argv[1]
supply = float(sys.argv[2])
activity = sys.argv[3]
top_limit, slice_limit, total_limit = (float(value) for value in sys.argv[4:7])
top_parasitics, top_db, slice_db = sys.argv[7:10]


def stop(message):
    print(f"ir split: FAIL: {message}")
    sys.exit(1)


def power_total(log):
    match = re.search(r"^IR power instances (\d+) skipped (\d+) parasitics (\w+) total_w (\S+)$",
                      open(log).read(), re.M)
    if not match:
        stop(f"no power total in {log}")
    return float(match.group(4)), match.group(3), int(match.group(1))


# Worst drop of every run from the solver's report
def reports(log):
    text = open(log).read()
    if not re.search(r"^IR grid done$", text, re.M):
        stop(f"{log} did not finish")
    found = {}
    for match in re.finditer(r"^IR run (\S+) net (\S+) sources \S+$(.*?)^IR run \1 done$", text, re.M | re.S):
        name, net, body = match.groups()
        worst = re.search(r"^Worstcase IR drop\s*:\s*(\S+) V$", body, re.M)
        volts = re.search(r"^Supply voltage\s*:\s*(\S+) V$", body, re.M)
        if not worst or not volts:
            stop(f"no IR report for {name} in {log}")
        if net == "VDD" and abs(float(volts.group(1)) - supply) > 1e-3:
            stop(f"{name} solved at {volts.group(1)} V")
        found[name] = (net, float(worst.group(1)))
    return found


def voltages(name):
    rows = list(csv.DictReader(open(f"{out}/{name}.voltage.csv")))
    if not rows:
        stop(f"no voltages in {out}/{name}.voltage.csv")
    return rows


def drop(net, volts):
    return supply - volts if net == "VDD" else volts


def percent(value):
    return 100.0 * value / supply


# The worst terminal must match the solver's worst node, as every sink is a terminal.
def worst_of(name, net, rows, reported):
    worst = max(drop(net, float(row["Voltage"])) for row in rows)
    if abs(worst - reported) > 0.006 * reported + 2e-6:
        stop(f"{name}: worst terminal drop {worst * 1e3:.4f} mV against the solver's {reported * 1e3:.4f} mV")
    return worst


top_runs = reports(f"{out}/grid_top.log")
slice_runs = reports(f"{out}/grid_slice.log")
placements = [line.split() for line in open(f"{out}/placements.txt")]
top_watts, _, top_cells = power_total(f"{out}/power_top.log")
slice_watts, slice_parasitics, slice_cells = power_total(f"{out}/power_slice.log")
crossings = list(csv.DictReader(open(f"{out}/crossings_used.csv")))

ok = True
table = []
details = []
for net in ("VDD", "VSS"):
    name = f"top_{net}"
    if name not in top_runs:
        stop(f"no top run for {net}")
    rows = voltages(name)
    top_worst = worst_of(name, net, rows, top_runs[name][1])
    probes = {}
    for row in rows:
        match = re.fullmatch(r"ir_probe_(\S+)_" + net + r"_\d+", row["Instance"])
        if match:
            probes.setdefault(match.group(1), []).append(drop(net, float(row["Voltage"])))
    expected = {}
    for row in crossings:
        if row["net"] == net:
            expected[row["instance"]] = expected.get(row["instance"], 0) + 1
    for instance, count in expected.items():
        if len(probes.get(instance, [])) != count:
            stop(f"{len(probes.get(instance, []))} of {count} {net} crossings of {instance} reported by the top run")

    worst_sum = 0.0
    worst_cross = 0.0
    worst_slice = 0.0
    for first, *members in placements:
        name = f"slice_{first}_{net}"
        if name not in slice_runs:
            stop(f"no slice run {name}")
        slice_worst = worst_of(name, net, voltages(name), slice_runs[name][1])
        worst_slice = max(worst_slice, slice_worst)
        for instance in members:
            cross = max(probes[instance])
            worst_cross = max(worst_cross, cross)
            worst_sum = max(worst_sum, cross + slice_worst)
            details.append((net, instance, first, expected[instance], cross, slice_worst, cross + slice_worst))
    verdict = (percent(top_worst) <= top_limit and percent(worst_slice) <= slice_limit
               and percent(worst_sum) <= total_limit)
    ok = ok and verdict
    table.append((net, top_worst, worst_cross, worst_slice, worst_sum, verdict))

print(f"power at the typical corner ({supply:.2f} V), global activity {activity}, every clock running:")
print(f"  slice {slice_watts * 1e3:8.2f} mW  ({slice_cells} cells, parasitics {slice_parasitics})")
print(f"  top   {top_watts * 1e3:8.2f} mW  ({top_cells} cells and SRAMs, parasitics "
      f"{'spef' if top_parasitics != 'placement' else 'estimated from placement'}) "
      f"plus {len({row['instance'] for row in crossings})} slices")
if top_parasitics == "placement":
    print("note: development run on an unrouted top; its grid is complete, its power an estimate")
print()
print("feeds and crossings, drop per slice instance, mV:")
print(f"  {'rail':4s} {'instance':10s} {'solved as':10s} {'feeds':>5s} {'top':>8s} {'slice':>8s} {'sum':>8s}")
for net, instance, first, count, cross, slice_worst, total in details:
    print(f"  {net:4s} {instance:10s} {first:10s} {count:5d} {cross * 1e3:8.3f} {slice_worst * 1e3:8.3f} "
          f"{total * 1e3:8.3f}")
print()
print(f"static drop per rail, % of {supply:.2f} V:")
print(f"  {'rail':4s} {'top worst':>10s} {'top at feeds':>13s} {'slice worst':>12s} {'sum':>8s}")
for net, top_worst, cross, slice_worst, total, verdict in table:
    print(f"  {net:4s} {percent(top_worst):10.3f} {percent(cross):13.3f} {percent(slice_worst):12.3f} "
          f"{percent(total):8.3f}  {'PASS' if verdict else 'FAIL'}")
print(f"  {'limit':4s} {top_limit:10.3f} {'':13s} {slice_limit:12.3f} {total_limit:8.3f}")
for net, top_worst, cross, slice_worst, total, verdict in table:
    print(f"FIGURE ir_split_{net.lower()}_top_pct {percent(top_worst):.4f}")
    print(f"FIGURE ir_split_{net.lower()}_top_at_feeds_pct {percent(cross):.4f}")
    print(f"FIGURE ir_split_{net.lower()}_slice_pct {percent(slice_worst):.4f}")
    print(f"FIGURE ir_split_{net.lower()}_sum_pct {percent(total):.4f}")
print(f"top database {top_db}, slice database {slice_db}")
sys.exit(0 if ok else 1)
PY
status=$?
echo "runtime $(( $(date +%s) - start_time )) s"
if [ $status -eq 0 ]; then
  echo "ir split: PASS"
else
  echo "ir split: FAIL"
fi
exit $status
