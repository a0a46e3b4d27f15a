#!/usr/bin/env bash
# Top-level bench: build with Verilator, then run every run

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=1.0
runs=(workload registers reset_core reset_cfg reset_rx skew_ppm sop_offsets packet_ends queues fail_log
      reset_pulse sop_fill sop_layouts start_late axil_reset lost_holds kept_run_holds start_burst idle_skew
      lost_start_burst)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$build"

# Sources in compile order: packages first, then the RTL, the macro models,
# the clock gate cell from the kit, and the bench
rtl=$(ls rtl/lib/*_pkg.sv rtl/*/*_pkg.sv 2>/dev/null | sort -u)
rtl="$rtl $(ls rtl/lib/*.sv rtl/port/*.sv rtl/top/*.sv | grep -v '_pkg\.sv$')"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench="model/pcu_model_pkg.sv tb/pcu_bench_pkg.sv tb/pcu_test_pkg.sv tb/tb_benxi_pcu.sv"

# The flag-latency probes bind into the RTL hierarchy, so they are loaded
# here and not in the bench that sign-off also runs on netlists. Every run
# requires them, so a build with BENCH_PROBES empty fails.
probes=${BENCH_PROBES-tb/pcu_flag_probe.sv}
jobs=${BENCH_JOBS:-8}
extra=${BENCH_PLUSARGS:-}

echo "bench: building with Verilator"
export TMPDIR=/tmp
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
     --top-module tb_benxi_pcu -Mdir "$build/obj" -o tb_benxi_pcu -j "$jobs" \
     $rtl tb/macros/*.sv "$kit_cells" $bench $probes > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each in turn; a run passes only when its last line is BENCH PASS
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/tb_benxi_pcu" "+test=$run" +require_probes $extra "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "bench: %-12s pass  %6.1f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "bench: %-12s FAIL  %6.1f s  %s\n" "$run" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error\|Assertion' "$log")"
  fi
  grep "^FIGURE" "$log" | sed 's/^/bench:   /'
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
