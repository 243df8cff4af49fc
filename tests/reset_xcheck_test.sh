#!/bin/bash
# Reset X-check test
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/xcheck/test
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Copy the design inputs of the script into a scratch tree
make_tree() {
  mkdir -p $1/designs
  cp -r rtl $1/rtl
  cp designs/biberach_sut.json $1/designs/
}

# Check the clean RTL, which must pass
echo "test: clean RTL"
if scripts/reset_xcheck.sh . $work/clean/sim > $work/clean.log 2>&1; then
  passed=$((passed + 1))
else
  echo "test: FAIL the script rejects the clean RTL: $(tail -1 $work/clean.log)"
  grep "^xcheck: unknown" $work/clean.log | sed 's/^/test:   /'
  failed=$((failed + 1))
fi

# Remove the reset of reg_ack, which the script must report
echo "test: reg_ack without reset"
make_tree $work/fault/tree
if ! patch -s -p1 -d $work/fault/tree < tests/cases/reset_xcheck_fault.patch; then
  echo "test: FAIL the fault patch does not apply"
  failed=$((failed + 1))
elif scripts/reset_xcheck.sh $work/fault/tree $work/fault/sim > $work/fault.log 2>&1; then
  echo "test: FAIL the script passes with reg_ack unreset (see $work/fault.log)"
  failed=$((failed + 1))
elif grep -q "^xcheck: unknown reg_ack," $work/fault.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the script rejects the fault without naming reg_ack (see $work/fault.log)"
  failed=$((failed + 1))
fi

# Break the syntax of one file, which the script must report by file and line
echo "test: compile error"
make_tree $work/syntax/tree
sed -i 's/^endmodule/  assign = ;\nendmodule/' $work/syntax/tree/rtl/sut_crc32.sv
if scripts/reset_xcheck.sh $work/syntax/tree $work/syntax/sim > $work/syntax.log 2>&1; then
  echo "test: FAIL the script passes a design that does not compile"
  failed=$((failed + 1))
elif grep -q "sut_crc32.sv:[0-9]*:" $work/syntax.log && grep -q "can't compile" $work/syntax.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the script rejects the broken file without naming it (see $work/syntax.log)"
  failed=$((failed + 1))
fi

# Point the script at a missing simulator
echo "test: iverilog missing"
if IVERILOG=$work/none/iverilog scripts/reset_xcheck.sh . $work/missing/sim > $work/missing.log 2>&1; then
  echo "test: FAIL the script passes without iverilog"
  failed=$((failed + 1))
elif grep -q "not found" $work/missing.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the script fails without iverilog but does not say so (see $work/missing.log)"
  failed=$((failed + 1))
fi

# Run a simulator that prints nothing, so the checks are never reached
echo "test: checks not reached"
if VVP=true scripts/reset_xcheck.sh . $work/silent/sim > $work/silent.log 2>&1; then
  echo "test: FAIL the script passes a run that never reached its checks"
  failed=$((failed + 1))
elif grep -q "did not reach its checks" $work/silent.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the script fails a silent run for another reason (see $work/silent.log)"
  failed=$((failed + 1))
fi

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
