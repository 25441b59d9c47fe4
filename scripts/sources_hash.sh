#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# sources_hash.sh
# One hash of the checkout's content, for make signoff's resumed runs
# ---------------------------------------------------------------------------
# usage: scripts/sources_hash.sh
# Prints the git tree hash of every file in the checkout that git does not
# ignore (build/ is ignored), tracked or not, as it stands on disk. The hash
# follows content only, so a checkout laid anew with the same files gives
# the same hash, and any edited, added or removed file gives another. It
# uses an index of its own and leaves the checkout's index as it was.
set -euo pipefail
cd "$(dirname "$0")/.."
index=$(mktemp -u)
trap 'rm -f "$index"' EXIT
GIT_INDEX_FILE=$index git add -A
GIT_INDEX_FILE=$index git write-tree
