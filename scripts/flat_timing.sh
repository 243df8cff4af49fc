#!/bin/bash
# Flat timing of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tool=${TOOL:-flat_timing}

# Design and views. Paths may hold {CORNER}.
export TOP=${TOP:-biberach_sut}
export PARTITION=${PARTITION:-sut_port}
export INSTANCES=${INSTANCES-u_port0 u_port1 u_port2 u_port3}
corner_spef='{CORNER}.spef'
export TOP_NETLIST=${TOP_NETLIST:-build/signoff/$TOP/layout/final.v}
export TOP_SPEF=${TOP_SPEF:-build/signoff/$TOP/parasitics/$corner_spef}
export PARTITION_NETLIST=${PARTITION_NETLIST:-build/signoff/$PARTITION/layout/final.v}
export PARTITION_SPEF=${PARTITION_SPEF:-build/signoff/$PARTITION/parasitics/$corner_spef}
export CLOCKS=${CLOCKS:-propagated}
sdc_dir=${SDC_DIR:-constraints}
modes=${MODES:-func shift}
corners=${CORNERS:-SS TT FF}
checks=${CHECKS:-setup hold}
out=${OUT:-build/flat_timing}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-3600}
mkdir -p $out
summary=$out/summary.txt
status=0

fail() {
  echo "$tool: FAIL $1"
  status=1
}

value() {
  awk -v key=$1 '$1 == key { print $2; found = 1 } END { if (!found) print "missing" }' $work/results.txt
}

command -v sta >/dev/null || { echo "$tool: FAIL sta not found"; exit 1; }
if [ -n "$INSTANCES" ]; then
  echo "$tool: $TOP with $PARTITION as $INSTANCES, $CLOCKS clocks"
  echo "$tool: top $TOP_NETLIST, $TOP_SPEF"
  echo "$tool: partition $PARTITION_NETLIST, $PARTITION_SPEF"
else
  echo "$tool: $TOP alone, $CLOCKS clocks, $TOP_NETLIST, $TOP_SPEF"
fi
{
  echo "# Written by scripts/flat_timing.sh: $TOP${INSTANCES:+ with $PARTITION as $INSTANCES}, $CLOCKS clocks, judged on $checks"
  printf "%-6s %-6s %10s %12s %8s %10s %12s %8s %12s %12s  %s\n" mode corner setup_ws_ps setup_tns_ps failing \
    hold_ws_ps hold_tns_ps failing bound_setup bound_hold verdict
} > $summary

# Time each mode and corner in a session of its own
for mode in $modes; do
  for corner in $corners; do
    work=$out/$mode/$corner
    mkdir -p $work
    rm -f $work/results.txt
    # Take the tester reference of the top's own pins from the top alone
    unset ${!TESTER_REFERENCE_*}
    if [ -n "$INSTANCES" ] && grep -q tester_reference $sdc_dir/$TOP.$mode.sdc; then
      echo "$tool: $mode at $corner, the top alone for its tester reference, log $work/reference.log"
      rm -f $work/reference.txt
      TOOL=$tool MODE=$mode CORNER=$corner OUT=$work SDC=$sdc_dir/$TOP.$mode.sdc INSTANCES= \
        REFERENCE_FILE=$work/reference.txt REFERENCE_CLOCKS="${REFERENCE_CLOCKS:-clk_fab clk_scan}" \
        timeout $limit sta -no_init -exit -threads $threads scripts/flat_timing.tcl > $work/reference.log 2>&1
      code=$?
      if [ $code -ne 0 ] || [ ! -s $work/reference.txt ]; then
        grep -E '^Error|FAIL|Segmentation|Abort' $work/reference.log | head -5
        fail "$mode $corner: the top alone gave no tester reference (status $code, see $work/reference.log)"
        printf "%-6s %-6s %s\n" $mode $corner "no tester reference: FAIL" >> $summary
        continue
      fi
      while read -r clock pin; do
        export TESTER_REFERENCE_$clock="$pin"
        echo "$tool: $mode at $corner, $clock timed against $pin"
      done < $work/reference.txt
    fi
    echo "$tool: $mode at $corner, log $work/sta.log"
    TOOL=$tool MODE=$mode CORNER=$corner OUT=$work SDC=$sdc_dir/$TOP.$mode.sdc PARTITION_SDC=$sdc_dir/$PARTITION.$mode.sdc \
      timeout $limit sta -no_init -exit -threads $threads scripts/flat_timing.tcl > $work/sta.log 2>&1 &
    session=$!
    tail -n +1 --pid=$session -f $work/sta.log | grep --line-buffered "^$tool: "
    wait $session
    code=$?
    row="$mode $corner"
    verdict=PASS

    # Fail on names in the constraints that match nothing
    pattern='^(Warning|Error)( [0-9]+)?:.*(not found|no valid objects)'
    unmatched=$(grep -cE "$pattern" $work/sta.log)
    if [ "$unmatched" -gt 0 ]; then
      grep -E "$pattern" $work/sta.log | head -5
      fail "$row: $unmatched names in the constraints match nothing"
      verdict=FAIL
    fi

    # Note the top's exceptions that end at a partition pin, which is no
    # endpoint in the flat netlist. Their paths run on to the cells inside and
    # are timed there, crossings under the partition's own bounds.
    invalid=$(grep -oE "'[^']+' is not a valid (start|end)point" $work/sta.log | cut -d"'" -f2 | sort -u)
    outside=0
    for name in $invalid; do
      inside=0
      for instance in $INSTANCES; do
        [[ $name == $instance/* ]] && inside=1
      done
      [ $inside -eq 0 ] && outside=$((outside + 1))
    done
    if [ -n "$invalid" ]; then
      echo "$tool: note: $(echo "$invalid" | wc -l) exception points are no valid start or end point here, such as $(echo "$invalid" | head -1)"
    fi
    if [ $outside -gt 0 ]; then
      fail "$row: $outside exception points outside the partitions are no valid start or end point"
      verdict=FAIL
    fi

    if [ $code -ne 0 ] || ! grep -q '^complete yes' $work/results.txt 2>/dev/null; then
      grep -E '^Error|Segmentation|Abort' $work/sta.log | head -5
      fail "$row: the session ended with status $code before its figures were written (see $work/sta.log)"
      printf "%-6s %-6s %s\n" $mode $corner "no figures, session status $code: FAIL" >> $summary
      continue
    fi

    # Read the figures and judge the checks asked for
    for check in $checks; do
      keys="${check}_ws_ps"
      [ -n "$INSTANCES" ] && keys="$keys boundary_${check}_ws_ps"
      for key in $keys; do
        number=$(value $key)
        if [ "$number" = missing ]; then
          fail "$row: $key missing from $work/results.txt"
          verdict=FAIL
        elif awk -v slack=$number 'BEGIN { exit !(slack < 0) }'; then
          fail "$row: $key is $number"
          verdict=FAIL
        fi
      done
    done
    bound_setup=$([ -n "$INSTANCES" ] && value boundary_setup_ws_ps || echo -)
    bound_hold=$([ -n "$INSTANCES" ] && value boundary_hold_ws_ps || echo -)
    printf "%-6s %-6s %10s %12s %8s %10s %12s %8s %12s %12s  %s\n" $mode $corner $(value setup_ws_ps) $(value setup_tns_ps) \
      $(value setup_failing) $(value hold_ws_ps) $(value hold_tns_ps) $(value hold_failing) $bound_setup $bound_hold $verdict >> $summary
    echo "$tool: $verdict $row, setup $(value setup_ws_ps) ps, hold $(value hold_ws_ps) ps"
  done
done

cat $summary
if [ $status -eq 0 ]; then
  echo "$tool: PASS"
else
  echo "$tool: FAIL (see $summary)"
fi
exit $status
