#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_antenna_gds.sh
# The kit's antenna rules on a GDS, with the metal and gates inside macros,
# counting a diode or driver only from the layer that joins it
# ---------------------------------------------------------------------------
# usage: scripts/run_antenna_gds.sh --gds FILE --top CELL --out DIR [--threads N]
#
# The router's antenna check sees a macro's pins through its abstract alone,
# and the kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/
# antenna.drc) lets a net's metal pass on the far looser "with diode" ratio
# once any diffusion is joined to its gates, even one that only a higher
# metal joins. This check runs a copy of that deck, made at run time in DIR
# and never kept in the repository, with two edits: a diffusion joined to a
# gate by the layers up to a metal zeroes that metal's area in the gate's
# sum, and every gate is then held to the ratio without a diode (Ant.b, 200).
# It fails on any item in any rule of the report, on a deck that the edits
# do not match, and on a run or report that is missing or can't be read.
# Each item is listed with its rule, its box and its figures.
set -euo pipefail
gds=""; top=""; out=""; threads=4
while [ $# -gt 0 ]; do
  case $1 in
    --gds) gds=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "run_antenna_gds.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$gds" ] || [ -z "$top" ] || [ -z "$out" ]; then
  echo "usage: scripts/run_antenna_gds.sh --gds FILE --top CELL --out DIR [--threads N]" >&2
  exit 2
fi
if [ ! -f "$gds" ]; then
  echo "FAIL antenna_gds: no GDS at $gds" >&2
  exit 1
fi
command -v klayout >/dev/null || { echo "FAIL antenna_gds: klayout is not on PATH" >&2; exit 1; }
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$deck_dir/antenna.drc
[ -f "$kit_deck" ] || { echo "FAIL antenna_gds: no kit deck at $kit_deck" >&2; exit 1; }
here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" "$kit_deck" >"$deck"
# Each edit must have matched once: a kit deck of another form fails here.
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
               "script_dir = '$deck_dir'"; do
  count=$(grep -cF -- "$pattern" "$deck" || true)
  if [ "$count" != 1 ]; then
    echo "FAIL antenna_gds: the deck edit '$pattern' matched $count lines of $kit_deck, not 1" >&2
    exit 1
  fi
done
report=$out/antenna.lyrdb
start=$SECONDS
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
       -rd threads="$threads" >"$out/klayout.log" 2>&1; then
  tail -n 20 "$out/klayout.log" >&2
  echo "FAIL antenna_gds: klayout stopped on $gds (log: $out/klayout.log)" >&2
  exit 1
fi
echo "antenna_gds: deck ran in $((SECONDS - start)) s on $gds ($top), $threads threads"
python3 "$here/antenna_gds.py" "$report" "$out/klayout.log"
