#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# sources_hash.sh
# Hashes of the checkout's content, for make signoff's resumed runs
# ---------------------------------------------------------------------------
# usage: scripts/sources_hash.sh [all|flow|before-post]
# Prints the git tree hash of the files in the checkout that git does not
# ignore (build/ is ignored), tracked or not, as they stand on disk, less the
# run records, which no step reads (README.md, runs/*.rst, runs/*.png).
#   all          every such file
#   flow         the same less runs/signoff.csv, the recorded figures that
#                only the sign-off steps read (signoff run --record writes it)
#   before-post  the flow's files less the last repair's own files
#                (POST_FILES), which no step before top-eco-post reads
# The hash follows content only, so a checkout laid anew with the same files
# gives the same hash, and any edited, added or removed file gives another.
# It uses an index of its own and leaves the checkout's index as it was.
set -euo pipefail
cd "$(dirname "$0")/.."
POST_FILES=(flow/top/eco_post.tcl flow/top/post.mk flow/top/post_rules.mk)
mode=${1:-all}
case $mode in
  all|flow|before-post) ;;
  *) echo "sources_hash.sh: mode $mode is not all, flow or before-post" >&2; exit 2 ;;
esac
for file in "${POST_FILES[@]}"; do
  if [ ! -f "$file" ]; then
    echo "sources_hash.sh: $file, a file of the last repair, is missing" >&2
    exit 2
  fi
done
index=$(mktemp -u)
trap 'rm -f "$index"' EXIT
GIT_INDEX_FILE=$index git add -A
GIT_INDEX_FILE=$index git rm -q --cached --ignore-unmatch README.md 'runs/*.rst' 'runs/*.png' >/dev/null
if [ "$mode" != all ]; then
  GIT_INDEX_FILE=$index git rm -q --cached --ignore-unmatch runs/signoff.csv >/dev/null
fi
if [ "$mode" = before-post ]; then
  GIT_INDEX_FILE=$index git rm -q --cached "${POST_FILES[@]}" >/dev/null
fi
GIT_INDEX_FILE=$index git write-tree
