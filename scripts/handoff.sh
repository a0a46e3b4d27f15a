#!/usr/bin/env bash
# Hand-off views of both levels

set -u -o pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
port_views=${HANDOFF_PORT_VIEWS:-build/pcu_port/views}
top_views=${HANDOFF_TOP_VIEWS:-build/benxi_pcu/views}
head=$(git rev-parse --short HEAD)
if ! git diff --quiet HEAD -- flow scripts constraints; then
  head="${head}-modified"
fi
port_commit=${HANDOFF_PORT_COMMIT:-${head}}
top_commit=${HANDOFF_TOP_COMMIT:-${head}}

stop() {
  echo "handoff: FAIL $*"
  exit 1
}

# Check the inputs
[[ -n ${HANDOFF_PORT_RUN:-} ]] || stop "HANDOFF_PORT_RUN must name the partition's run"
[[ -n ${HANDOFF_TOP_RUN:-} ]] || stop "HANDOFF_TOP_RUN must name the top's run"
[[ ${BENXI_LEVEL:-} == benxi_pcu ]] || stop "the top's flow settings are not set (BENXI_LEVEL is '${BENXI_LEVEL:-}')"
inputs=("${port_views}"/pcu_port.{gds,lef,v,spef,func.sdc,shift.sdc} "${port_views}"/pcu_port_{ss,tt,ff}.lib
  "${top_views}"/benxi_pcu.{gds,v,spef,func.sdc,shift.sdc} "${BENXI_BUILD}/6_final.odb" "${BENXI_BUILD}/6_final.spef")
for input in "${inputs[@]}"; do
  [[ -s ${input} ]] || stop "missing or empty input ${input}"
done

# Remove the previous hand-off
mkdir -p "${out}/logs"
if [[ -f ${out}/manifest.csv ]]; then
  tail -n +2 "${out}/manifest.csv" | cut -d, -f1 | while read -r file; do
    rm -f "${out:?}/${file}"
  done
  rm "${out}/manifest.csv"
fi

# Write the top's views
# Each corner has its own session, because with several corners loaded
# write_timing_model gives every view the slow corner's delays.
echo "handoff: writing the benxi_pcu abstract at SS, TT and FF"
declare -A sessions
for corner in SS TT FF; do
  BENXI_CORNER=${corner} BENXI_VIEWS=${out} HANDOFF_LOGS=${out}/logs NUM_CORES=1 \
    ${OPENROAD:-openroad} -exit -no_splash -threads 1 scripts/handoff_abstract.tcl \
    > "${out}/logs/abstract_${corner}.log" 2>&1 &
  sessions[${corner}]=$!
done
failed=0
for corner in SS TT FF; do
  if ! wait "${sessions[${corner}]}"; then
    grep -E "ERROR|Error" "${out}/logs/abstract_${corner}.log" | tail -5
    echo "handoff: the ${corner} abstract session failed"
    failed=1
  fi
done
((failed == 0)) || stop "the top's abstract was not written"

# Copy the views
# The platform's extraction rules hold one set for every corner, so the one
# SPEF of a level is handed over under each corner's name.
echo "handoff: copying the views into ${out}"
corners=(ss tt ff)
for level in pcu_port benxi_pcu; do
  views=${top_views}
  [[ ${level} == pcu_port ]] && views=${port_views}
  cp "${views}/${level}.gds" "${views}/${level}.v" "${views}/${level}.func.sdc" "${views}/${level}.shift.sdc" "${out}/"
  for corner in "${corners[@]}"; do
    cp "${views}/${level}.spef" "${out}/${level}_${corner}.spef"
  done
done
cp "${port_views}/pcu_port.lef" "${port_views}"/pcu_port_{ss,tt,ff}.lib "${out}/"

# Write the manifest
# The columns view and scope give each file's kind and its corner or mode,
# run and run_commit the database it came from, and handoff_commit the
# scripts that gathered it.
manifest=${out}/manifest.csv
echo "file,level,view,scope,bytes,sha256,run,run_commit,handoff_commit" > "${manifest}"
for level in pcu_port benxi_pcu; do
  if [[ ${level} == pcu_port ]]; then
    run=${HANDOFF_PORT_RUN} commit=${port_commit}
  else
    run=${HANDOFF_TOP_RUN} commit=${top_commit}
  fi
  rows=("${level}.gds gds all" "${level}.lef lef all" "${level}.v netlist all"
    "${level}.func.sdc sdc func" "${level}.shift.sdc sdc shift")
  for corner in "${corners[@]}"; do
    rows+=("${level}_${corner}.lib liberty ${corner}" "${level}_${corner}.spef spef ${corner}")
  done
  for row in "${rows[@]}"; do
    read -r file view scope <<< "${row}"
    [[ -s ${out}/${file} ]] || stop "${file} was not written"
    bytes=$(stat -c %s "${out}/${file}")
    sum=$(sha256sum "${out}/${file}" | cut -d' ' -f1)
    echo "${file},${level},${view},${scope},${bytes},${sum},${run},${commit},${head}" >> "${manifest}"
  done
done

cut -d, -f1,3,4,5 "${manifest}" | column -s, -t
echo "handoff: $(($(wc -l < "${manifest}") - 1)) views in ${out}, listed in ${manifest}"
