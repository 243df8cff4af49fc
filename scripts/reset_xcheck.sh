#!/bin/bash
# Reset X-check of biberach_sut
set -uo pipefail
cd "$(dirname "$0")/.."
tree=${1:-.}
work=${2:-build/xcheck}
iverilog=${IVERILOG:-iverilog}
vvp=${VVP:-vvp}
mkdir -p $work

fail() {
  echo "reset_xcheck: FAIL $1"
  exit 1
}

# Find the simulator
if ! command -v $iverilog >/dev/null 2>&1 || ! command -v $vvp >/dev/null 2>&1; then
  fail "$iverilog or $vvp not found"
fi
echo "reset_xcheck: $($iverilog -V 2>&1 | head -1)"

# List the design files, package first, then the macro models, the clock gate model and the bench
files=$(cd $tree && python3 -c 'import json; print(" ".join(json.load(open("designs/biberach_sut.json"))["files"]))') \
  || fail "can't read the file list of $tree/designs/biberach_sut.json"
sources=""
for file in $files; do
  sources="$sources $tree/$file"
done
sources="$sources $(ls $tree/rtl/macros/*.sv) $(ls tests/models/*.sv) tests/cases/reset_xcheck_tb.sv"
echo "reset_xcheck: compiling $(echo $sources | wc -w) files from $tree"

# Compile with Icarus
$iverilog -g2012 -o $work/reset_xcheck.vvp -s reset_xcheck_tb $sources > $work/compile.log 2>&1
status=$?

# Icarus 13 warns that always_* blocks with constant part selects are sensitive to the whole
# vector. That only adds wake-ups, so these lines are counted and not shown.
sensitivity=$(grep -c "constant selects in always_\* processes" $work/compile.log)
echo "reset_xcheck: $sensitivity sensitivity warnings from Icarus (see $work/compile.log)"
grep -v "constant selects in always_\* processes" $work/compile.log | grep -E "^[^ ]+:[0-9]+: " | head -20
if [ $status -ne 0 ]; then
  fail "Icarus can't compile the design (exit $status), the lines above give file and line"
fi

# Simulate, with a time limit in case the run hangs
echo "reset_xcheck: simulating"
timeout 60 $vvp -n $work/reset_xcheck.vvp > $work/simulate.log 2>&1
status=$?
grep "^xcheck: " $work/simulate.log
if [ $status -ne 0 ]; then
  fail "simulation stopped with exit $status (see $work/simulate.log)"
fi

# Take the totals from the last line of the bench
summary=$(grep "^xcheck: checks done" $work/simulate.log)
[ -n "$summary" ] || fail "simulation did not reach its checks (see $work/simulate.log)"
checked=$(echo "$summary" | sed -E 's/.* ([0-9]+) outputs checked.*/\1/')
unknown=$(echo "$summary" | sed -E 's/.* ([0-9]+) unknown$/\1/')
echo "reset_xcheck: $checked outputs checked, $unknown unknown"
[ "$checked" -gt 0 ] && [ "$unknown" -eq 0 ]
