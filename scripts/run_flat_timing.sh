#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_flat_timing.sh
# Flat timing of paint_gen with its four slices
# ---------------------------------------------------------------------------
# usage: scripts/run_flat_timing.sh [--out DIR] [--top-netlist V|ODB] [--top-spef SPEF]
#          [--slice-netlist V|ODB] [--slice-spef SPEF] [--jobs N] [--no-top-spef]
#   a database is written out as Verilog with its antenna diodes; {corner} in
#   a SPEF path stands for the corner's name; by default both levels' SPEFs are
#   the parasitics that the sign-off runs of 'make signoff' extracted, per corner;
#   --no-top-spef times the top without parasitics, which is never a valid result
set -u -o pipefail
caller=$(pwd)
cd "$(dirname "$0")/.." || exit 1
root=$(pwd)

usage() {
  sed -n 's/^# \{0,1\}//; /^usage:/,/valid result$/p' "$0" >&2
  exit 2
}

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *)  echo "$caller/$1" ;;
  esac
}

out=$root/build/flat_timing
top_netlist=$root/build/paint_gen/results/ihp-sg13g2/paint_gen/eco/6_final.odb
top_spef=$root/build/signoff/paint_gen/parasitics/{corner}.spef
slice_netlist=$root/build/paint_slice/results/ihp-sg13g2/paint_slice/eco/6_final.odb
slice_spef=$root/build/signoff/paint_slice/parasitics/{corner}.spef
jobs=2
no_top_spef=0
while [ $# -gt 0 ]; do
  case "$1" in
    --out)           [ $# -ge 2 ] || usage; out=$(absolute "$2"); shift 2 ;;
    --top-netlist)   [ $# -ge 2 ] || usage; top_netlist=$(absolute "$2"); shift 2 ;;
    --top-spef)      [ $# -ge 2 ] || usage; top_spef=$(absolute "$2"); shift 2 ;;
    --slice-netlist) [ $# -ge 2 ] || usage; slice_netlist=$(absolute "$2"); shift 2 ;;
    --slice-spef)    [ $# -ge 2 ] || usage; slice_spef=$(absolute "$2"); shift 2 ;;
    --jobs)          [ $# -ge 2 ] || usage; jobs=$2; shift 2 ;;
    --no-top-spef)   no_top_spef=1; shift ;;
    *) usage ;;
  esac
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || usage

mkdir -p "$out" || exit 1
summary=$out/flat_timing.txt
rm -f "$summary" "$out/flat_timing.csv" "$out/flat_paths.csv" "$out/flat_scan_enable.csv"

fail() {
  echo "flat-timing: FAIL: $*" | tee "$summary"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/ihp-sg13g2/lib
srams="RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
modes="func shift"
corners="slow_1p08V_125C fast_1p32V_m40C"
declare -A sram_corner=([slow_1p08V_125C]=slow_1p08V_125C [fast_1p32V_m40C]=fast_1p32V_m55C)

command -v sta >/dev/null || fail "sta not found"
command -v openroad >/dev/null || fail "openroad not found"
command -v python3 >/dev/null || fail "python3 not found"

needed=("$top_netlist" "$slice_netlist")
for corner in $corners; do
  needed+=("${slice_spef//\{corner\}/$corner}" "$libraries/sg13g2_stdcell_$corner.lib")
  [ $no_top_spef -eq 1 ] || needed+=("${top_spef//\{corner\}/$corner}")
  for sram in $srams; do
    needed+=("$libraries/${sram}_${sram_corner[$corner]}.lib")
  done
done
for mode in $modes; do
  needed+=("$root/constraints/paint_gen/$mode.sdc")
done
for file in "${needed[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# A flow's 6_final.v leaves out the antenna diodes, which its SPEF still
# names, and a diode can sit inside a net's RC tree (the slice's scan_en).
# A database is therefore written out again with only the spacers removed.
netlist() {
  local source=$1 name=$2
  local target=$out/netlists/$name.v
  case "$source" in
    *.odb) ;;
    *) echo "$source"; return 0 ;;
  esac
  mkdir -p "$out/netlists"
  cat > "$out/netlists/$name.tcl" <<TCL
read_db {$source}
set spacers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [\$master getType]]} {
      lappend spacers [\$master getName]
    }
  }
}
write_verilog -remove_cells \$spacers {$target}
TCL
  rm -f "$target"
  openroad -no_splash -no_init -threads 1 -exit "$out/netlists/$name.tcl" \
    > "$out/netlists/$name.log" 2>&1 || return 1
  [ -s "$target" ] || return 1
  echo "$target"
}

top_verilog=$(netlist "$top_netlist" paint_gen) || fail "cannot write a netlist from $top_netlist"
slice_verilog=$(netlist "$slice_netlist" paint_slice) || fail "cannot write a netlist from $slice_netlist"

# ---------------------------------------------------------------------------
# Run-time SRAM views
# ---------------------------------------------------------------------------
# The kit states the data outputs' max_capacitance in farads in a library
# whose unit is the picofarad. The copies state it in picofarads, as the
# top flow's own copies do.
mkdir -p "$out/views"
for corner in $corners; do
  for sram in $srams; do
    view=$out/views/${sram}_${sram_corner[$corner]}.lib
    sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' \
      "$libraries/${sram}_${sram_corner[$corner]}.lib" > "$view"
    grep -q 'max_capacitance  : "0.064"' "$view" || fail "no max_capacitance to correct in $view"
  done
done

# ---------------------------------------------------------------------------
# One sta session per mode and corner
# ---------------------------------------------------------------------------
session() {
  local mode=$1 corner=$2
  local folder=$out/$mode/$corner
  local liberty="$libraries/sg13g2_stdcell_$corner.lib"
  for sram in $srams; do
    liberty="$liberty $out/views/${sram}_${sram_corner[$corner]}.lib"
  done
  local spef=${top_spef//\{corner\}/$corner}
  [ $no_top_spef -eq 0 ] || spef=""
  rm -rf "$folder"
  mkdir -p "$folder"
  cd "$folder" || return 1
  local start=$SECONDS
  FLAT_ROOT=$root \
  FLAT_LIBERTY=$liberty \
  FLAT_SDC=$root/constraints/paint_gen/$mode.sdc \
  FLAT_TOP_NETLIST=$top_verilog \
  FLAT_TOP_SPEF=$spef \
  FLAT_SLICE_NETLIST=$slice_verilog \
  FLAT_SLICE_SPEF=${slice_spef//\{corner\}/$corner} \
  FLAT_RESULTS=$folder/results.tsv \
    timeout 3600 sta -no_splash -no_init -threads 1 -exit "$root/scripts/flat_timing.tcl" > sta.log 2>&1
  echo $? > status
  echo $((SECONDS - start)) > seconds
}

begin=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "flat-timing: $mode $corner"
    session "$mode" "$corner" &
  done
done
wait
elapsed=$((SECONDS - begin))

# ---------------------------------------------------------------------------
# Tables and verdict
# ---------------------------------------------------------------------------
python3 - "$out" "$modes" "$corners" "$no_top_spef" "$elapsed" \
  "$top_netlist" "$top_spef" "$slice_netlist" "$slice_spef" <<'PY' | tee "$summary"
import csv
import os
import re
import sys

out, modes, corners, no_top_spef, elapsed = sys.argv[1:6]
top_netlist, top_spef, slice_netlist, slice_spef = sys.argv[6:10]
modes = modes.split()
corners = corners.split()
development = no_top_spef == "1"
instances = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "top"]
classes = {"within": "within", "in": "into", "out": "out of"}
# scan_en is free in shift mode, where every SCE pin of these groups is timed
scan_groups = [(instance, "paint_clk", kind) for instance in instances for kind in ("flop", "gate")]
scan_groups += [("top", "fabric_clk", "flop"), ("top", "fabric_clk", "gate")]

failures = []
notes = []
summary = []
paths = []
scan_rows = []

for mode in modes:
    for corner in corners:
        folder = os.path.join(out, mode, corner)
        label = f"{mode} {corner}"

        try:
            status = int(open(os.path.join(folder, "status")).read())
            seconds = int(open(os.path.join(folder, "seconds")).read())
        except (OSError, ValueError):
            failures.append(f"{label}: no exit status from sta")
            continue
        if status != 0:
            reason = "timed out" if status == 124 else f"ended with status {status}"
            failures.append(f"{label}: sta {reason} (log {folder}/sta.log)")

        # log: errors, and objects that a SPEF names but the netlists lack
        missing = 0
        warnings = {}
        try:
            log = open(os.path.join(folder, "sta.log"), errors="replace").read().splitlines()
        except OSError:
            log = []
            failures.append(f"{label}: no sta log")
        for line in log:
            if line.startswith("Error"):
                failures.append(f"{label}: {line}")
            match = re.match(r"Warning (\d+): ", line)
            if not match:
                continue
            number = match.group(1)
            if number in ("1648", "1650") or re.search(r"\.spef line \d+", line):
                missing += 1
                continue
            warnings[number] = warnings.get(number, 0) + 1
        if missing:
            failures.append(f"{label}: {missing} SPEF lines name objects that the netlists lack (log {folder}/sta.log)")
        for number, count in sorted(warnings.items()):
            notes.append(f"{label}: {count} x sta warning {number}")

        # results
        rows = {}
        counts = {}
        scan = {}
        ended = False
        try:
            lines = open(os.path.join(folder, "results.tsv")).read().splitlines()
        except OSError:
            lines = []
            failures.append(f"{label}: no results.tsv")
        for line in lines:
            fields = line.split("\t")
            kind = fields[0]
            if kind == "end" and len(fields) == 1:
                ended = True
            elif kind == "cells" and len(fields) == 2:
                counts["cells"] = fields[1]
            elif kind == "endpoints" and len(fields) == 3:
                counts[fields[1]] = fields[2]
            elif kind == "parasitics" and len(fields) == 4:
                owner, whole, partial = fields[1], int(fields[2]), int(fields[3])
                if whole or partial:
                    text = (f"{label}: {owner} has {whole} loaded nets without parasitics "
                            f"and {partial} loads missing from their net's parasitics")
                    if owner == "top" and development:
                        notes.append(text)
                    elif development and partial and not whole:
                        notes.append(text + " (boundary nets, whose top part has no SPEF)")
                    else:
                        failures.append(text)
            elif kind == "mean" and len(fields) == 2 and fields[1] == "top":
                counts["mean"] = "top"
            elif kind == "reference" and len(fields) == 3:
                notes.append(f"{label}: port budgets of {fields[1]} count from {fields[2]}")
            elif kind == "setup" and len(fields) == 2:
                notes.append(f"{label}: check_setup: {fields[1]} ({folder}/check_setup.rpt)")
            elif kind == "scan" and len(fields) == 9:
                try:
                    figures = [int(value) for value in fields[4:7]]
                except ValueError:
                    failures.append(f"{label}: unparsed line: {line}")
                    continue
                scan[tuple(fields[1:4])] = figures + fields[7:9]
            elif kind == "path" and len(fields) == 5 and fields[4] == "none":
                failures.append(f"{label}: no {fields[1]} path {classes.get(fields[3], fields[3])} {fields[2]}")
            elif kind == "path" and len(fields) == 7 and fields[1] in ("setup", "hold") \
                    and fields[2] in instances and fields[3] in classes:
                try:
                    slack = float(fields[4])
                except ValueError:
                    failures.append(f"{label}: unparsed line: {line}")
                    continue
                rows[(fields[1], fields[2], fields[3])] = (slack, fields[5], fields[6])
            else:
                failures.append(f"{label}: unparsed line: {line}")
        if not ended:
            failures.append(f"{label}: results.tsv is empty or ends early")
        if lines and counts.get("mean") != "top":
            failures.append(f"{label}: the port budgets' mean was not taken over the top's own registers")

        # slack at the slice pins and clock arrivals, for the rebudget
        try:
            pins = open(os.path.join(folder, "pins.tsv")).read().splitlines()
        except OSError:
            pins = []
            failures.append(f"{label}: no pins.tsv")
        if not pins or pins[-1] != "end":
            failures.append(f"{label}: pins.tsv is empty or ends early")

        # scan enable: timed at every SCE pin in shift mode
        for group, (count, setup_untimed, hold_untimed, setup, hold) in sorted(scan.items()):
            scan_rows.append([mode, corner, *group, str(count), str(setup_untimed), str(hold_untimed), setup, hold])
            name = " ".join(group)
            if mode != "shift":
                continue
            if group not in scan_groups:
                failures.append(f"{label}: scan_en reaches {count} SCE pins of an unexpected group {name}")
            if setup_untimed or hold_untimed:
                failures.append(f"{label}: scan_en {name}: {setup_untimed} of {count} SCE pins without setup "
                                f"and {hold_untimed} without hold check")
            for check, slack in (("setup", setup), ("hold", hold)):
                if slack == "none":
                    failures.append(f"{label}: scan_en {name}: no {check} slack")
                elif float(slack) < 0:
                    failures.append(f"{label}: scan_en {name} {check} {slack} ns ({folder}/scan_enable.rpt)")
        if mode == "shift" and ended:
            for group in scan_groups:
                if group not in scan:
                    failures.append(f"{label}: no SCE pin of {' '.join(group)} found")
        if ended:
            notes.append(f"{label}: {counts.get('cells', '?')} leaf cells, {counts.get('setup', '?')} setup "
                         f"and {counts.get('hold', '?')} hold endpoints timed")

        order = lambda item: (item[0][0] != "setup", item[0][1], list(classes).index(item[0][2]))
        for (check, instance, kind), (slack, start, stop) in sorted(rows.items(), key=order):
            paths.append([mode, corner, instance, kind, check, f"{slack:.4f}", start, stop])
            if slack < 0:
                failures.append(f"{label} {instance} {check} {slack:.4f} ns, "
                                f"{classes[kind]}: {start} -> {stop}")
        for instance in instances:
            worst = {}
            for check in ("setup", "hold"):
                found = [rows[key][0] for key in rows if key[0] == check and key[1] == instance]
                worst[check] = f"{min(found):.4f}" if found else "-"
            summary.append([mode, corner, instance, worst["setup"], worst["hold"], str(seconds)])

with open(os.path.join(out, "flat_timing.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "corner", "instance", "setup_ns", "hold_ns", "seconds"])
    writer.writerows(summary)
with open(os.path.join(out, "flat_paths.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "corner", "instance", "paths", "check", "slack_ns", "startpoint", "endpoint"])
    writer.writerows(paths)
with open(os.path.join(out, "flat_scan_enable.csv"), "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["mode", "corner", "instance", "clock", "kind", "pins", "no_setup", "no_hold",
                     "setup_ns", "hold_ns"])
    writer.writerows(scan_rows)

if development:
    print("DEVELOPMENT RUN: the top is timed without parasitics, so no figure below is valid")
print(f"top netlist    {top_netlist}")
print(f"top SPEF       {'none' if development else top_spef}")
print(f"slice netlist  {slice_netlist}")
print(f"slice SPEF     {slice_spef}")
print()
print(f"{'mode':6} {'corner':16} {'instance':9} {'setup_ns':>9} {'hold_ns':>9} {'seconds':>8}")
for row in summary:
    print(f"{row[0]:6} {row[1]:16} {row[2]:9} {row[3]:>9} {row[4]:>9} {row[5]:>8}")
print()
print("Worst paths across the slice boundary (top register or port to slice register, and back)")
print(f"{'mode':6} {'corner':16} {'instance':9} {'paths':7} {'check':6} {'slack_ns':>9}  startpoint -> endpoint")
for row in paths:
    if row[3] == "within":
        continue
    print(f"{row[0]:6} {row[1]:16} {row[2]:9} {classes[row[3]]:7} {row[4]:6} {row[5]:>9}  {row[6]} -> {row[7]}")
print()
print("SCE pins of scan flops and clock gates, timed from scan_en (held in functional mode)")
print(f"{'mode':6} {'corner':16} {'instance':9} {'clock':10} {'kind':5} {'pins':>6} "
      f"{'no setup':>8} {'no hold':>8} {'setup_ns':>9} {'hold_ns':>9}")
for row in scan_rows:
    print(f"{row[0]:6} {row[1]:16} {row[2]:9} {row[3]:10} {row[4]:5} {row[5]:>6} "
          f"{row[6]:>8} {row[7]:>8} {row[8]:>9} {row[9]:>9}")
print()
for note in notes:
    print(f"note: {note}")
for failure in failures:
    print(f"FAIL: {failure}")
print(f"elapsed {elapsed} s")
if failures:
    print(f"flat-timing: FAIL ({len(failures)})")
    sys.exit(1)
if development:
    print("flat-timing: NOT VALID (development run without top parasitics)")
    sys.exit(3)
print("flat-timing: PASS")
PY
exit "${PIPESTATUS[0]}"
