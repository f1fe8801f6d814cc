#!/usr/bin/env bash
# Bivalve-ROC checks run at every landing
set -uo pipefail

cd "$(dirname "$0")/.."

steps=(
  "unit benches:unit"
  "chip testbench probes:probe"
  "reference model tests:model-test"
  "four-state reset check:xcheck"
  "assertions seen to fail on an unknown value:assert-cases"
  "synthesis and placement:place"
  "floorplan and scan targets:check-floorplan"
  "checks seen to fail on bad inputs:check-cases"
  "sign-off scripts seen to fail on bad inputs:checks-cases"
  "equivalence with the RTL:equiv"
  "gated netlist equal to the ungated RTL:equiv-gating"
  "sign-off constraints on the placed layout:signoff-early"
  "busy history cases:busy-seen-tests"
)

passed=0
failed=0
started=$(date +%s)

# Start the sign-off function groups in the background. They need only the
# sources and are the longest step, so they run alongside the others, which
# run at a lower priority, to keep the whole near the 20 minutes that CI aims
# at.
function_log=build/ci/signoff-function.log
mkdir -p build/ci
echo "checks: sign-off function groups (make signoff-function) started, log in $function_log"
make --no-print-directory signoff-function > "$function_log" 2>&1 &
function_pid=$!

for step in "${steps[@]}"; do
  name=${step%%:*}
  target=${step##*:}
  echo "checks: $name (make $target)"
  start=$(date +%s)
  if nice -n 10 make --no-print-directory "$target"; then
    echo "checks: $name passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "checks: $name FAILED after $(( $(date +%s) - start )) s"
    failed=$((failed + 1))
  fi
done

# collect the function groups
echo "checks: waiting for the sign-off function groups"
if wait "$function_pid"; then
  tail -n 5 "$function_log"
  echo "checks: sign-off function groups passed, $(( $(date +%s) - started )) s after the start"
  passed=$((passed + 1))
else
  tail -n 40 "$function_log"
  echo "checks: sign-off function groups FAILED, $(( $(date +%s) - started )) s after the start"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed in $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
