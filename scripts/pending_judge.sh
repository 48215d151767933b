#!/usr/bin/env bash
# Judges the FAIL lines of one of the project's checks against
# signoff/pending, as make signoff does: a listed item stays open as pending,
# any other fails. A log without its check's summary line fails.
#   scripts/pending_judge.sh LOG PREFIX SUMMARY_PATTERN
set -u
cd "$(dirname "$0")/.."

[ $# -eq 3 ] || { echo "usage: scripts/pending_judge.sh LOG PREFIX SUMMARY_PATTERN" >&2; exit 2; }
log=$1
prefix=$2
summary=$3
[ -f "$log" ] || { echo "pending_judge: no log $log"; exit 1; }
grep -qE "$summary" "$log" || { echo "pending_judge: $log has no summary line, the check did not finish"; exit 1; }

pending=$(grep -vE '^\s*(#|$)' signoff/pending 2>/dev/null | awk '{print $1}' | grep -v ':' || true)
failed=0
listed=0
while read -r verdict name rest; do
  [ "$verdict" = FAIL ] || continue
  hit=0
  for key in $pending; do
    # shellcheck disable=SC2053
    [[ $prefix$name == $key ]] && hit=1
  done
  if [ "$hit" -eq 1 ]; then
    listed=$((listed + 1))
    echo "PENDING $prefix$name $rest"
  else
    failed=$((failed + 1))
    echo "FAIL $prefix$name $rest"
  fi
done < <(grep -E '^FAIL ' "$log")

echo "pending_judge: $failed failed, $listed pending"
[ "$failed" -eq 0 ]
