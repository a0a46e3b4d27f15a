#!/usr/bin/env bash
# Flat timing must fail on a netlist, parasitics or constraints that are incomplete

set -u -o pipefail
cd "$(dirname "$0")/../.."

work=build/checks/tests/flat
rm -rf "${work}"
mkdir -p "${work}"
failures=0
for name in FLAT_TOP_NETLIST FLAT_PORT_NETLIST FLAT_TOP_SPEF FLAT_PORT_SPEF; do
  if [[ -z ${!name:-} || ! -r ${!name//\{corner\}/SS} ]]; then
    echo "flat_timing_bad: ${name} is not set or not readable"
    exit 1
  fi
done

# Run one flat session on a bad input and require the expected failure
# $1 case, $2 text of the FAIL line, then the variables that differ from the good run
bad_case() {
  local name=$1 text=$2
  shift 2
  echo "flat_timing_bad: ${name}"
  env FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT="${work}/${name}" FLAT_SDC=constraints/benxi_pcu.func.sdc "$@" \
    timeout "${CHECK_TIMEOUT:-1800}" ${STA:-sta} -no_splash -exit scripts/flat_timing.tcl > "${work}/${name}.log" 2>&1
  local status=$?
  if [[ ${status} -eq 0 ]] || ! grep -q "^FAIL ${text}" "${work}/${name}.log"; then
    echo "flat_timing_bad: ${name} gave exit ${status} without 'FAIL ${text}'"
    tail -n 5 "${work}/${name}.log"
    failures=$((failures + 1))
  fi
}

# Take u_port2 out of the top's netlist
awk '/^ *pcu_port u_port2 \(/ {skip = 1} !skip {print} skip && /\);/ {skip = 0}' "${FLAT_TOP_NETLIST}" \
  > "${work}/missing_instance.v"
if ! grep -q "pcu_port u_port1 (" "${work}/missing_instance.v" || grep -q "pcu_port u_port2 (" "${work}/missing_instance.v"; then
  echo "flat_timing_bad: could not take u_port2 out of ${FLAT_TOP_NETLIST}"
  exit 1
fi
bad_case missing_instance "instance u_port2 is missing" FLAT_TOP_NETLIST="${work}/missing_instance.v"

# Give the partition's netlist another module name, so that the top finds no pcu_port
sed 's/^module pcu_port\b/module pcu_port_renamed/' "${FLAT_PORT_NETLIST}" > "${work}/renamed_module.v"
bad_case renamed_module "link: [1-9][0-9]* warnings" FLAT_PORT_NETLIST="${work}/renamed_module.v"

# Leave u_port1's core_clk pin unconnected
awk '/^ *pcu_port u_port1 \(/ {inside = 1} inside && /^ *\.core_clk\(/ {next} {print} inside && /\);/ {inside = 0}' \
  "${FLAT_TOP_NETLIST}" > "${work}/open_clock.v"
bad_case open_clock "u_port1/core_clk is not connected" FLAT_TOP_NETLIST="${work}/open_clock.v"

# Drop the aligner's nets from the partition's parasitics
# A SPEF may name its nets through its name map, so the map is read first.
awk '/^\*NAME_MAP/ {mapping = 1}
     /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ {mapping = 0}
     mapping && /^\*[0-9]+ / {names[$1] = $2}
     /^\*D_NET/ {net = ($2 in names) ? names[$2] : $2; skip = (net ~ /u_aligner/)}
     !skip {print}
     /^\*END/ {skip = 0}' "${FLAT_PORT_SPEF//\{corner\}/SS}" > "${work}/missing_nets.spef"
bad_case missing_nets "parasitics: [1-9][0-9]* loaded nets without parasitics" FLAT_PORT_SPEF="${work}/missing_nets.spef"

# Leave the flag outputs without an output delay
grep -v "set_output_delay .*flag_\*" constraints/benxi_pcu.func.sdc > "${work}/unconstrained.sdc"
bad_case unconstrained "func_SS: check_setup reports problems" FLAT_SDC="${work}/unconstrained.sdc"

if ((failures > 0)); then
  echo "flat_timing_bad: ${failures} cases did not fail as they must"
  exit 1
fi
echo "flat_timing_bad: every bad input failed, as it must"
