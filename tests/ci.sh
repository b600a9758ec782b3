#!/bin/bash
# Runs each landing check in turn, keeps going past a failure, and prints the count at the end.
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  technology
  model-test
  four-state
  four-state-bad
  check-cells-bad
  check-antenna-bad
  check-tm2-spacing-bad
  function-equalizer
  function-carrier_equalizer
  bench-bad-mse-new
  bench-mutants
  bench-random-start
  bench-random-start-bad
  bench-mutant-step-load
  bench-mutant-lost-resets
  bench-mutant-survivors
  ci-flow
  ci-flow-bad
  place-carrier_equalizer
  ci-spare-distance
  ci-spare-distance-bad
  floorplan-check
  floorplan-check-bad
  early-carrier_equalizer
  early-equalizer
)

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $step ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $step ($(( $(date +%s) - start )) s), last lines of build/ci/$step.log:"
    tail -20 "build/ci/$step.log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
