#!/usr/bin/env bash
# The scan shift simulation must fail on a broken partition netlist

set -eu -o pipefail
cd "$(dirname "$0")/../.."

good=build/sims/scan/pcu_port
bad=build/sims/scan_bad
if [[ ! -f ${good}/pcu_port.v || ! -f ${good}/pcu_port/chains.json ]]; then
  echo "scan_shift_bad: no traced partition netlist in ${good}; run make scan-shift-pcu_port first"
  exit 1
fi
rm -rf "${bad}"
mkdir -p "${bad}"

# Copy the netlist with one pin of the middle flop of a chain changed
# $1 case, $2 chain, $3 pin, $4 new connection
break_flop() {
  python3 - "${good}/pcu_port.v" "${good}/pcu_port/chains.json" "${bad}/$1.v" "$2" "$3" "$4" <<'EOF'
import json, re, sys
source, chains, target, chain, pin, connection = sys.argv[1:]
flops = json.load(open(chains))["chains"][int(chain)]["flops"]
flop = flops[len(flops) // 2]
text = open(source).read()
statement = re.compile(r"(\n\s*SDFH\w+\s+" + re.escape(flop) + r"\s*\()(.*?)(\);)", re.S)
match = statement.search(text)
body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({connection})", match.group(2))
assert count == 1, f"{flop} has no pin {pin}"
open(target, "w").write(text[:match.start(2)] + body + text[match.end(2):])
print(f"scan_shift_bad: {flop}, flop {len(flops) // 2} of {len(flops)} in chain {chain}: .{pin}({connection})")
EOF
}

# Run one case and require its failure to show the named finding
expect_failure() {
  local case=$1 finding=$2
  shift 2
  echo "scan_shift_bad: case ${case}"
  if env "$@" SCAN_NETLIST="${bad}/${case}.v" SCAN_OUT="${bad}/${case}" scripts/scan_shift.sh pcu_port \
      > "${bad}/${case}.log" 2>&1; then
    cat "${bad}/${case}.log"
    echo "scan_shift_bad: the simulation passed the ${case} case"
    exit 1
  fi
  grep -E "FAIL|scan_trace: chain|wrong|unknown" "${bad}/${case}.log"
  if ! grep -q -- "${finding}" "${bad}/${case}.log"; then
    echo "scan_shift_bad: the ${case} case failed, but not with '${finding}'"
    exit 1
  fi
}

# Cut chain 1 by leaving a scan input on a net that nothing drives
break_flop cut 1 SI scan_cut_open
expect_failure cut "net scan_cut_open has no driver" SCAN_SIMULATORS=verilator

# Take one flop of chain 2 out of shift, so that it captures its functional input
break_flop scan_enable 2 SE "1'b0"
expect_failure scan_enable "chain 2: expected" SCAN_SIMULATORS=verilator

# Stop the clock of one flop of chain 3, which holds its unknown start in Icarus
break_flop clock 3 CLK "1'b0"
expect_failure clock "chain 3: scan_out unknown" SCAN_SIMULATORS=icarus

echo "scan_shift_bad: the scan shift simulation failed on every bad netlist, as it must"
