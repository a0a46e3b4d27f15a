#!/usr/bin/env bash
# The reset simulation must fail on RTL with a control register left out of reset

set -eu -o pipefail
cd "$(dirname "$0")/../.."

bad=build/sims/reset_bad
rm -rf "${bad}"
mkdir -p "${bad}/rtl"

# Copy the RTL and drop the reset of the start FIFO's fill count
cp -r rtl/lib rtl/port rtl/top "${bad}/rtl/"
patch -s -p1 -d "${bad}" < tests/cases/reset_sim_bad.patch
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|${bad}/rtl/|g")

echo "reset_sim_bad: simulating a copy without the reset of start_total"
if RESET_FILES="${files}" RESET_OUT="${bad}/sim" scripts/reset_sim.sh; then
  echo "reset_sim_bad: the reset simulation passed a bad input"
  exit 1
fi

# Require the failure to be the unknown TREADY, not a broken build
if ! grep -q "after release: unknown axis0_tready" "${bad}/sim/run.log"; then
  echo "reset_sim_bad: the simulation failed, but not on the unknown TREADY"
  exit 1
fi
echo "reset_sim_bad: the reset simulation failed on the bad input, as it must"
