#!/bin/bash
# Physical check test
set -uo pipefail
cd "$(dirname "$0")/.."
database=${1:-}
level=${2:-}
if [ -n "$database" ] && [ -z "$level" ]; then
  level=$(basename $(dirname $database))
fi
work=build/physical/tests
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Run the check on one database, quietly
run_check() {
  LOG=$2 scripts/check_physical.sh ${3:-sut_port} $1 > /dev/null
}

# Build a database of the case, which must then pass or fail with its message
check_case() {
  local case=$1 message=$2 case_level=${3:-sut_port}
  echo "test: $case"
  if ! CASE=$case OUTPUT=$work/$case.odb DATABASE=$database \
      openroad -exit -no_init -threads 2 tests/cases/check_physical_cases.tcl > $work/$case.build.log 2>&1 ||
      [ ! -s $work/$case.odb ]; then
    echo "test: FAIL can't build the $case database (see $work/$case.build.log)"
    failed=$((failed + 1))
  elif [ -z "$message" ]; then
    if run_check $work/$case.odb $work/$case.log $case_level; then
      passed=$((passed + 1))
    else
      echo "test: FAIL the check rejects the $case database (see $work/$case.log)"
      failed=$((failed + 1))
    fi
  elif run_check $work/$case.odb $work/$case.log $case_level; then
    echo "test: FAIL the check passes the $case database"
    failed=$((failed + 1))
  elif grep -q "$message" $work/$case.log; then
    passed=$((passed + 1))
  else
    echo "test: FAIL the check rejects $case without '$message' (see $work/$case.log)"
    failed=$((failed + 1))
  fi
}

# Small partitions, a clean one and one fault in each of the others
check_case clean ""
check_case outline "outline .* FAIL$"
check_case crowded "utilization .* FAIL$"
check_case wide_channel "FAIL channel 20.00 um between u_replay_east and core east edge"
check_case hold_share "hold buffers .* FAIL$"
check_case no_hold "no hold buffers"
check_case slvt_share "SLVT cells .* FAIL$"
PARTITIONS=fakeram_256x128 check_case partition_port "FAIL port wdata meets a partition pin and other logic"

# A database that OpenROAD can't read
echo "test: broken database"
head -c 100000 $work/clean.odb > $work/broken.odb
if run_check $work/broken.odb $work/broken.log; then
  echo "test: FAIL the check passes a truncated database"
  failed=$((failed + 1))
elif grep -q "^check_physical: FAIL" $work/broken.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the check rejects a truncated database without its verdict line (see $work/broken.log)"
  failed=$((failed + 1))
fi

# Move a macro of a built level 20 um off the core edge. The channel must
# fail there and not on the database as built.
if [ -n "$database" ]; then
  run_check $database $work/built.log $level
  echo "test: built level $database: $(grep '^check_physical:' $work/built.log)"
  if grep -q "FAIL channel" $work/built.log; then
    echo "test: FAIL the check finds a wide channel in $database already"
    failed=$((failed + 1))
  else
    check_case moved_macro "FAIL channel 20.00 um between .* and core east edge" $level
  fi
fi

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
