#!/bin/bash
# Bench fault test
set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/bench_faults}
jobs=${JOBS:-2}
rm -rf $work
mkdir -p $work
passed=0
failed=0

# Copy the RTL and apply the faults, each held off until its plusarg is given
echo "test: applying tests/cases/bench_faults.patch to a copy of rtl/"
mkdir -p $work/tree
cp -r rtl $work/tree/rtl
if ! patch -s -p1 -d $work/tree < tests/cases/bench_faults.patch; then
  echo "test: FAIL the fault patch does not apply"
  exit 1
fi

# List the sources in the order of the design file, then the models and the bench
if ! files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/biberach_sut.json"))["files"]))'); then
  echo "test: FAIL can't read the file list of designs/biberach_sut.json"
  exit 1
fi
sources=""
for file in $files; do
  sources="$sources $work/tree/$file"
done
sources="$sources $(ls $work/tree/rtl/macros/*.sv) tests/models/icgx1_sim_model.sv tb/sut_reference.sv tb/biberach_sut_tb.sv"

# Build the bench as the sign-off command does, with the faults in
echo "test: building the bench with Verilator, $jobs jobs"
if ! command -v verilator >/dev/null 2>&1; then
  echo "test: FAIL verilator not found"
  exit 1
fi
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j $jobs --Mdir $work/obj --top-module biberach_sut_tb -o bench \
    -I$work/tree/rtl -Itb $sources > $work/build.log 2>&1; then
  echo "test: FAIL the bench does not build (see $work/build.log)"
  exit 1
fi

# Run the bench with no fault on, which must pass
expect_pass() {
  local run=$1
  local log=$work/clean.$run.log
  echo "test: test=$run with no fault"
  $work/obj/bench +test=$run +period_ns=1 > $log 2>&1
  if [ "$(grep -v '^- \|^$' $log | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    echo "test: FAIL test=$run fails with no fault on: $(grep -m1 'CHECK FAIL' $log | cut -c1-200) (see $log)"
    failed=$((failed + 1))
  fi
}

# Run the bench with one fault on, which a check matching the pattern must report
expect_caught() {
  local fault=$1
  local run=$2
  local pattern=$3
  local log=$work/$fault.$run.log
  echo "test: test=$run with +$fault"
  $work/obj/bench +test=$run +period_ns=1 +$fault > $log 2>&1
  if [ "$(grep -v '^- \|^$' $log | tail -1)" = "BENCH PASS" ]; then
    echo "test: FAIL test=$run passes with +$fault (see $log)"
    failed=$((failed + 1))
  elif ! grep -q "^BENCH FAIL" $log; then
    echo "test: FAIL test=$run with +$fault ends without a verdict, a crash or a time-out (see $log)"
    failed=$((failed + 1))
  elif grep -E -q "CHECK FAIL .*($pattern)" $log; then
    echo "test:   $(grep -E -m1 "CHECK FAIL .*($pattern)" $log | cut -c1-200)"
    passed=$((passed + 1))
  else
    echo "test: FAIL test=$run with +$fault fails for another reason: $(grep -m1 'CHECK FAIL' $log | cut -c1-200)"
    failed=$((failed + 1))
  fi
}

expect_pass nak
expect_pass drain
expect_pass restart_tx0
expect_pass session_wrap

# Receive FIFO overflow forgotten in an idle beat inside the frame
expect_caught fault_overflow drain "rxt[0-9]|never delivered|delivered after it"

# Data frames 32768 or more ahead taken as a gap
expect_caught fault_half nak "32768 ahead"

# Far session bit 5 lost in the link control
expect_caught fault_far_session restart_tx0 "echo"

# Session 255 stepped to 0 after a reset of clk_tx, and at a restart before the re-base
expect_caught fault_wrap_reset session_wrap "after a reset of clk_tx, expected 1|re-based 255, expected 1"
expect_caught fault_wrap_restart session_wrap "before it was re-based, expected 1"

# Bit 15 of a received NAK lost in its crossing
expect_caught fault_nak_top nak "high bit flipped"

# Slot of a held free message overwritten while the free FIFO is full
expect_caught fault_free_slot drain "refill|never delivered|corrupted"

# Odd counts of dropped frames one short
expect_caught fault_dropped restart_tx0 "FRAMES_DROPPED_TX"

# One slot credit too many after reset
expect_caught fault_credit_extra nak "beyond the 8 staging slots"

# Credits returned while a port's queue flushes
expect_caught fault_credit_flush restart_tx0 "into rst_tx|before its queue can have flushed"

# No credit back for discarded entries
expect_caught fault_credit_lost crossbar "returned .* credits for .* entries"

# A beat beyond the credits written over a full staging FIFO
expect_caught fault_staging_room credit "beyond the credits of port 0"

# Credit errors never flagged
expect_caught fault_credit_error credit "CREDIT_ERROR after a beat beyond"

# No hold of a port in its transmit reset at the top
expect_caught fault_tx_hold restart_tx0 "while clk_tx0 was stopped|into rst_tx0_n"

echo "test: $passed passed, $failed failed"
[ $failed -eq 0 ]
