#!/bin/bash
# Flat timing test
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/flat_timing/test
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Run the check on the two-level case at TT, with some inputs replaced
run_check() {
  local name=$1
  shift
  env TOP=flat_top PARTITION=flat_port INSTANCES="u_port0 u_port1" \
    TOP_NETLIST=tests/cases/flat_top.v TOP_SPEF=tests/cases/flat_top.spef \
    PARTITION_NETLIST=tests/cases/flat_port.v PARTITION_SPEF=tests/cases/flat_port.spef \
    SDC_DIR=tests/cases MACRO_LIBS="" MODES=func CORNERS=TT OUT=$work/$name "$@" \
    scripts/flat_timing.sh > $work/$name.log 2>&1
}

expect_fail() {
  local name=$1
  local message=$2
  shift 2
  echo "test: $name"
  if run_check $name "$@"; then
    echo "test: FAIL the check passes with $name (see $work/$name.log)"
    failed=$((failed + 1))
  elif grep -q -- "$message" $work/$name.log; then
    passed=$((passed + 1))
  else
    echo "test: FAIL the check rejects $name without saying '$message' (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Check the clean case
echo "test: clean two-level case"
if run_check clean && grep -q "^flat_timing: PASS func TT" $work/clean.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the check rejects the clean case (see $work/clean.log)"
  failed=$((failed + 1))
fi

# Delay one clock sink in each partition copy, so that the top's data
# reaches it before its clock
sed 's/^2 fab_leaf:1 append_reg:CLK 0.02$/2 fab_leaf:1 append_reg:CLK 500/' tests/cases/flat_port.spef > $work/slow_leaf.spef
expect_fail slow_leaf "boundary_hold_ws_ps is -" PARTITION_SPEF=$work/slow_leaf.spef

# Cut the fabric clock period
mkdir -p $work/cut_period
sed 's/-period 1000 /-period 150 /' tests/cases/flat_top.func.sdc > $work/cut_period/flat_top.func.sdc
cp tests/cases/flat_port.func.sdc $work/cut_period/
expect_fail cut_period "setup_ws_ps is -" SDC_DIR=$work/cut_period

# Waive hold to a top cell pin that is no endpoint, which would drop the
# waiver silently
mkdir -p $work/bad_exception
cp tests/cases/flat_top.func.sdc tests/cases/flat_port.func.sdc $work/bad_exception/
echo "set_false_path -hold -to [get_pins din_reg/QN]" >> $work/bad_exception/flat_top.func.sdc
expect_fail bad_exception "exception points outside the partitions" SDC_DIR=$work/bad_exception

# Leave a net out of the top's parasitics
sed '/^\*D_NET append /,/^\*END/d' tests/cases/flat_top.spef > $work/missing_net.spef
expect_fail missing_net "parasitics miss 0 loaded drivers and 1 in part, such as din_reg/QN" TOP_SPEF=$work/missing_net.spef

# Take the top's tester reference from a top with no view of its partition
mkdir -p $work/no_view
cp tests/cases/flat_port.func.sdc $work/no_view/
{ echo "source constraints/tester_reference.tcl"; cat tests/cases/flat_top.func.sdc; } > $work/no_view/flat_top.func.sdc
expect_fail no_view "the top alone gave no tester reference" SDC_DIR=$work/no_view

# Name a netlist that does not exist
expect_fail missing_netlist "partition netlist $work/none.v is missing" PARTITION_NETLIST=$work/none.v

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
