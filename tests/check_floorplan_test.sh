#!/bin/bash
# Floorplan check test
set -uo pipefail
database=${1:-build/sut_port/4_1_gplace.odb}
work=build/tests/check_floorplan
mkdir -p $work
passed=0
failed=0

run_check() {
  LEVEL=sut_port DATABASE=$1 openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl > $2 2>&1
}

# Check the partition as placed
echo "test: clean partition $database"
if run_check $database $work/clean.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the check rejects the clean partition (see $work/clean.log)"
  failed=$((failed + 1))
fi

# Plant one fault in each copy, which the check must reject with its message
for fault in moved_macro unmirrored_macro pin_side; do
  case $fault in
    moved_macro) message="is not at the west edge of the core" ;;
    unmirrored_macro) message="not MY with its pins facing east" ;;
    pin_side) message="pin mac_tx_valid is on the top edge" ;;
  esac
  echo "test: $fault"
  FAULT=$fault DATABASE=$database OUTPUT=$work/$fault.odb \
    openroad -exit -no_init -threads 4 tests/check_floorplan_break.tcl > $work/$fault.break.log 2>&1
  if run_check $work/$fault.odb $work/$fault.log; then
    echo "test: FAIL the check passes with $fault"
    failed=$((failed + 1))
  elif grep -q "$message" $work/$fault.log; then
    passed=$((passed + 1))
  else
    echo "test: FAIL the check rejects $fault without saying '$message' (see $work/$fault.log)"
    failed=$((failed + 1))
  fi
done

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
