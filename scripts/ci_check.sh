#!/usr/bin/env bash
# Landing checks

set -u -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one step
step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAIL ($((SECONDS - start)) s)"
  fi
}

# Require PASS, OPEN or PARTIAL from signoff
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "${log}" || return 1
  grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' <(tail -n 1 "${log}")
}

mkdir -p build/ci

step lint make lint
step lint-fails tests/cases/lint_bad.sh
step bench-pcu_port signoff_step build/ci/bench-pcu_port.log signoff/pcu_port.toml \
  --only lock,design,bench --out build/signoff/ci-bench-pcu_port -j "${THREADS}"
step bench-benxi_pcu signoff_step build/ci/bench-benxi_pcu.log signoff/benxi_pcu.toml \
  --only lock,design,bench,coverage --out build/signoff/ci-bench-benxi_pcu -j "${THREADS}"
step mutants-pcu_port signoff_step build/ci/mutants-pcu_port.log signoff/pcu_port.toml \
  --only mutants --out build/signoff/ci-mutants-pcu_port -j "${THREADS}"
step mutants-benxi_pcu signoff_step build/ci/mutants-benxi_pcu.log signoff/benxi_pcu.toml \
  --only mutants --out build/signoff/ci-mutants-benxi_pcu -j "${THREADS}"
step bench-flag-latency make bench
step flag-latency-fails tests/cases/flag_latency_bad.sh
step reset-sim make reset-sim
step reset-sim-fails make test-reset-sim
step place-pcu_port make place-pcu_port NUM_CORES="${THREADS}"
step floorplan-pcu_port make check-floorplan
step floorplan-check-fails make test-check-floorplan
step abstract-pcu_port make abstract-pcu_port VIEW_STAGE=3_place NUM_CORES="${THREADS}"
step synth-benxi_pcu make synth-benxi_pcu NUM_CORES="${THREADS}"
step early-pcu_port signoff_step build/ci/early-pcu_port.log signoff/pcu_port.toml \
  --early build/pcu_port/3_place.odb -j "${THREADS}"
step early-benxi_pcu signoff_step build/ci/early-benxi_pcu.log signoff/benxi_pcu.toml \
  --early build/benxi_pcu/1_synth.v -j "${THREADS}"

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
((failed == 0))
