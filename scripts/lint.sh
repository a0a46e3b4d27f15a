#!/usr/bin/env bash
# Lint both levels

set -eu -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=${LINT_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

echo "lint: verilator -Wall on $(wc -w <<<"${rtl}") files"
verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module benxi_pcu \
  ${rtl} tb/macros/*.sv -v "${cells}" > build/lint.log 2>&1 || true

# Judge the project's own files
# The kit's cell model is read as a library and gives warnings of its own.
own=$(grep -E '^%(Warning|Error)' build/lint.log | grep -v "${cells}" || true)
if grep -q '^%Error' build/lint.log && [[ -z ${own} ]]; then
  own=$(grep -m 5 '^%Error' build/lint.log)
fi
if [[ -n ${own} ]]; then
  echo "${own}" | head -40
  echo "lint: $(wc -l <<<"${own}") findings in the project's files"
  exit 1
fi
echo "lint: no findings in the project's files"
