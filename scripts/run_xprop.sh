#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_xprop.sh
# Four-state reset check of paint_gen in Icarus
# ---------------------------------------------------------------------------
# usage: scripts/run_xprop.sh [--drop-reset paint|fabric] [--out DIR]
#   --drop-reset leaves that reset input high, which must make the check fail
set -u -o pipefail
cd "$(dirname "$0")/.." || exit 1

out=build/checks/xprop
drop=""
while [ $# -gt 0 ]; do
  case "$1" in
    --drop-reset) drop="${2:-}"; shift 2 ;;
    --out)        out="${2:-}"; shift 2 ;;
    *) echo "usage: scripts/run_xprop.sh [--drop-reset paint|fabric] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "check-xprop: FAIL: $*"
  exit 1
}

defines=()
case "$drop" in
  "")     ;;
  paint)  defines+=(-DDROP_PAINT_RESET) ;;
  fabric) defines+=(-DDROP_FABRIC_RESET) ;;
  *)      fail "--drop-reset takes paint or fabric" ;;
esac

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
command -v python3 >/dev/null || fail "python3 not found"
scripts/build_icarus.sh xprop_tb tests/xprop_tb.sv "$out" "${defines[@]}" || fail "build failed"

timeout 600 vvp -n "$out/xprop_tb.vvp" +cases=tests/cases/checks > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status (log $out/run.log)"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
python3 - "$out/run.log" <<'PY'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
judged = None
verdicts = []
asserts = []
for number, line in enumerate(lines):
    match = re.match(r"XPROP judged from (\d+) ps", line)
    if match:
        judged = int(match.group(1))
    if line.startswith("XPROP PASS") or line.startswith("XPROP FAIL"):
        verdicts.append(line)
    if line.startswith("ERROR: "):
        when = re.match(r"\s*Time: (\d+)", lines[number + 1] if number + 1 < len(lines) else "")
        if when is None:
            print(f"unparsed assertion report: {line}")
            sys.exit(1)
        asserts.append((int(when.group(1)), line.strip()))

for line in lines:
    if line.startswith("XPROP"):
        print(line)
if judged is None or not verdicts:
    print("no verdict in the simulation log")
    sys.exit(1)
late = [item for item in asserts if item[0] >= judged]
for when, text in late[:10]:
    print(f"XPROP FAIL assertion {text} at {when} ps")
if late or verdicts[-1] != "XPROP PASS" or len(verdicts) != 1:
    sys.exit(1)
PY
[ $? -eq 0 ] || fail "unknown control output, assertion or unparsed log (log $out/run.log)"
echo "check-xprop: PASS"
