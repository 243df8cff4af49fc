#!/bin/bash
# IR sum test
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/physical/ir_test
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Copy the clean voltage files into a case folder
make_case() {
  mkdir -p $work/$1
  cp -r tests/cases/ir_levels/top tests/cases/ir_levels/partition $work/$1/
}

# Run the script on a case, which must pass or fail with its message
run_case() {
  local case=$1 message=$2
  shift 2
  echo "test: $case"
  if python3 scripts/ir_levels.py --top $work/$case/top --partition $work/$case/partition "$@" > $work/$case.log 2>&1; then
    if [ -z "$message" ] && grep -q "^ir_levels: PASS$" $work/$case.log; then
      passed=$((passed + 1))
    else
      echo "test: FAIL the script passes $case (see $work/$case.log)"
      failed=$((failed + 1))
    fi
  elif [ -z "$message" ]; then
    echo "test: FAIL the script rejects the clean case (see $work/$case.log)"
    failed=$((failed + 1))
  elif grep -q "$message" $work/$case.log && grep -q "^ir_levels: FAIL$" $work/$case.log; then
    passed=$((passed + 1))
  else
    echo "test: FAIL the script rejects $case without '$message' (see $work/$case.log)"
    failed=$((failed + 1))
  fi
}

# Clean files, 15.5 mV at worst
make_case clean
run_case clean ""

# Raise the top's drop at one pin of u_port1 to 20 mV
make_case top_drop
sed -i 's/^u_port1,VDD,M7,300.0000,110.0000,0.690200$/u_port1,VDD,M7,300.0000,110.0000,0.680000/' $work/top_drop/top/VDD.voltage.csv
run_case top_drop "VDD   u_port1 .* 25.70 .* FAIL$"

# Raise the partition's own ground bounce to 15 mV
make_case own_drop
sed -i 's/,0.005200$/,0.015000/' $work/own_drop/partition/VSS.voltage.csv
run_case own_drop "VSS   u_port1 .* 26.20 .* FAIL$"

# Add a line that is not a row of the file
make_case unparsed
echo "total,0.0123" >> $work/unparsed/partition/VDD.voltage.csv
run_case unparsed "partition/VDD.voltage.csv:5: 2 fields"

# Give the top's supply file a header of another format
make_case header
sed -i '1s/.*/Node,Layer,X,Y,Volts/' $work/header/top/VDD.voltage.csv
run_case header "top/VDD.voltage.csv:1: header node,layer,x,y,volts lacks"

# Leave out the top's ground file
make_case missing
rm $work/missing/top/VSS.voltage.csv
run_case missing "top/VSS.voltage.csv: missing"

# Drop a partition from the top's supply file
make_case no_partition
sed -i '/^u_port3,/d' $work/no_partition/top/VDD.voltage.csv
run_case no_partition "no VDD pin of u_port3"

# Read the clean files as if at the slow corner's supply
make_case wrong_supply
run_case wrong_supply "beyond its rail" --supply 0.63

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
