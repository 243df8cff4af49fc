#!/bin/bash
# Clock tree check test
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/clock_tree/test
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
    SDC_DIR=tests/cases MACRO_LIBS="" CORNERS=TT OUT=$work/$name \
    MEMORY_PINS="queue_reg*/CLK" MEMORY_INPUTS=D MEMORY_CORNER=TT MEMORY_LEAD="0 5" "$@" \
    scripts/clock_tree.sh > $work/$name.log 2>&1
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
if run_check clean && grep -q "^clock_tree: PASS TT" $work/clean.log; then
  passed=$((passed + 1))
else
  echo "test: FAIL the check rejects the clean case (see $work/clean.log)"
  failed=$((failed + 1))
fi

# Delay one fabric clock sink in each partition copy
sed 's/^2 fab_leaf:1 append_reg:CLK 0.02$/2 fab_leaf:1 append_reg:CLK 500/' tests/cases/flat_port.spef > $work/slow_leaf.spef
expect_fail slow_leaf "FAIL clk_fab skew inside u_port0" PARTITION_SPEF=$work/slow_leaf.spef

# Judge the partition alone by the partition's limits
expect_fail slow_leaf_alone "FAIL clk_fab skew inside flat_port" TOP=flat_port INSTANCES="" \
  TOP_NETLIST=tests/cases/flat_port.v TOP_SPEF=$work/slow_leaf.spef

# Slow the top's fabric clock trunk
sed 's/^2 fab_trunk:1 fab_trunk:2 0.05$/2 fab_trunk:1 fab_trunk:2 100/' tests/cases/flat_top.spef > $work/slow_trunk.spef
expect_fail slow_trunk "FAIL clk_fab at u_port0/clk_fab" TOP_SPEF=$work/slow_trunk.spef

# Delay the clock of one register that stands for a queue macro, so that it
# arrives after the register that drives it
sed 's/^2 queue_clock0:1 queue_reg0:CLK 0.02$/2 queue_clock0:1 queue_reg0:CLK 100/' tests/cases/flat_top.spef > $work/late_memory.spef
expect_fail late_memory "FAIL write registers of queue_reg0/CLK arrive .* ps after its clock" TOP_SPEF=$work/late_memory.spef

# Name parasitics that do not exist
expect_fail missing_spef "parasitics $work/none.spef is missing" TOP_SPEF=$work/none.spef

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
