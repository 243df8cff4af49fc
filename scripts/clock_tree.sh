#!/bin/bash
# Clock insertion delay and skew of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tool=clock_tree

# Design and views, as for flat timing. Paths may hold {CORNER}.
export TOP=${TOP:-biberach_sut}
export PARTITION=${PARTITION:-sut_port}
export INSTANCES=${INSTANCES-u_port0 u_port1 u_port2 u_port3}
corner_spef='{CORNER}.spef'
export TOP_NETLIST=${TOP_NETLIST:-build/signoff/$TOP/layout/final.v}
export TOP_SPEF=${TOP_SPEF:-build/signoff/$TOP/parasitics/$corner_spef}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/signoff/$PARTITION/layout/final.v}
export PARTITION_SPEF=${PARTITION_SPEF:-build/signoff/$PARTITION/parasitics/$corner_spef}
export CLOCKS=propagated
sdc_dir=${SDC_DIR:-constraints}
corners=${CORNERS:-SS TT FF}
out=${OUT:-build/clock_tree}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-3600}
mkdir -p $out
summary=$out/summary.txt
status=0

fail() {
  echo "$tool: FAIL $1"
  status=1
}

command -v sta >/dev/null || { echo "$tool: FAIL sta not found"; exit 1; }
echo "$tool: $TOP${INSTANCES:+ with $PARTITION as $INSTANCES}, functional clocks"
{
  echo "# Written by scripts/clock_tree.sh: $TOP${INSTANCES:+ with $PARTITION as $INSTANCES}, functional mode, no derates, in ps"
  printf "%-6s %-14s %7s %8s %8s %8s %8s %10s %8s %8s\n" corner domain sinks min max mean skew partition pin inside
} > $summary

# Measure each corner in a session of its own
for corner in $corners; do
  work=$out/$corner
  mkdir -p $work
  rm -f $work/results.txt
  echo "$tool: $corner, log $work/sta.log"
  TOOL=$tool CORNER=$corner OUT=$work SDC=$sdc_dir/$TOP.func.sdc PARTITION_SDC=$sdc_dir/$PARTITION.func.sdc \
    timeout $limit sta -no_init -exit -threads $threads scripts/clock_tree.tcl > $work/sta.log 2>&1 &
  session=$!
  tail -n +1 --pid=$session -f $work/sta.log | grep --line-buffered "^$tool: "
  wait $session
  code=$?
  if [ $code -ne 0 ] || ! grep -q '^complete yes' $work/results.txt 2>/dev/null; then
    grep -E '^Error|Segmentation|Abort' $work/sta.log | head -5
    fail "$corner: the session ended with status $code before its figures were written (see $work/sta.log)"
    printf "%-6s %s\n" $corner "no figures, session status $code" >> $summary
    continue
  fi

  # Copy the figures and count what exceeds a limit
  awk -v corner=$corner '$1 == "domain" { printf "%-6s %-14s %7s %8s %8s %8s %8s %10s %8s %8s\n", corner, $2, $3, $4, $5, $6, $7, $8, $9, $10 }' \
    $work/results.txt >> $summary
  awk -v corner=$corner '$1 == "memory" { printf "%-6s %-14s %7s %8s %8s  write registers after the memory write clock\n", corner, "memory_lead", $2, $3, $4 }' \
    $work/results.txt >> $summary
  violations=$(awk '$1 == "violations" { print $2 }' $work/results.txt)
  if ! grep -q '^domain ' $work/results.txt || [ -z "$violations" ]; then
    fail "$corner: no domain figures or count of violations in $work/results.txt"
  elif [ "$violations" != 0 ]; then
    awk -v corner=$corner '$1 == "violation" { printf "%s: over the limit at %s: %s %s ps, limit %s\n", "clock_tree", corner, $2, $3, $4 }' $work/results.txt | head -10
    fail "$corner: $violations limits exceeded (see $work/clock_tree.txt)"
  else
    echo "$tool: PASS $corner"
  fi
done

cat $summary
if [ $status -eq 0 ]; then
  echo "$tool: PASS"
else
  echo "$tool: FAIL (see $summary)"
fi
exit $status
