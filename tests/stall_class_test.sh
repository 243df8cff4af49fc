#!/bin/bash
# Per-class stall check test
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/stall_class/test
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Run the script on a stand-in bench, which must pass or fail with its message
run_case() {
  local case=$1 message=$2
  echo "test: $case"
  if STALL_CASE=$case BENCH=tests/cases/stall_class_bench.sh TIME_LIMIT=3 scripts/stall_class.sh $work/$case \
      > $work/$case.log 2>&1; then
    if [ -z "$message" ] && grep -q "^stall_class: PASS" $work/$case.log; then
      passed=$((passed + 1))
    else
      echo "test: FAIL the script passes $case (see $work/$case.log)"
      failed=$((failed + 1))
    fi
  elif [ -z "$message" ]; then
    echo "test: FAIL the script rejects a passing run (see $work/$case.log)"
    failed=$((failed + 1))
  elif grep -q "^stall_class: FAIL .*$message" $work/$case.log; then
    echo "test:   $(grep -m1 '^stall_class: FAIL' $work/$case.log | cut -c1-160)"
    passed=$((passed + 1))
  else
    echo "test: FAIL the script rejects $case without '$message' (see $work/$case.log)"
    failed=$((failed + 1))
  fi
}

# A run that delivers the other class passes
run_case pass ""

# Checks that fail, an assertion, a crash and a hang must each fail
run_case fail "delivered 0 of 40 entries of class 3"
run_case error "Assertion failed"
run_case crash "no verdict"
run_case hang "did not finish"

# The failing check must be printed as well as judged
if grep -q "^stall_class:   .*CHECK FAIL port 0 delivered 0 of 40" $work/fail.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the script does not print the failing check (see $work/fail.log)"
  failed=$((failed + 1))
fi

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
