#!/usr/bin/env bash
# The targets check must fail on bad figures, reports and inputs

set -u -o pipefail
cd "$(dirname "$0")/../.."

cases=tests/cases/targets
work=${CHECKS:-build/checks}/tests/targets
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
sed 's/scope srams corner SS value 9.0/scope srams corner SS value -16.0/' ${cases}/figures_good.txt > "${work}/offset_off.txt"
judge_case offset_off 1 "FAIL offset_error" "${work}/offset_off.txt" "${good_ir[@]}"
sed 's/scope partitions corner FF value 7.7/scope partitions corner FF value 15.2/' ${cases}/figures_good.txt > "${work}/offset_off_fast.txt"
judge_case offset_off_fast 1 "FAIL offset_error" "${work}/offset_off_fast.txt" "${good_ir[@]}"

# Judge TT once it is measured, and say so when it is not
{ cat ${cases}/figures_good.txt; echo "figure offset_error level pcu_port scope aligner corner TT value 16.0 unit ps estimate no"; } \
  > "${work}/offset_off_typical.txt"
judge_case offset_off_typical 1 "FAIL offset_error" "${work}/offset_off_typical.txt" "${good_ir[@]}"
judge_case offset_typical_absent 0 "note offset_error pcu_port aligner TT not measured" ${cases}/figures_good.txt "${good_ir[@]}"

# Fail on a missing figure, an unparsed line and a missing file
grep -v "insertion level benxi_pcu scope rx_clk2" ${cases}/figures_good.txt > "${work}/missing.txt"
judge_case missing 1 "missing figure: insertion benxi_pcu rx_clk2 SS" "${work}/missing.txt" "${good_ir[@]}"
grep -v "offset_error level pcu_port scope phy_capture corner FF" ${cases}/figures_good.txt > "${work}/missing_fast.txt"
judge_case missing_fast 1 "missing figure: offset_error pcu_port phy_capture FF" "${work}/missing_fast.txt" "${good_ir[@]}"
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

# Run one clock session, which must stop with a given message
# $1 case, $2 text that its FAIL line must hold, then the session's settings
session_case() {
  local name=$1 text=$2
  shift 2
  echo "targets_bad: ${name}"
  if env "$@" FLAT_OUT=${work} TARGET_OUT=${work}/${name}.txt timeout "${CHECK_TIMEOUT:-1800}" ${STA:-sta} -no_splash -exit \
      scripts/targets_clock.tcl > "${work}/${name}.out" 2>&1 || ! grep "^FAIL " "${work}/${name}.out" | grep -qF -- "${text}"; then
    echo "targets_bad: the clock session did not stop on ${name}"
    tail -n 5 "${work}/${name}.out"
    failures=$((failures + 1))
  fi
}

partition=(FLAT_SCOPE=partition FLAT_CORNER=SS FLAT_SDC=constraints/pcu_port.func.sdc
  TARGET_OFFSET_PLAN=flow/pcu_port/offset_report.tcl TARGET_PORT_TREE_REPORT=${cases}/tree_pcu_port_constant.txt)

# Fail on a tree-stage plan that is missing or holds a line that is not a report's
session_case plan_missing "TARGET_PORT_TREE_REPORT: cannot read '${work}/absent_SS.txt'" \
  "${partition[@]}" "TARGET_PORT_TREE_REPORT=${work}/absent_{corner}.txt"
sed 's/measured_ps 50.0/measured_ps +50/' ${cases}/tree_pcu_port_constant.txt > "${work}/tree_unparsed.txt"
session_case plan_unparsed "unparsed line: offset aligner" "${partition[@]}" TARGET_PORT_TREE_REPORT=${work}/tree_unparsed.txt

# Fail on an offset plan whose sinks match no flop
session_case offset_plan_bad "offset aligner: no flop matches" "${partition[@]}" TARGET_OFFSET_PLAN=${cases}/offset_plan_bad.tcl

# Fail on a wrong plan: the design values taken as the plan at FF, as the check once did
# Offsets built of buffers are far faster at FF, so the routed PHY capture
# offset lies well over 15 ps from -150 ps.
echo "targets_bad: constant plan at FF (one partition session)"
if ! env "${partition[@]}" FLAT_CORNER=FF FLAT_OUT=${work} TARGET_OUT=${work}/constant_FF.txt \
    timeout "${CHECK_TIMEOUT:-1800}" ${STA:-sta} -no_splash -exit scripts/targets_clock.tcl > "${work}/constant_FF.out" 2>&1; then
  echo "targets_bad: the clock session with the constant plan did not run"
  tail -n 5 "${work}/constant_FF.out"
  failures=$((failures + 1))
else
  python3 scripts/targets_judge.py ${work}/constant_FF.txt > "${work}/constant_FF.judge" 2>&1
  if [[ $? -ne 1 ]] || ! grep -qE "^FAIL offset_error +pcu_port +phy_capture +FF" "${work}/constant_FF.judge"; then
    echo "targets_bad: the judge passed the PHY capture offset against the constant plan"
    grep "offset" "${work}/constant_FF.judge"
    failures=$((failures + 1))
  else
    grep -E "^FAIL offset_error" "${work}/constant_FF.judge"
  fi
fi

# Fail on a routed report of the top that is not of the database measured
session_case top_report_other "the top's routed report gives the SRAMs -20.0 ps" \
  FLAT_SCOPE=flat FLAT_CORNER=SS FLAT_SDC=constraints/benxi_pcu.func.sdc TARGET_OFFSET_PLAN=flow/pcu_port/offset_report.tcl \
  TARGET_TOP_OFFSET_PLAN=flow/benxi_pcu/offset_report.tcl TARGET_TOP_TREE_REPORT=${cases}/tree_benxi_pcu_good.txt \
  TARGET_TOP_FINAL_REPORT=${cases}/final_benxi_pcu_other.txt

# Refuse a schedule table from a failed session, a missing corner or estimated offsets
schedule_case() {
  local name=$1 text=$2
  shift 2
  echo "targets_bad: schedule ${name}"
  cp doc/skew_schedule.rst "${work}/schedule.rst"
  if python3 scripts/skew_schedule.py --runs test --doc "${work}/schedule.rst" "$@" > "${work}/schedule_${name}.out" 2>&1 \
      || ! grep -qF -- "${text}" "${work}/schedule_${name}.out" || ! cmp -s doc/skew_schedule.rst "${work}/schedule.rst"; then
    echo "targets_bad: the schedule was written from ${name}"
    cat "${work}/schedule_${name}.out"
    failures=$((failures + 1))
  fi
}

sed 's/corner FF/corner SS/' ${work}/constant_FF.txt > "${work}/constant_SS.txt"
schedule_case no_top "missing figures: offset_target benxi_pcu srams SS" \
  --figures ${work}/constant_SS.txt ${work}/constant_FF.txt
sed 's/estimate no/estimate yes/' ${work}/constant_FF.txt > "${work}/estimate_FF.txt"
schedule_case estimate "estimates" --figures ${work}/constant_SS.txt ${work}/estimate_FF.txt
schedule_case failed_session "ended with exit status 124" --figures ${work}/constant_SS.txt ${work}/constant_FF.txt \
  --sessions "${work}/session.log"

if ((failures > 0)); then
  echo "targets_bad: ${failures} cases did not fail as they must"
  exit 1
fi
echo "targets_bad: every bad input failed, as it must"
