#!/bin/bash
# Constraint check of a placed level

# Check each mode in a session of its own. Fail on a name in the
# constraints that matches nothing, on what the Tcl check finds, and on an
# endpoint that no mode constrains.
set -uo pipefail
level=$1
database=$2
status=0
for mode in func shift; do
  log=build/$level/logs/check_constraints_$mode.log
  echo "constraints: $level $mode on $database"
  LEVEL=$level MODE=$mode DATABASE=$database openroad -exit -no_init -threads 4 scripts/check_constraints.tcl > $log 2>&1 || status=1
  grep -E '^constraints: ' $log
  if grep -E 'STA-[0-9]+\].*not found' $log; then
    echo "constraints: FAIL names in the $mode constraints match nothing"
    status=1
  fi
done
reports=build/$level/reports
comm -12 <(sort $reports/unconstrained_func.txt) <(sort $reports/unconstrained_shift.txt) > $reports/unconstrained.txt
count=$(grep -c . $reports/unconstrained.txt)
if [ "$count" -gt 0 ]; then
  echo "constraints: FAIL $count endpoints are unconstrained in every mode, such as $(head -3 $reports/unconstrained.txt | tr '\n' ' ')"
  status=1
fi
echo "constraints: $level done"
exit $status
