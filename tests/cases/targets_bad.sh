#!/usr/bin/env bash
# The targets check must fail on bad figures, reports and inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/targets
work=build/checks/tests/targets
rm -rf "${work}"
mkdir -p "${work}"
failures=0

# Run the judge and compare its verdict and message with what the case expects
# $1 case, $2 expected exit (0 or 1), $3 text that the output must hold, then the judge's arguments
judge_case() {
  local name=$1 expected=$2 text=$3
  shift 3
  echo "targets_bad: ${name}"
  python3 scripts/targets_judge.py "$@" > "${work}/${name}.out" 2>&1
  local status=$?
  if [[ ${status} -ne ${expected} ]] || ! grep -qF -- "${text}" "${work}/${name}.out"; then
    echo "targets_bad: ${name} gave exit ${status}, expected ${expected} with '${text}'"
    cat "${work}/${name}.out"
    failures=$((failures + 1))
  fi
}

good_ir=(--ir pcu_port=${cases}/ir_pcu_port.json --ir benxi_pcu=${cases}/ir_benxi_pcu.json)

# Pass the good figures, so that the failures below come from the bad input alone
judge_case good 0 "TARGETS PASS" ${cases}/figures_good.txt "${good_ir[@]}"

# Fail on a figure over its limit
sed 's/scope core_clk corner SS value 92.0/scope core_clk corner SS value 104.0/' ${cases}/figures_good.txt > "${work}/skew_over.txt"
judge_case skew_over 1 "FAIL skew_hierarchy" "${work}/skew_over.txt" "${good_ir[@]}"
sed 's/scope cell_area corner none value 4.80/scope cell_area corner none value 10.00/' ${cases}/figures_good.txt > "${work}/hold_over.txt"
judge_case hold_over 1 "FAIL hold_buffer_share" "${work}/hold_over.txt" "${good_ir[@]}"
sed 's/scope sram corner SS value 9.0/scope sram corner SS value -16.0/' ${cases}/figures_good.txt > "${work}/offset_off.txt"
judge_case offset_off 1 "FAIL offset_error" "${work}/offset_off.txt" "${good_ir[@]}"

# Fail on a missing figure, an unparsed line and a missing file
grep -v "insertion level benxi_pcu scope rx_clk2" ${cases}/figures_good.txt > "${work}/missing.txt"
judge_case missing 1 "missing figure: insertion benxi_pcu rx_clk2 SS" "${work}/missing.txt" "${good_ir[@]}"
{ cat ${cases}/figures_good.txt; echo "figure insertion level benxi_pcu scope core_clk corner TT value nan unit ps"; } > "${work}/unparsed.txt"
judge_case unparsed 1 "unparsed line" "${work}/unparsed.txt" "${good_ir[@]}"
judge_case no_file 1 "cannot read" ${cases}/figures_good.txt "${work}/absent.txt" "${good_ir[@]}"

# Fail on a level's drop over its share, and on a report without the IR check
judge_case ir_over 1 "FAIL ir_drop_sum" ${cases}/figures_good.txt \
  --ir pcu_port=${cases}/ir_pcu_port.json --ir benxi_pcu=${cases}/ir_benxi_pcu_over.json
judge_case ir_no_check 1 "has no ir check" ${cases}/figures_good.txt \
  --ir pcu_port=${cases}/ir_no_check.json --ir benxi_pcu=${cases}/ir_benxi_pcu.json
judge_case ir_absent 1 "no report given" ${cases}/figures_good.txt --ir pcu_port=${cases}/ir_pcu_port.json

# Fail on a session that timed out
echo 124 > "${work}/session.log.status"
judge_case timed_out 1 "timed out" ${cases}/figures_good.txt "${good_ir[@]}" --sessions "${work}/session.log"

# Fail on a database that is not there
echo "targets_bad: missing database"
if TARGET_LEVEL=pcu_port TARGET_DB=${work}/absent.odb TARGET_OUT=${work}/level.txt \
    ${OPENROAD:-openroad} -exit -no_splash scripts/targets_level.tcl > "${work}/level.out" 2>&1 \
    || ! grep -q "^FAIL cannot read" "${work}/level.out"; then
  echo "targets_bad: the level session did not fail on a missing database"
  failures=$((failures + 1))
fi

# Fail on an offset plan whose sinks match no flop
echo "targets_bad: offset plan that matches nothing (one partition session)"
if FLAT_SCOPE=partition FLAT_CORNER=SS FLAT_OUT=${work} FLAT_SDC=constraints/pcu_port.func.sdc \
    TARGET_OFFSET_PLAN=${cases}/offset_plan_bad.tcl TARGET_OUT=${work}/clock.txt \
    timeout "${CHECK_TIMEOUT:-1800}" ${STA:-sta} -no_splash -exit scripts/targets_clock.tcl > "${work}/clock.out" 2>&1 \
    || ! grep -q "^FAIL offset aligner: no flop matches" "${work}/clock.out"; then
  echo "targets_bad: the clock session did not fail on the bad offset plan"
  tail -n 5 "${work}/clock.out"
  failures=$((failures + 1))
fi

if ((failures > 0)); then
  echo "targets_bad: ${failures} cases did not fail as they must"
  exit 1
fi
echo "targets_bad: every bad input failed, as it must"
