#!/usr/bin/env bash
# Sign-off checks, one make target each
set -uo pipefail

cd "$(dirname "$0")/.."
pending=signoff/pending

passed=0
failed=0
lines=()

# Run each NAME:TARGET argument, and go on after a failure
for step in "$@"; do
  name=${step%%:*}
  target=${step#*:}
  echo "signoff-checks: $name (make $target)"
  start=$(date +%s)
  if "${MAKE:-make}" --no-print-directory "$target"; then
    result="passed"
    passed=$((passed + 1))
  else
    result="FAILED"
    if [ -f "$pending" ] && grep -q "^$name[[:space:]]" "$pending"; then
      result="FAILED, listed in signoff/pending"
    fi
    failed=$((failed + 1))
  fi
  lines+=("$(printf '%-16s %s after %d s' "$name" "$result" $(( $(date +%s) - start )))")
done

# Print one line per check, then the totals
echo "signoff-checks: summary"
for line in "${lines[@]}"; do
  echo "  $line"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
