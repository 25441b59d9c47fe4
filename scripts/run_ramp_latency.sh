#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ramp_latency.sh
# Ramp read latency per slice, measured on paint_gen
# ---------------------------------------------------------------------------
# usage: scripts/run_ramp_latency.sh [--bound CYCLES] [--out DIR]
#   the bound is 7 cycles, and --bound 4 must make the check fail
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

out=build/checks/ramp_latency
bound=7
while [ $# -gt 0 ]; do
  case "$1" in
    --bound) bound="${2:-}"; shift 2 ;;
    --out)   out="${2:-}"; shift 2 ;;
    *) echo "usage: scripts/run_ramp_latency.sh [--bound CYCLES] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "check-ramp-latency: FAIL: $*"
  exit 1
}

[[ "$bound" =~ ^[0-9]+$ ]] || fail "--bound takes a cycle count"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
command -v python3 >/dev/null || fail "python3 not found"
scripts/build_icarus.sh ramp_latency_tb tests/ramp_latency_tb.sv "$out" || fail "build failed"

timeout 600 vvp -n "$out/ramp_latency_tb.vvp" +cases=tests/cases/checks > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status (log $out/run.log)"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
python3 - "$out/run.log" "$bound" <<'PY'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
bound = int(sys.argv[2])
slices = {}
judged = None
for line in lines:
    match = re.fullmatch(r"RAMP judged from (\d+) ps", line)
    if match:
        judged = int(match.group(1))

done = False
ok = True
for number, line in enumerate(lines):
    if line.startswith("ERROR: "):
        when = re.match(r"\s*Time: (\d+)", lines[number + 1] if number + 1 < len(lines) else "")
        if when is None or judged is None:
            print(f"unparsed assertion report: {line}")
            sys.exit(1)
        if int(when.group(1)) >= judged:
            print(f"RAMP FAIL assertion {line.strip()} at {when.group(1)} ps")
            ok = False
    if line.startswith("RAMP FAIL"):
        print(line)
        ok = False
    if line == "RAMP DONE":
        done = True
    match = re.fullmatch(r"RAMP slice (\d) reads (\d+) min (\d+) max (\d+)", line)
    if match:
        slices[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])

if not done or sorted(slices) != [0, 1, 2, 3]:
    print("incomplete run: no result for every slice")
    sys.exit(1)

for index in range(4):
    reads, low, high = slices[index]
    print(f"slice {index}: {reads} reads, {low} to {high} cycles")
    print(f"FIGURE ramp_latency_cycles {high}")
    if reads == 0:
        print(f"slice {index} made no ramp read")
        ok = False
    if high > bound:
        print(f"slice {index} takes {high} cycles, bound {bound}")
        ok = False

if len({slices[index][2] for index in range(4)}) != 1:
    print("slices differ in ramp latency")
    ok = False
sys.exit(0 if ok else 1)
PY
[ $? -eq 0 ] || fail "ramp latency over the bound, unequal or not measured (log $out/run.log)"
echo "check-ramp-latency: PASS"
