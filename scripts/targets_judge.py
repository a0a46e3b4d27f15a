#!/usr/bin/env python3
# Judge of the targets that sign-off does not measure

import argparse
import json
import re
import sys

LINE = re.compile(
    r"^figure (?P<target>\w+) level (?P<level>\w+) scope (?P<scope>[\w\[\]]+) corner (?P<corner>\w+) "
    r"value (?P<value>-?[0-9.]+) unit (?P<unit>\w+) estimate (?P<estimate>yes|no)$")

# Judged figures: (target, level, scope, corner) -> (rule, limit)
# "max" passes at or below the limit, "below" strictly below it, "abs" when
# the magnitude is at most the limit, "near" within 0.5 points of it.
JUDGED = {
    ("utilization", "pcu_port", "floorplan", "none"): ("near", 58.0),
    ("utilization", "benxi_pcu", "floorplan", "none"): ("near", 52.0),
    ("slvt_share", "pcu_port", "cells", "none"): ("max", 25.0),
    ("slvt_share", "benxi_pcu", "cells", "none"): ("max", 25.0),
    ("hold_buffer_share", "pcu_port", "cell_area", "none"): ("below", 10.0),
    ("hold_buffer_share", "benxi_pcu", "cell_area", "none"): ("below", 10.0),
    ("skew_partition", "pcu_port", "core_clk", "SS"): ("max", 80.0),
    ("skew_partition", "pcu_port", "rx_clk", "SS"): ("max", 80.0),
    ("skew_hierarchy", "benxi_pcu", "core_clk", "SS"): ("max", 100.0),
    ("skew_hierarchy", "benxi_pcu", "cfg_clk", "SS"): ("max", 100.0),
    ("insertion", "benxi_pcu", "core_clk", "SS"): ("max", 600.0),
}
for port in range(4):
    JUDGED[("skew_hierarchy", "benxi_pcu", f"rx_clk{port}", "SS")] = ("max", 100.0)
    JUDGED[("insertion", "benxi_pcu", f"rx_clk{port}", "SS")] = ("max", 350.0)

# Offset errors against the plan
# TT is judged whenever its sessions ran, and is listed as not measured otherwise.
OFFSETS = [("pcu_port", "phy_capture"), ("pcu_port", "aligner"), ("benxi_pcu", "srams"), ("benxi_pcu", "partitions"),
           ("benxi_pcu", "reset_sync")]
for level, name in OFFSETS:
    for corner in ("SS", "FF"):
        JUDGED[("offset_error", level, name, corner)] = ("abs", 15.0)
JUDGED_WHEN_MEASURED = {("offset_error", level, name, "TT"): ("abs", 15.0) for level, name in OFFSETS}

IR_LIMITS = {"pcu_port": 1.0, "benxi_pcu": 2.0}
IR_TOTAL = 3.0


def passes(rule, limit, value):
    if rule == "max":
        return value <= limit
    if rule == "below":
        return value < limit
    if rule == "abs":
        return abs(value) <= limit
    return abs(value - limit) <= 0.5


def limit_text(rule, limit):
    return {"max": f"<= {limit:g}", "below": f"< {limit:g}", "abs": f"within +-{limit:g}",
            "near": f"{limit:g} +-0.5"}[rule]


def read_figures(paths, problems):
    figures = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
            continue
        lines = [line for line in text.splitlines() if line.strip()]
        if not lines:
            problems.append(f"{path} holds no figures")
        for line in lines:
            match = LINE.match(line)
            if not match:
                problems.append(f"{path}: unparsed line: {line}")
                continue
            key = (match["target"], match["level"], match["scope"], match["corner"])
            if key in figures:
                problems.append(f"{path}: figure given twice: {' '.join(key)}")
            figures[key] = (float(match["value"]), match["unit"], match["estimate"] == "yes")
    return figures


# Read a level's worst IR drop
def read_ir(level, path, problems):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"IR drop of {level}: cannot read {path}: {error}")
        return None
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        problems.append(f"IR drop of {level}: {path} has no ir check")
        return None
    if check.get("status") not in ("pass", "fail"):
        problems.append(f"IR drop of {level}: the ir check in {path} is '{check.get('status')}'")
        return None
    # A check's figures are records with a value, the report's own are bare numbers
    figures = check.get("figures") or report.get("figures") or {}
    drops = []
    for name, entry in figures.items():
        value = entry.get("value") if isinstance(entry, dict) else entry
        if re.fullmatch(r"ir_drop(_\w+)?_pct", name) and isinstance(value, (int, float)):
            drops.append(value)
    if not drops:
        problems.append(f"IR drop of {level}: the ir check in {path} gives no ir_drop_pct")
        return None
    return max(drops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="*")
    parser.add_argument("--ir", action="append", default=[], metavar="LEVEL=REPORT")
    parser.add_argument("--summary")
    parser.add_argument("--sessions", nargs="*", default=[], metavar="LOG")
    args = parser.parse_args()

    # Fail unfinished sessions
    problems = []
    for log in args.sessions:
        try:
            with open(log + ".status") as handle:
                status = handle.read().strip()
        except OSError:
            status = "missing"
        if status == "124":
            problems.append(f"{log}: timed out")
        elif status != "0":
            problems.append(f"{log}: ended with exit status {status}")
    figures = read_figures(args.figures, problems)
    rows = []
    failed = 0

    # Judge each figure
    notes = []
    judged = dict(JUDGED)
    for key, rule in JUDGED_WHEN_MEASURED.items():
        if key in figures:
            judged[key] = rule
        else:
            notes.append(f"note {' '.join(key)} not measured, so not judged")
    for key, (rule, limit) in judged.items():
        if key not in figures:
            problems.append(f"missing figure: {' '.join(key)}")
            continue
        value, unit, estimate = figures[key]
        verdict = "PASS" if passes(rule, limit, value) else "FAIL"
        failed += verdict == "FAIL"
        rows.append((verdict, *key, f"{value:.2f} {unit}", limit_text(rule, limit), estimate))
    for key, (value, unit, estimate) in sorted(figures.items()):
        if key not in judged:
            rows.append(("info", *key, f"{value:.2f} {unit}", "", estimate))

    # Judge the IR drop of each level and in sum
    drops = {}
    for entry in args.ir:
        level, _, path = entry.partition("=")
        drops[level] = read_ir(level, path, problems)
    for level, limit in IR_LIMITS.items():
        if level not in drops:
            problems.append(f"IR drop of {level}: no report given")
        elif drops[level] is not None:
            verdict = "PASS" if drops[level] <= limit else "FAIL"
            failed += verdict == "FAIL"
            rows.append((verdict, "ir_drop", level, "worst_rail", "TT", f"{drops[level]:.2f} pct",
                         f"<= {limit:g}", False))
    if all(drops.get(level) is not None for level in IR_LIMITS):
        total = sum(drops[level] for level in IR_LIMITS)
        verdict = "PASS" if total <= IR_TOTAL else "FAIL"
        failed += verdict == "FAIL"
        rows.append((verdict, "ir_drop_sum", "both", "worst_rails", "TT", f"{total:.2f} pct",
                     f"<= {IR_TOTAL:g}", False))

    order = ["utilization", "slvt_share", "hold_buffer_share", "skew_partition", "skew_hierarchy", "insertion",
             "insertion_partition", "earliest_flop", "latest_flop", "offset_error", "offset", "offset_plan",
             "offset_target", "offset_sinks", "offset_spread", "ir_drop", "ir_drop_sum"]
    rows.sort(key=lambda row: (order.index(row[1]) if row[1] in order else len(order), row[0] == "info",
                               row[2], row[4], row[3]))
    lines = []
    for verdict, target, level, scope, corner, figure, limit, estimate in rows:
        note = " (estimate)" if estimate else ""
        lines.append(f"{verdict:4} {target:18} {level:9} {scope:12} {corner:4} {figure:>14} {limit:>12}{note}")
    lines.extend(notes)
    for problem in problems:
        lines.append(f"FAIL {problem}")
    failed += len(problems)
    lines.append(f"TARGETS {'PASS' if failed == 0 else 'FAIL'} ({failed} failed or missing)")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
