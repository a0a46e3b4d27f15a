#!/usr/bin/env bash
# Scan shift simulation of one level

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:-}
if [[ ${level} != pcu_port && ${level} != benxi_pcu ]]; then
  echo "usage: scripts/scan_shift.sh pcu_port|benxi_pcu"
  exit 1
fi
out=${SCAN_OUT:-build/sims/scan/${level}}
simulators=${SCAN_SIMULATORS:-verilator}
seeds=${SCAN_SEEDS:-1 2}
threads=${THREADS:-8}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "${out}"

fail() {
  echo "scan_shift: FAIL, $*" >&2
  exit 1
}

# Pick a level's database
database() {
  if [[ -f build/$1/6_final.odb ]]; then
    echo "build/$1/6_final.odb"
  else
    echo "build/$1/3_place.odb"
  fi
}
port_db=${SCAN_PORT_DB:-$(database pcu_port)}
port_given=${SCAN_PORT_NETLIST:-}
top_db=${SCAN_DB:-$(database benxi_pcu)}
if [[ ${level} == pcu_port ]]; then
  port_db=${SCAN_DB:-${port_db}}
  port_given=${SCAN_NETLIST:-}
fi

# Check the tools
for tool in python3 yosys ${simulators/icarus/iverilog vvp}; do
  command -v "${tool}" > /dev/null || fail "${tool} not found"
done

# Write the netlists
netlist() {
  local name=$1 database=$2 given=$3
  if [[ -n ${given} ]]; then
    [[ -f ${given} ]] || fail "no netlist ${given}"
    echo "scan_shift: ${name} netlist ${given}" >&2
    echo "${given}"
    return
  fi
  [[ -f ${database} ]] || fail "no database ${database}"
  command -v openroad > /dev/null || fail "openroad not found"
  SCAN_DB=${database} SCAN_NETLIST=${out}/${name}.v openroad -exit -no_splash scripts/scan_netlist.tcl \
    > "${out}/${name}_netlist.log" 2>&1 || { tail -5 "${out}/${name}_netlist.log"; fail "write_verilog of ${database}"; }
  echo "scan_shift: ${name} netlist from ${database}" >&2
  echo "${out}/${name}.v"
}

# Derive the cell models
# The kit's Liberty gives the logic of every cell except the clock gate.
echo "scan_shift: cell models from the ASAP7 Liberty"
reads=""
for vt in L R SL; do
  for lib in "${platform}"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_TT_nldm_*.lib*; do
    [[ -f ${lib} ]] || fail "no Liberty ${lib}"
    reads+="read_liberty -ignore_miss_func -ignore_miss_dir ${lib}; "
  done
done
TMPDIR=/tmp yosys -q -p "${reads} write_verilog -noattr ${out}/cells.v" > "${out}/cells.log" 2>&1 \
  || { tail -5 "${out}/cells.log"; fail "read_liberty"; }
models=("${out}/cells.v" tb/scan/asap7_clock_gate.v)

# Trace the chains
port_netlist=$(netlist pcu_port "${port_db}" "${port_given}") || exit 1
sources=("${port_netlist}")
mkdir -p "${out}/pcu_port"
python3 scripts/scan_trace.py --level pcu_port --netlist "${port_netlist}" --models "${models[@]}" \
  --design designs/pcu_port.json --out "${out}/pcu_port" || fail "pcu_port chains do not trace"
trace=${out}/pcu_port
if [[ ${level} == benxi_pcu ]]; then
  top_netlist=$(netlist benxi_pcu "${top_db}" "${SCAN_NETLIST:-}") || exit 1
  sources=("${top_netlist}" "${port_netlist}" tb/macros/*.sv)
  mkdir -p "${out}/benxi_pcu"
  python3 scripts/scan_trace.py --level benxi_pcu --netlist "${top_netlist}" --models "${models[@]}" tb/macros/*.sv \
    --partition "${out}/pcu_port/chains.json" --design design.json --out "${out}/benxi_pcu" \
    || fail "benxi_pcu chains do not trace"
  trace=${out}/benxi_pcu
fi

# Check a run's verdict
verdict() {
  local log=$1 status=$2
  grep -E "^scan_shift: chain" "${log}"
  if ((status == 124)); then
    fail "$(basename "${log}") ran out of time"
  fi
  if ((status != 0)) || [[ $(grep -E "^SCAN (PASS|FAIL)" "${log}" | tail -n 1) != "SCAN PASS" ]]; then
    grep -E "^SCAN FAIL|unknown" "${log}" | head -5
    fail "$(basename "${log}")"
  fi
}

for simulator in ${simulators}; do
  case ${simulator} in
    verilator)
      # Keep the partition out of line, so that four copies build once
      printf '`verilator_config\nno_inline -module "pcu_port"\n' > "${out}/verilator.vlt"
      echo "scan_shift: building with Verilator, log in ${out}/verilator_build.log"
      timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --x-initial unique --x-assign unique --build-jobs "${threads}" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "${out}/verilator" -I"${trace}" \
        --top-module scan_shift_tb "${out}/verilator.vlt" tb/scan/scan_shift_tb.sv "${sources[@]}" "${models[@]}" \
        > "${out}/verilator_build.log" 2>&1 || { grep -m 10 "%Error" "${out}/verilator_build.log"; fail "Verilator build"; }
      for seed in ${seeds}; do
        echo "scan_shift: running Verilator from random start ${seed}"
        timeout 600 "${out}/verilator/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"${seed}" \
          > "${out}/verilator_seed${seed}.log" 2>&1
        verdict "${out}/verilator_seed${seed}.log" $?
      done
      ;;
    icarus)
      echo "scan_shift: building with Icarus, log in ${out}/icarus.log"
      iverilog -g2012 -o "${out}/scan_shift.vvp" -I"${trace}" -s scan_shift_tb tb/scan/scan_shift_tb.sv \
        "${sources[@]}" "${models[@]}" > "${out}/icarus_build.log" 2>&1 \
        || { head -10 "${out}/icarus_build.log"; fail "Icarus build"; }
      echo "scan_shift: running Icarus, every flop unknown at the start"
      timeout "${SCAN_ICARUS_TIMEOUT:-7200}" vvp -n "${out}/scan_shift.vvp" 2>&1 | tee "${out}/icarus.log" \
        | grep --line-buffered "cycles shifted"
      verdict "${out}/icarus.log" "${PIPESTATUS[0]}"
      ;;
    *)
      fail "unknown simulator ${simulator}"
      ;;
  esac
done
echo "scan_shift: PASS, ${level}, every chain shifts at its traced length and polarity"
