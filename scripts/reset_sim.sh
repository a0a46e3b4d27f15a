#!/usr/bin/env bash
# Four-state reset simulation of the top

set -u -o pipefail
cd "$(dirname "$0")/.."

out=${RESET_OUT:-build/sims/reset}
rtl=${RESET_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
limit=${RESET_TIMEOUT:-120}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "${out}"

# Check the tools and cell model
for tool in iverilog vvp; do
  if ! command -v "${tool}" > /dev/null; then
    echo "reset_sim: FAIL, ${tool} not found (apt package iverilog)"
    exit 1
  fi
done
if [[ ! -f ${cells} ]]; then
  echo "reset_sim: FAIL, no cell model at ${cells}"
  exit 1
fi

# Compile the RTL
# Icarus supports only immediate assertions, so the concurrent ones are left out.
echo "reset_sim: compiling $(wc -w <<<"${rtl}") RTL files with iverilog"
if ! iverilog -g2012 -gsupported-assertions -o "${out}/reset_sim.vvp" -s reset_sim_tb \
    ${rtl} tb/macros/*.sv -l "${cells}" tb/reset/reset_sim_tb.sv > "${out}/compile.log" 2>&1; then
  grep -v "sorry:" "${out}/compile.log" | head -20
  echo "reset_sim: FAIL, the RTL does not compile"
  exit 1
fi

# Run the simulation
echo "reset_sim: running, log in ${out}/run.log"
timeout "${limit}" vvp -n "${out}/reset_sim.vvp" > "${out}/run.log" 2>&1
status=$?
grep "^reset_sim:" "${out}/run.log"
if ((status == 124)); then
  echo "reset_sim: FAIL, no verdict within ${limit} s"
  exit 1
fi
verdict=$(grep -E "^RESET (PASS|FAIL)" "${out}/run.log" | tail -n 1)
asserted=$(grep -c "^ERROR:" "${out}/run.log")
if ((asserted > 0)); then
  grep -A1 -m 3 "^ERROR:" "${out}/run.log"
  echo "reset_sim: ${asserted} failed assertions of the RTL"
fi
if ((status != 0 || asserted > 0)) || [[ ${verdict} != "RESET PASS" ]]; then
  echo "reset_sim: FAIL (${verdict:-no verdict}, exit ${status})"
  exit 1
fi
echo "reset_sim: PASS"
