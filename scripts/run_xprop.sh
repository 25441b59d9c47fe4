#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_xprop.sh
# Four-state reset check of paint_gen in Icarus
# ---------------------------------------------------------------------------
# usage: scripts/run_xprop.sh [--drop-reset paint|fabric] [--out DIR]
#   --drop-reset leaves that reset input high, which must make the check fail
set -u -o pipefail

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
# Tools and kit models
# ---------------------------------------------------------------------------
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out" || fail "cannot create $out"

# The kit's clock gate alone, since Icarus rejects other cells of the library.
{
  echo '`timescale 1ns/1ps'
  awk '/^`celldefine/ { text = ""; keep = 1 }
       keep           { text = text $0 "\n" }
       /^module sg13g2_slgcp_1 / { found = 1 }
       /^endmodule/   { if (found) { printf "%s`endcelldefine\n", text; exit } keep = 0 }' \
      "$cells/sg13g2_stdcell.v"
} > "$out/sg13g2_slgcp_1.v"
grep -q '^module sg13g2_slgcp_1 ' "$out/sg13g2_slgcp_1.v" || fail "sg13g2_slgcp_1 not found in the kit models"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s xprop_tb -o "$out/xprop.vvp" \
  tests/xprop_tb.sv rtl/pg_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/sg13g2_slgcp_1.v" "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "iverilog build failed"; }

timeout 600 vvp -n "$out/xprop.vvp" +cases=tests/cases/checks > "$out/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status (log $out/run.log)"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
python3 - "$out/run.log" <<'EOF'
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
EOF
[ $? -eq 0 ] || fail "unknown control output, assertion or unparsed log (log $out/run.log)"
echo "check-xprop: PASS"
