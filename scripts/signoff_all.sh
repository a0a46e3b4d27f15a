#!/usr/bin/env bash
# Full build and sign-off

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

# Sign off one level
# Only SIGNOFF PASS passes. OPEN is counted as a miss here, since every item
# on the pending list is still open. The run records its figures in
# runs/signoff.csv, so that the table holds this build.
signoff_level() {
  local level=$1
  mkdir -p build/full
  signoff run "signoff/${level}.toml" -j "${THREADS}" --record 2>&1 | tee "build/full/signoff-${level}.log"
  grep -qE '^SIGNOFF PASS' <(tail -n 1 "build/full/signoff-${level}.log")
}

# Build and sign off both levels
step final-pcu_port make final-pcu_port NUM_CORES="${THREADS}"
step views-pcu_port make views-pcu_port VIEW_STAGE=6_final NUM_CORES="${THREADS}"
step signoff-pcu_port signoff_level pcu_port
step final-benxi_pcu make final-benxi_pcu NUM_CORES="${THREADS}"
step views-benxi_pcu make views-benxi_pcu NUM_CORES="${THREADS}"
step signoff-benxi_pcu signoff_level benxi_pcu

# Run the project's own checks
step scan-shift-pcu_port make scan-shift-pcu_port SCAN_DB_pcu_port=build/pcu_port/6_final.odb
step scan-shift-fails make test-scan-shift SCAN_DB_pcu_port=build/pcu_port/6_final.odb
step scan-shift-benxi_pcu make scan-shift-benxi_pcu SCAN_DB_pcu_port=build/pcu_port/6_final.odb \
  SCAN_DB_benxi_pcu=build/benxi_pcu/6_final.odb
step reset-sim make reset-sim
step flat-timing make flat-timing

# Report offsets at each corner
# The skew schedule takes its plan from the tree stage and its routed values from the top.
step offset-reports make timing-cts-pcu_port timing-cts-benxi_pcu timing-final-benxi_pcu NUM_CORES="${THREADS}"
step targets make targets
step skew-schedule make skew-schedule \
  SCHEDULE_RUNS="${SCHEDULE_RUNS:-${HANDOFF_PORT_RUN:-signoff} ${HANDOFF_TOP_RUN:-signoff}}"

# Build and read back the hand-off
step handoff make handoff NUM_CORES="${THREADS}" HANDOFF_PORT_RUN="${HANDOFF_PORT_RUN:-signoff}" \
  HANDOFF_TOP_RUN="${HANDOFF_TOP_RUN:-signoff}"

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
((failed == 0))
