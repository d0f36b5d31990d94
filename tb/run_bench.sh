#!/bin/sh
# Build the testbench with Verilator and run every test, printing each run's last line
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# BENCH_RTL, BENCH_BUILD and BENCH_CASES point the bench at another copy of the RTL and its case files
rtl=${BENCH_RTL:-rtl}
build=${BENCH_BUILD:-build/tb}
cases=${BENCH_CASES:-tests/cases}
kit=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
threads=${BENCH_THREADS:-4}
tests=${BENCH_TESTS:-"workload latency random registers frame_end resets diagonal pile pool axi_reset frames ctrl_reset anti_diagonal"}
period=${BENCH_PERIOD_NS:-0.889}
# BENCH_SEED=N starts every register, memory and bench variable from random values
start=${BENCH_SEED:+"+verilator+rand+reset+2 +verilator+seed+$BENCH_SEED"}

mkdir -p $build
built=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -I$rtl -Itb -j $threads --build-jobs $threads \
    --top-module binner_tb -Mdir $build/obj -o binner_tb \
    $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $kit/asap7sc7p5t_AO_RVT_TT_201020.v \
    tb/macros/*_pkg.sv tb/macros/*.v $rtl/*.v \
    tb/bench_pkg.sv tb/prim_source.sv tb/axi_fabric.sv tb/axil_host.sv \
    tb/latency_monitor.sv tb/list_monitor.sv tb/binner_tb.sv > $build/verilate.log 2>&1
if [ $? -ne 0 ]; then
    grep -A4 "%Error" $build/verilate.log | head -40
    echo "build failed, see $build/verilate.log"
    exit 1
fi
printf 'verilated %s in %.1f s\n' "$rtl" "$(echo "$(date +%s.%N) - $built" | bc)"

# BENCH_PENDING names the lists whose entries excuse a failing run, and an empty value excuses none
pending=${BENCH_PENDING-tb/pending signoff/pending}
failed=0
passed=0
listed=0
begin=$(date +%s.%N)
for test in $tests; do
    log=$build/$test.log
    run_start=$(date +%s.%N)
    $build/obj/binner_tb $start +test=$test +period_ns=$period +cases=$cases/ > $log 2>&1
    run_end=$(date +%s.%N)
    last=$(grep -v '^- ' $log | tail -n 1)
    printf '%-13s %6.1f s  %s\n' "$test" "$(echo "$run_end - $run_start" | bc)" "$last"
    grep '^FIGURE' $log | sed 's/^/              /'
    if [ "$last" = "BENCH PASS" ]; then
        passed=$((passed + 1))
    elif [ -n "$pending" ] && cat $pending 2>/dev/null | grep -q "^binner:bench:run/test=$test "; then
        listed=$((listed + 1))
        echo "              listed miss in the pending list"
    else
        failed=$((failed + 1))
    fi
done
end=$(date +%s.%N)
printf 'all runs %.1f s, %d listed misses\n' "$(echo "$end - $begin" | bc)" "$listed"
echo "$passed passed, $failed failed"
[ $((passed + listed + failed)) -gt 0 ] || { echo "no run was made"; exit 1; }
[ $failed -eq 0 ]
