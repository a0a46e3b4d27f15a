#!/usr/bin/env bash
# Read-back of the hand-off views

set -u -o pipefail
cd "$(dirname "$0")/.."

folder=${HANDOFF_OUT:-build/handoff}
manifest=${folder}/manifest.csv
logs=${folder}/readback
jobs=${THREADS:-3}
limit=${HANDOFF_TIMEOUT:-1800}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

stop() {
  echo "handoff_readback: FAIL $*"
  exit 1
}

# Check the manifest
[[ -s ${manifest} ]] || stop "missing file ${manifest}"
header=$(head -n 1 "${manifest}")
[[ ${header} == "file,level,view,scope,bytes,sha256,run,run_commit,handoff_commit" ]] \
  || stop "${manifest}: unexpected header '${header}'"
echo "handoff_readback: checking ${manifest}"
for level in pcu_port benxi_pcu; do
  for key in gds,all lef,all netlist,all sdc,func sdc,shift liberty,ss liberty,tt liberty,ff spef,ss spef,tt spef,ff; do
    count=$(grep -c "^[^,]*,${level},${key}," "${manifest}")
    [[ ${count} -eq 1 ]] || stop "missing file: ${manifest} lists ${count} ${key%,*} views of ${level} for ${key#*,}"
  done
done

# Check sizes and checksums
rows=0
while IFS=, read -r file level view scope bytes sum run run_commit handoff_commit; do
  [[ -n ${handoff_commit} ]] || stop "${manifest}: cannot read the row of '${file}'"
  [[ -n ${run} && -n ${run_commit} ]] || stop "${manifest}: ${file} names no run or commit"
  path=${folder}/${file}
  [[ -s ${path} ]] || stop "missing file ${path}"
  [[ $(stat -L -c %s "${path}") -eq ${bytes} ]] || stop "${path} is $(stat -L -c %s "${path}") bytes, the manifest says ${bytes}"
  [[ $(sha256sum "${path}" | cut -d' ' -f1) == "${sum}" ]] || stop "${path} does not match its checksum"
  rows=$((rows + 1))
done < <(tail -n +2 "${manifest}")
echo "handoff_readback: ${rows} files match their sizes and checksums"

# Check the layouts
mkdir -p "${logs}"
klayout -b -r scripts/handoff_gds.py -rd gds="${folder}/pcu_port.gds" -rd lef="${folder}/pcu_port.lef" \
  -rd level=pcu_port > "${logs}/gds_pcu_port.log" 2>&1
status=$?
cat "${logs}/gds_pcu_port.log"
((status == 0)) || stop "the pcu_port GDS check failed"
klayout -b -r scripts/handoff_gds.py -rd gds="${folder}/benxi_pcu.gds" -rd lef="${folder}/benxi_pcu.lef" \
  -rd level=benxi_pcu -rd partition=pcu_port -rd copies=4 -rd allow_empty="fakeregfile_128x64 fakeram_256x64" \
  > "${logs}/gds_benxi_pcu.log" 2>&1
status=$?
cat "${logs}/gds_benxi_pcu.log"
((status == 0)) || stop "the benxi_pcu GDS check failed"

# Read back the views
# sta links the top with the partition's netlist (netlist form), the top with
# its Liberty model (model form), and the partition alone. OpenROAD also reads
# the LEF and links the last two.
sessions=()
for reader in "sta netlist" "sta model" "openroad model" "sta partition" "openroad partition"; do
  for corner in SS TT FF; do
    for mode in func shift; do
      sessions+=("${reader} ${mode} ${corner}")
    done
  done
done
if [[ -n ${HANDOFF_SESSIONS:-} ]]; then
  mapfile -t sessions < <(tr ',' '\n' <<< "${HANDOFF_SESSIONS}")
fi

run_session() {
  local tool=$1 form=$2 mode=$3 corner=$4
  local name=${tool}_${form}_${mode}_${corner}
  local options=()
  [[ ${tool} == openroad ]] && options=(-threads 1)
  rm -f "${logs}/${name}".{summary,status}
  READBACK_DIR=${folder} READBACK_FORM=${form} READBACK_MODE=${mode} READBACK_CORNER=${corner} READBACK_OUT=${logs} \
    timeout "${limit}" "${tool}" -no_splash -exit "${options[@]}" scripts/handoff_readback.tcl > "${logs}/${name}.log" 2>&1
  local status=$?
  echo "${status}" > "${logs}/${name}.status"
  if ((status == 0)); then
    cat "${logs}/${name}.summary"
  else
    echo "handoff_readback: ${name} ended with exit ${status}"
    grep -E "^FAIL|^\[?ERROR|^Error" "${logs}/${name}.log" | head -5
  fi
}

echo "handoff_readback: ${#sessions[@]} sessions, ${jobs} at a time"
for session in "${sessions[@]}"; do
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  read -r tool form mode corner <<< "${session}"
  run_session "${tool}" "${form}" "${mode}" "${corner}" &
done
wait

# Collect the session results
failed=0
: > "${logs}/summary.txt"
for session in "${sessions[@]}"; do
  read -r tool form mode corner <<< "${session}"
  name=${tool}_${form}_${mode}_${corner}
  status=$(cat "${logs}/${name}.status" 2>/dev/null || echo missing)
  case ${status} in
    0) cat "${logs}/${name}.summary" >> "${logs}/summary.txt" ;;
    124) echo "FAIL ${name}: timed out after ${limit} s"; failed=$((failed + 1)) ;;
    *) echo "FAIL ${name}: exit ${status}"; failed=$((failed + 1)) ;;
  esac
done
if ((failed > 0)); then
  echo "handoff_readback: FAIL, ${failed} of ${#sessions[@]} sessions did not read the views back"
  exit 1
fi
echo "handoff_readback: PASS, ${#sessions[@]} sessions read the views back (${logs}/summary.txt)"
