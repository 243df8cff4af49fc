#!/bin/bash
# ECO sessions and their route
set -eo pipefail
dir=build/$LEVEL
progress() { grep --line-buffered -E '^[a-z]+: |ERROR|^Error' || true; }

# Run each session on the database that the last one wrote
run_sessions() {
  local round=$1
  input=$2
  local tag=5_3_eco$([ $round = 1 ] || echo $round)
  for session in $SESSIONS; do
    local mode=${session%%:*}
    local corners=${session#*:}
    local name=${session//[:+]/_}
    LEVEL=$LEVEL INPUT=$input SPEF=${input%.odb}.spef $OPENROAD flow/extract.tcl 2>&1 \
      | tee $dir/logs/${tag/eco/extract}_$name.log | progress
    LEVEL=$LEVEL MODE=$mode CORNERS="${corners//+/ }" INPUT=$input SPEF=${input%.odb}.spef OUTPUT=${tag}_$name.odb \
      $OPENROAD flow/eco.tcl 2>&1 | tee $dir/logs/${tag}_$name.log | progress
    input=${tag}_$name.odb
  done
}

# Route the sessions' new nets. The router can stop on a pin of an untouched
# cell without an access point (DRT-1231): take up the nets around it and try
# again, and on the last try route every wire.
# With ECO_ROUTE=every the first try routes every wire. The partition's routed
# database reads back with about 890 markers of the router's own, metal
# spacing on M1 and M2 inside single nets, which its first 37-minute iteration
# of a route of the new nets alone left standing. A route of the top's 220
# changed nets rose the same way across the whole die, to 3,242 violations
# at 90% of its first iteration, and stopped there once on DRT-1231.
route_changes() {
  local round=$1
  local input=$2
  local tag=5_3_eco$([ $round = 1 ] || echo $round)
  local stopped=
  local first=$([ "${ECO_ROUTE:-changed}" = every ] && echo 4 || echo 1)
  for attempt in $(seq $first 4); do
    local log=$dir/logs/${tag}_route_$attempt.log
    if LEVEL=$LEVEL INPUT=$input OUTPUT=5_3_eco.odb CLEAR_INSTANCES="$stopped" ALL_WIRES=$([ $attempt = 4 ] && echo 1 || echo 0) \
        $OPENROAD flow/eco_route.tcl 2>&1 | tee $log | progress; then
      all_wires=$(grep -q '^eco: every signal wire taken up' $log && echo 1 || echo 0)
      return 0
    fi
    local pin=$(grep -o -m1 'Pin [^ ]* does not have access point' $log | cut -d' ' -f2)
    if [ -z "$pin" ]; then
      echo "eco: route failed, see $log"
      exit 1
    fi
    echo "eco: try $attempt stopped at $pin without an access point, its nets are routed again$([ $attempt = 3 ] && echo ', with every other wire')"
    stopped="$stopped ${pin%/*}"
  done
  echo "eco: route stopped in each of 4 tries"
  exit 1
}

# Route again the nets and cells that a route left in violation, up to
# twice. The top's ECO route ended with 6 shorts on M2 at two cells that
# the slew session had sized, against wires of nets that it kept.
repair_violations() {
  local report=$dir/reports/eco_drc.rpt
  for attempt in 1 2; do
    [ -s $report ] || return 0
    local nets=$(grep -o 'net:[^ ]*' $report | cut -d: -f2 | sort -u | tr '\n' ' ')
    local cells=$(grep -o 'inst:[^ ]*' $report | cut -d: -f2 | sort -u | tr '\n' ' ')
    echo "eco: $(grep -c '^violation type' $report) violations left, routed again with their nets and cells"
    cp $dir/5_3_eco.odb $dir/5_3_eco_violations.odb
    LEVEL=$LEVEL INPUT=5_3_eco_violations.odb OUTPUT=5_3_eco.odb CLEAR_INSTANCES="$cells" CLEAR_NETS="$nets" ALL_WIRES=0 \
      $OPENROAD flow/eco_route.tcl 2>&1 | tee $dir/logs/5_3_eco_violations_$attempt.log | progress
  done
  if [ -s $report ]; then
    echo "eco: $(grep -c '^violation type' $report) violations left after two more routes, see $report"
    exit 1
  fi
}

if [ -z "$SESSIONS" ]; then
  echo "eco: no sessions, the routed database taken as it is"
  cp $dir/5_2_route.odb $dir/5_3_eco.odb
  exit 0
fi

# Repeat the sessions once where the route took up every wire, since the new
# wires move every slack that the first round read. ROUND=2 starts there from
# a kept first round.
if [ "${ROUND:-1}" = 1 ]; then
  run_sessions 1 5_2_route.odb
  route_changes 1 $input
  if [ "$all_wires" = 0 ]; then
    repair_violations
    exit 0
  fi
  cp $dir/5_3_eco.odb $dir/5_3_eco_round1.odb
fi
[ -f $dir/5_3_eco_round1.odb ] || { echo "eco: no first round in $dir/5_3_eco_round1.odb"; exit 1; }
echo "eco: the first round's route took up every wire, so the sessions run again on its database"
run_sessions 2 5_3_eco_round1.odb
route_changes 2 $input
repair_violations
if [ "$all_wires" = 1 ]; then
  echo "eco: the second round's route took up every wire too, so the final report's slack has not been repaired"
fi
