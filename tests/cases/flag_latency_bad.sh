#!/usr/bin/env bash
# The bench must fail a flag over its bound from the EB read, and a build
# whose RTL probes are missing

set -u -o pipefail
cd "$(dirname "$0")/../.."

out=${FLAG_LATENCY_BAD_BUILD:-build/flag_latency_bad}
rm -rf "${out}"
mkdir -p "${out}"

fail() {
  echo "flag_latency_bad: $1"
  exit 1
}

# Lower the bound to 6 cycles, one below the pipeline's own 7
echo "flag_latency_bad: run queues with the bound lowered to 6 cycles"
if BENCH_BUILD="${out}/probes" BENCH_PLUSARGS="+flag_latency_bound=6" tb/run_bench.sh queues; then
  fail "the bench passed a bound of 6 cycles"
fi
grep -q "BENCH FAIL .* cycles after the EB read of word [0-9]*, bound 6" "${out}/probes/queues.log" \
  || fail "the run failed, but not on the latency bound"
echo "flag_latency_bad: first line: $(grep -m 1 "BENCH FAIL" "${out}/probes/queues.log")"

# Leave the probes out of the build, as in a netlist run
echo "flag_latency_bad: run queues without the probes, which run_bench.sh requires"
if BENCH_BUILD="${out}/bare" BENCH_PROBES="" tb/run_bench.sh queues; then
  fail "the bench passed without its probes"
fi
grep -q "BENCH FAIL flag latency: no RTL probe is bound" "${out}/bare/queues.log" \
  || fail "the run failed, but not on the missing probes"

# Without the requirement the run passes and says that the check did not run
echo "flag_latency_bad: run the same build as sign-off does, without +require_probes"
"${out}/bare/obj/tb_benxi_pcu" +test=queues +period_ns=1.0 > "${out}/bare/queues_signoff.log" 2>&1
grep -q "flag latency from the EB read: not checked" "${out}/bare/queues_signoff.log" \
  || fail "no line says that the latency check was not run"
[ "$(grep -v '^- ' "${out}/bare/queues_signoff.log" | tail -n 1)" = "BENCH PASS" ] \
  || fail "the run without probes did not pass"

echo "flag_latency_bad: the bench failed both bad inputs and named the unchecked latency, as it must"
