#!/bin/bash
# Stand-in bench for the per-class stall test

# Print the ending that STALL_CASE asks for
echo "[0.000 ns] run stall_class, clk_fab period 1.000 ns, fabric credit turnaround 0 cycles"
echo "[2820.000 ns] port 0 took 200 entries of class 2 and then returned no credit for 2000 ns"
case ${STALL_CASE:-} in
  pass)
    echo "[4320.000 ns] port 0 delivered 40 of 40 entries of class 3 while class 2 waits for far-end credit, the fabric holds 8 credits of port 0"
    echo "BENCH PASS"
    echo "- tb/biberach_sut_tb.sv:1877: Verilog \$finish"
    ;;
  fail)
    echo "[4320.000 ns] port 0 delivered 0 of 40 entries of class 3 while class 2 waits for far-end credit, the fabric holds 0 credits of port 0"
    echo "[4320.000 ns] CHECK FAIL port 0 delivered 0 of 40 entries of class 3 behind class 2 without far-end credit"
    echo "1 checks failed, the first: port 0 delivered 0 of 40 entries of class 3 behind class 2 without far-end credit"
    echo "BENCH FAIL"
    ;;
  error)
    echo "[4320.000 ns] port 0 delivered 40 of 40 entries of class 3 while class 2 waits for far-end credit, the fabric holds 8 credits of port 0"
    echo "%Error: tb/biberach_sut_tb.sv:900: Assertion failed in biberach_sut_tb.sb"
    echo "BENCH PASS"
    ;;
  crash)
    echo "%Error: bench: out of memory"
    exit 134
    ;;
  hang)
    exec sleep 30
    ;;
esac
