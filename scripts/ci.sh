#!/usr/bin/env bash
# Azores-MV continuous integration
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# Check that a sign-off run ended with an accepted verdict
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.run"
}

step model python3 model/check_model.py
step cases python3 tests/gen_cases.py --check
step signoff-function signoff_step "$out/signoff-function" signoff/azores_mv.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff-function"
step bench-bypass make bench-bypass
step bench-bypass-selftest make bench-bypass-selftest
step bench-link make bench-link
step bench-link-selftest make bench-link-selftest
step bench-reg-reset make bench-reg-reset
step bench-reg-reset-selftest make bench-reg-reset-selftest
step trace-compare make trace-compare
step trace-compare-selftest make trace-compare-selftest
step flow make ci-flow
step floorplan-selftest make check-floorplan-selftest
step frozen-floorplan-selftest make check-frozen-floorplan-selftest
step scan-shift make scan-sim
step scan-shift-selftest make scan-sim-selftest
step reset-xcheck make xcheck
step reset-xcheck-selftest make xcheck-selftest
step equivalence make equiv
step lu-deck-selftest make lu-deck-selftest
step signoff-early signoff_step "$out/signoff-early" signoff/azores_mv.toml \
  --early build/flow/3_place.def --out "$out/signoff-early"

echo
if [ $failed -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
