#!/bin/bash
# Per-class stall run of the bench
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/stall_class}
jobs=${JOBS:-2}
limit=${TIME_LIMIT:-120}
mkdir -p $work

fail() {
  echo "stall_class: FAIL $1"
  exit 1
}

# List the design files, then the macro models, the clock gate model and the bench
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/biberach_sut.json"))["files"]))') \
  || fail "can't read the file list of designs/biberach_sut.json"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/biberach_sut.json"))["bench"]["files"]))') \
  || fail "can't read the bench files of designs/biberach_sut.json"
sources="$design_files $(ls rtl/macros/*.sv) tests/models/icgx1_sim_model.sv $bench_files"

# Build the bench in Verilator as the sign-off command does, unless BENCH names a built one
bench=${BENCH:-$work/obj/bench}
if [ -n "${BENCH:-}" ]; then
  [ -x "$bench" ] || fail "$bench is not an executable bench"
  echo "stall_class: using the bench $bench"
elif [ -x $bench ] && [ -z "$(find $sources -newer $bench)" ]; then
  echo "stall_class: $bench is newer than its $(echo $sources | wc -w) sources"
else
  command -v verilator >/dev/null 2>&1 || fail "verilator not found"
  echo "stall_class: building the bench with $(verilator --version), $jobs jobs"
  rm -rf $work/obj
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $jobs --Mdir $work/obj \
      --top-module biberach_sut_tb -o bench -Irtl -Itb $sources > $work/build.log 2>&1; then
    fail "the bench does not build (see $work/build.log)"
  fi
fi

# Run it, with a time limit in case it hangs
log=$work/run.log
echo "stall_class: running test=stall_class, at most $limit s"
timeout $limit $bench +verilator+seed+1 +test=stall_class +period_ns=1 > $log 2>&1
status=$?
grep -E "^\[.*(port 0 took|port 0 delivered|CHECK FAIL)" $log | head -20 | sed 's/^/stall_class:   /'

# Judge it as the sign-off command judges a run
last=$(grep -v '^- \|^$' $log | tail -1)
error=$(grep -m1 -E "%Error|Assertion failed" $log)
if [ $status -eq 124 ]; then
  fail "test=stall_class did not finish within $limit s (see $log)"
elif ! grep -q -E "^BENCH (PASS|FAIL)$" $log; then
  fail "test=stall_class ended with exit $status and no verdict (see $log)"
elif grep -q "^BENCH FAIL$" $log; then
  fail "test=stall_class: $(grep -m1 'checks failed, the first' $log) (see $log)"
elif [ -n "$error" ]; then
  fail "test=stall_class: $error (see $log)"
elif [ "$last" != "BENCH PASS" ] || [ $status -ne 0 ]; then
  fail "test=stall_class ended with exit $status, its last line '$last' (see $log)"
fi
echo "stall_class: PASS test=stall_class"
