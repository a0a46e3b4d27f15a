#!/usr/bin/env bash
# Cells and flops of every RTL unit

set -u -o pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BENXI_ROOT=${root}
work=$(realpath -m "${UNIT_SIZE_WORK:-build/unit_size}")
levels=${UNIT_SIZE_LEVELS:-pcu_port benxi_pcu}
mkdir -p "${work}"

for tool in yosys make python3; do
  if ! command -v "${tool}" > /dev/null; then
    echo "unit_size: FAIL, ${tool} not found"
    exit 1
  fi
done

# Read a flow variable
flow_variable() {
  make -s --no-print-directory -f flow/flow.mk --eval "unit-size-show: ; @echo \$($1)" unit-size-show
}

dont_use=$(flow_variable SYNTH_DONT_USE)
units=$(basename -s .sv rtl/port/*.sv rtl/top/*.sv | tr '\n' ' ')
echo "unit_size: units ${units}"
echo "unit_size: cells barred in synthesis: ${dont_use}"

# Synthesize one level
synthesize() {
  local level=$1 folder=$2
  shift 2
  rm -rf "${folder}"
  mkdir -p "${folder}"
  make --no-print-directory -f "${FLOW_HOME}/Makefile" DESIGN_CONFIG="${root}/flow/${level}/config.mk" \
    WORK_HOME="${folder}" NUM_CORES=1 BENXI_VERILOG_FILES="${files}" DONT_USE_CELLS="${dont_use}" "$@" \
    "${folder}/results/asap7/${level}/base/1_2_yosys.v" > "${folder}/make.log" 2>&1
}

# Synthesize flat and by unit
# The two runs of a level go side by side, one thread each.
for level in ${levels}; do
  files=$(for file in $(flow_variable "${level}_FILES"); do realpath "${file}"; done | tr '\n' ' ')
  if [[ -z ${files} ]]; then
    echo "unit_size: FAIL, no RTL files for ${level}"
    exit 1
  fi
  echo "unit_size: synthesizing ${level} ($(wc -w <<<"${files}") files) flat and by unit in ${work}"
  start=${SECONDS}
  synthesize "${level}" "${work}/${level}_flat" &
  flat_job=$!
  synthesize "${level}" "${work}/${level}" UNIT_SIZE_UNITS="${units}" \
    SYNTH_CANONICALIZE_TCL="${root}/scripts/unit_size_keep.tcl"
  unit_status=$?
  wait "${flat_job}"
  flat_status=$?
  for run in "${level}_flat:${flat_status}" "${level}:${unit_status}"; do
    if [[ ${run#*:} != 0 ]]; then
      tail -20 "${work}/${run%:*}/make.log"
      echo "unit_size: FAIL, synthesis in ${work}/${run%:*} stopped"
      exit 1
    fi
  done
  grep -h "^unit_size: keeping" "${work}/${level}/logs/asap7/${level}/base/1_1_yosys_canonicalize.log" | sort -u
  echo "unit_size: ${level} done in $((SECONDS - start)) s"
done

# Write the table
table_args=()
for level in ${levels}; do
  table_args+=("${level}" "${work}/${level}_flat/reports/asap7/${level}/base/synth_stat.txt" \
    "${work}/${level}/reports/asap7/${level}/base/synth_stat.txt")
done
python3 scripts/unit_size_table.py "${table_args[@]}" \
  > "${work}/unit_size.rst" || { echo "unit_size: FAIL, the reports could not be read"; exit 1; }
cat "${work}/unit_size.rst"
echo "unit_size: table in ${work}/unit_size.rst"
