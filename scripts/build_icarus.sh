#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# build_icarus.sh
# Icarus build of paint_gen with a project testbench
# ---------------------------------------------------------------------------
# usage: scripts/build_icarus.sh TOP TESTBENCH OUT_DIR [iverilog options]
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: scripts/build_icarus.sh TOP TESTBENCH OUT_DIR [iverilog options]" >&2
  exit 2
fi
top=$1
bench=$2
out=$3
shift 3

fail() {
  echo "build_icarus: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and kit models
# ---------------------------------------------------------------------------
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
# Icarus 12 builds paint_gen but the span run never delivers a beat.
version=$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '${version:-none}'"
runtime=$(vvp -V 2>&1 | head -1)
[[ "$runtime" == "Icarus Verilog runtime version $version."* ]] || fail "vvp does not match iverilog $version"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
[ -f "$bench" ] || fail "missing $bench"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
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
# Build
# ---------------------------------------------------------------------------
# The testbench comes first so that its timescale covers the RTL.
iverilog -g2012 -DFUNCTIONAL "$@" -s "$top" -o "$out/$top.vvp" \
  "$bench" rtl/pg_pkg.sv rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv \
  "${models[@]}" "$out/sg13g2_slgcp_1.v" "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "iverilog build of $top failed"; }
