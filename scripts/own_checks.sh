#!/usr/bin/env bash
# ============================================================================
# own_checks.sh - the project's own checks against signoff/pending
# ============================================================================
#
# Usage: scripts/own_checks.sh [PENDING]. Runs every own check through make,
# writes build/checks/summary.txt and fails when a check fails without a row
# in the pending file, or when a row's check passes.

set -u
cd "$(dirname "$0")/.."

pending="${1:-signoff/pending}"
out=build/checks
mkdir -p "$out"
summary="$out/summary.txt"
: > "$summary"

# key and make target of each check
checks="
scan-sim      scan-sim
xprop         check-xprop
cells         check-cells
pins          check-pins
port-skew     check-port-skew
bus-latency   bus-latency
views-timing  check-views-timing
views-pins    check-views-pins
"

status=0
while read -r key target; do
  [ -z "$key" ] && continue
  log="$out/$key.log"
  if timeout 3600 make --no-print-directory "$target" > "$log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi

  listed=no
  if [ -f "$pending" ] && grep -Eq "^$key[[:space:]]" "$pending"; then
    listed=yes
  fi

  if [ "$result" = FAIL ] && [ "$listed" = no ]; then
    verdict="FAIL (not in $pending)"
    status=1
  elif [ "$result" = PASS ] && [ "$listed" = yes ]; then
    verdict="FAIL (passes, but $pending still lists it)"
    status=1
  elif [ "$result" = FAIL ]; then
    verdict="OPEN (listed in $pending)"
  else
    verdict="PASS"
  fi
  printf '%-12s %-5s %s\n' "$key" "$result" "$verdict" | tee -a "$summary"
done <<< "$checks"

if [ "$status" -eq 0 ]; then
  echo "own checks: PASS" | tee -a "$summary"
else
  echo "own checks: FAIL" | tee -a "$summary"
fi
exit "$status"
