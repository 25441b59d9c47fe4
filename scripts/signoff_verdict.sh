#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_verdict.sh
# Fails unless a sign-off run's output ends in SIGNOFF PASS
# ---------------------------------------------------------------------------
# usage: scripts/signoff_verdict.sh LOG
# 'signoff run' exits 0 on SIGNOFF OPEN too, so that make signoff listed a
# level that was not signed off as PASS. This reads the verdict line that the
# run prints last; a missing log or verdict line fails.
set -u
log=${1:?usage: $0 LOG}
[ -s "$log" ] || { echo "signoff-verdict: $log not found or empty" >&2; exit 1; }
verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
[ -n "$verdict" ] || { echo "signoff-verdict: no verdict line in $log" >&2; exit 1; }
echo "$verdict"
case $verdict in
  "SIGNOFF PASS "*) exit 0 ;;
  *) exit 1 ;;
esac
