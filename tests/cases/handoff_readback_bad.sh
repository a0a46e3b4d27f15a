#!/usr/bin/env bash
# The hand-off read-back must fail on incomplete or inconsistent views

set -u -o pipefail
cd "$(dirname "$0")/../.."

good=${HANDOFF_OUT:-build/handoff}
work=${HANDOFF_TEST_WORK:-build/checks/tests/handoff}
if [[ ! -s ${good}/manifest.csv ]]; then
  echo "handoff_readback_bad: no good hand-off in ${good}; run make handoff first"
  exit 1
fi
rm -rf "${work}"
mkdir -p "${work}"

# Link every good view into a case folder, with its own copy of the manifest
# $1 case
make_case() {
  local folder=${work}/$1
  mkdir -p "${folder}"
  tail -n +2 "${good}/manifest.csv" | cut -d, -f1 | while read -r file; do
    ln -s "$(realpath "${good}/${file}")" "${folder}/${file}"
  done
  cp "${good}/manifest.csv" "${folder}/manifest.csv"
}

# Put a bad copy of one view in a case folder, and its size and checksum in the manifest
# $1 case, $2 file, $3 bad copy
replace_view() {
  local folder=${work}/$1 file=$2 copy=$3
  rm -f "${folder}/${file}"
  mv "${copy}" "${folder}/${file}"
  local bytes sum
  bytes=$(stat -c %s "${folder}/${file}")
  sum=$(sha256sum "${folder}/${file}" | cut -d' ' -f1)
  awk -F, -v OFS=, -v file="${file}" -v bytes="${bytes}" -v sum="${sum}" \
    '$1 == file {$5 = bytes; $6 = sum} {print}' "${folder}/manifest.csv" > "${folder}/manifest.new"
  mv "${folder}/manifest.new" "${folder}/manifest.csv"
}

# Read a case back and require a failure with the expected message
# The cases run two at a time, so each leaves its verdict in a file.
# $1 case, $2 text that the output must hold, $3 sessions to run
bad_case() {
  local name=$1 text=$2 sessions=$3
  echo "handoff_readback_bad: ${name}"
  HANDOFF_OUT=${work}/${name} HANDOFF_SESSIONS=${sessions} THREADS=1 \
    scripts/handoff_readback.sh > "${work}/${name}.log" 2>&1
  local status=$?
  if [[ ${status} -eq 0 ]] || ! grep -qE -- "${text}" "${work}/${name}.log"; then
    echo "handoff_readback_bad: ${name} gave exit ${status} without '${text}'"
    tail -n 5 "${work}/${name}.log"
    echo missed > "${work}/${name}.verdict"
  else
    echo "handoff_readback_bad: ${name} failed as it must: $(grep -m1 -E -- "${text}" "${work}/${name}.log")"
    echo failed > "${work}/${name}.verdict"
  fi
}

# Leave the top's FF SPEF out of the manifest
make_case missing_spef
grep -v "^benxi_pcu_ff.spef," "${good}/manifest.csv" > "${work}/missing_spef/manifest.csv"
rm "${work}/missing_spef/benxi_pcu_ff.spef"
bad_case missing_spef "FAIL missing file: .* lists 0 spef views of benxi_pcu for ff" "sta model func FF" &

# Hand over the partition's layout as the top's
make_case swapped_gds
cp "${good}/pcu_port.gds" "${work}/swapped_gds.gds"
replace_view swapped_gds benxi_pcu.gds "${work}/swapped_gds.gds"
bad_case swapped_gds "FAIL gds benxi_pcu: top cells \['pcu_port'\]" "sta model func SS" &
wait

# Give one top instance a cell that no library holds
make_case missing_cell
awk '!done && /^ *BUFx2_ASAP7_75t_R / {sub(/BUFx2_ASAP7_75t_R/, "BUFx2_ASAP7_75t_MISSING"); done = 1} {print}' \
  "${good}/benxi_pcu.v" > "${work}/missing_cell.v"
grep -q BUFx2_ASAP7_75t_MISSING "${work}/missing_cell.v" || { echo "handoff_readback_bad: no BUFx2 in the top"; exit 1; }
replace_view missing_cell benxi_pcu.v "${work}/missing_cell.v"
bad_case missing_cell "FAIL sta_model_func_SS: missing cell: BUFx2_ASAP7_75t_MISSING" "sta model func SS" &

# Take u_port2 out of the top's netlist
make_case missing_instance
awk '/^ *pcu_port u_port2 \(/ {skip = 1} !skip {print} skip && /\);/ {skip = 0}' \
  "${good}/benxi_pcu.v" > "${work}/missing_instance.v"
grep -q "pcu_port u_port2 (" "${work}/missing_instance.v" && { echo "handoff_readback_bad: u_port2 is still there"; exit 1; }
replace_view missing_instance benxi_pcu.v "${work}/missing_instance.v"
bad_case missing_instance "FAIL sta_model_func_SS: unlinked instance: u_port2 is missing" "sta model func SS" &
wait

# Leave u_port1's core_clk pin unconnected
make_case open_pin
awk '/^ *pcu_port u_port1 \(/ {inside = 1} inside && /^ *\.core_clk\(/ {next} {print} inside && /\);/ {inside = 0}' \
  "${good}/benxi_pcu.v" > "${work}/open_pin.v"
replace_view open_pin benxi_pcu.v "${work}/open_pin.v"
bad_case open_pin "FAIL openroad_model_func_SS: unconnected pins: [1-9][0-9]* open inputs" "openroad model func SS" &

# Drop the aligner's nets from the partition's SS parasitics
# A SPEF may name its nets through its name map, so the map is read first.
make_case unannotated
awk '/^\*NAME_MAP/ {mapping = 1}
     /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ {mapping = 0}
     mapping && /^\*[0-9]+ / {names[$1] = $2}
     /^\*D_NET/ {net = ($2 in names) ? names[$2] : $2; skip = (net ~ /u_aligner/)}
     !skip {print}
     /^\*END/ {skip = 0}' "${good}/pcu_port_ss.spef" > "${work}/unannotated.spef"
replace_view unannotated pcu_port_ss.spef "${work}/unannotated.spef"
bad_case unannotated "FAIL sta_partition_func_SS: unannotated nets: [1-9][0-9]* loaded nets" "sta partition func SS" &
wait

# Count the cases that did not fail, or left no verdict
cases=(missing_spef swapped_gds missing_cell missing_instance open_pin unannotated)
failures=0
for name in "${cases[@]}"; do
  [[ $(cat "${work}/${name}.verdict" 2>/dev/null) == failed ]] || failures=$((failures + 1))
done
if ((failures > 0)); then
  echo "handoff_readback_bad: ${failures} of ${#cases[@]} cases did not fail as they must"
  exit 1
fi
echo "handoff_readback_bad: all ${#cases[@]} bad hand-offs failed, as they must"
