#!/usr/bin/env bash
# Bivalve-ROC checks run at every landing
set -uo pipefail

cd "$(dirname "$0")/.."

steps=(
  "unit benches:unit"
  "reference model tests:model-test"
  "four-state reset check:xcheck"
  "sign-off function groups:signoff-function"
  "synthesis and placement:place"
  "floorplan and scan targets:check-floorplan"
  "checks seen to fail on bad inputs:check-cases"
  "equivalence with the RTL:equiv"
  "sign-off constraints on the placed layout:signoff-early"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  target=${step##*:}
  echo "checks: $name (make $target)"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    echo "checks: $name passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "checks: $name FAILED after $(( $(date +%s) - start )) s"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
