#!/usr/bin/env python3
# Skew schedule table

import argparse
import os
import re
import sys
import textwrap

# Import the judge's rules without leaving its bytecode in scripts/
sys.dont_write_bytecode = True
from targets_judge import JUDGED, JUDGED_WHEN_MEASURED, LINE, OFFSETS  # noqa: E402

BEGIN = ".. Begin of the table that scripts/skew_schedule.py writes"
END = ".. End of the table that scripts/skew_schedule.py writes"

# Offset descriptions
DESCRIPTIONS = {
    ("pcu_port", "phy_capture"): (
        "PHY capture", "early",
        "The {sinks} ``rx_clk`` flops that capture ``phy_`` in each partition",
        "The PHY inputs are timed against the ``rx_clk`` pin, so insertion delay costs hold on every input."),
    ("pcu_port", "aligner"): (
        "Aligner", "late",
        "The {sinks} A2 accumulator flops of ``pcu_aligner``",
        "The offset's fan-out into the byte shifter gets more of the cycle, and C1 pays for it."),
    ("benxi_pcu", "srams"): (
        "SRAM clocks", "early",
        "``rclk`` and ``wclk`` of the 12 queue macros and ``clk`` of the 2 fail logs ({sinks} pins)",
        "The queue read crosses from the north edge into a partition, and an early write clock saves "
        "hold buffers on 848 data pins."),
    ("benxi_pcu", "partitions"): (
        "Partition pins", "early",
        "The ``core_clk`` pins of ``u_port0`` to ``u_port3`` ({sinks} pins)",
        "Each pin leads by the partition's own insertion, so that the flops of both levels meet."),
    ("benxi_pcu", "reset_sync"): (
        "Core reset synchronizer", "early",
        "The output flop of the ``core_clk`` reset synchronizer ({sinks} pin)",
        "``core_clk`` launches it between two ``cfg_clk`` edges, and it reaches the register fields' clock "
        "gates of every port in half a ``cfg_clk`` period."),
}


# Wrap a paragraph without breaking a literal at its hyphen
def wrap(text, width):
    return textwrap.wrap(text, width, break_on_hyphens=False, break_long_words=False)


def fail(message):
    print(f"skew_schedule: FAIL {message}")
    sys.exit(1)


def read_figures(paths, sessions):
    for log in sessions:
        try:
            with open(log + ".status") as handle:
                status = handle.read().strip()
        except OSError:
            status = "missing"
        if status != "0":
            fail(f"{log} ended with exit status {status}")
    figures = {}
    for path in paths:
        print(f"skew_schedule: reading {path}")
        try:
            with open(path) as handle:
                lines = [line for line in handle.read().splitlines() if line.strip()]
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not lines:
            fail(f"{path} holds no figures")
        for line in lines:
            match = LINE.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            if match["target"].startswith("offset") and match["estimate"] == "yes":
                fail(f"{path}: the offsets are estimates, and the schedule takes routed figures only")
            key = (match["target"], match["level"], match["scope"], match["corner"])
            figures[key] = float(match["value"])
    return figures


# Collect an offset's figures at a corner
def offset_row(figures, level, name, corner, required):
    targets = ["offset_target", "offset_plan", "offset", "offset_error", "offset_sinks"]
    keys = [(target, level, name, corner) for target in targets]
    found = [key in figures for key in keys]
    if not any(found) and not required:
        return None
    if not all(found):
        missing = [" ".join(key) for key, present in zip(keys, found) if not present]
        fail(f"missing figures: {', '.join(missing)}")
    return dict(zip(targets, (figures[key] for key in keys)))


def within(level, name, corner, error):
    rules = {**JUDGED, **JUDGED_WHEN_MEASURED}
    rule, limit = rules[("offset_error", level, name, corner)]
    assert rule == "abs"
    return abs(error) <= limit, limit


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def schedule_text(figures, runs):
    rows = []
    typical = []
    over = []
    for level, name in OFFSETS:
        slow = offset_row(figures, level, name, "SS", True)
        fast = offset_row(figures, level, name, "FF", True)
        corners = [("SS", slow), ("FF", fast)]
        middle = offset_row(figures, level, name, "TT", False)
        if middle:
            corners.append(("TT", middle))
        if len({row["offset_sinks"] for _, row in corners}) != 1:
            fail(f"offset {name} has a different number of sinks at each corner")
        label, sign, sinks, reason = DESCRIPTIONS[(level, name)]
        sinks = sinks.format(sinks=int(slow["offset_sinks"]))

        # Merge a shared design value
        if abs(slow["offset_target"] - fast["offset_target"]) < 0.05:
            design = f"{slow['offset_target']:+.1f}"
        else:
            design = f"{slow['offset_target']:+.1f} at SS, {fast['offset_target']:+.1f} at FF"

        misses = []
        for corner, row in corners:
            passed, limit = within(level, name, corner, row["offset_error"])
            if not passed:
                misses.append(corner)
        result = f"within {limit:g} ps" if not misses else f"over {limit:g} ps at {' and '.join(misses)}"
        if misses:
            name = label if label[:2].isupper() else label[0].lower() + label[1:]
            over.append(f"the {name} at {' and '.join(misses)}")
        rows.append([f"{label} ({sign})", f"``{level}``", sinks, reason, design,
                     f"{slow['offset_plan']:+.1f}", f"{slow['offset']:+.1f}", f"{slow['offset_error']:+.1f}",
                     f"{fast['offset_plan']:+.1f}", f"{fast['offset']:+.1f}", f"{fast['offset_error']:+.1f}", result])
        if middle:
            typical.append([label, f"{middle['offset_target']:+.1f}", f"{middle['offset_plan']:+.1f}",
                            f"{middle['offset']:+.1f}", f"{middle['offset_error']:+.1f}"])
        print(f"skew_schedule: {name} error {slow['offset_error']:+.1f} ps at SS, "
              f"{fast['offset_error']:+.1f} ps at FF, {result}")

    lines = [BEGIN, ""]
    lines += wrap(f"The table below is generated by ``scripts/skew_schedule.py`` (``make skew-schedule``) "
                  f"from the clock targets of the runs {runs}. Edit the script, not the table. Values are "
                  f"in ps, and the plan is the offset measured at the tree stage at that corner.", 78)
    lines.append("")
    lines += list_table([11, 7, 14, 20, 8, 5, 5, 5, 5, 5, 5, 10],
                        ["Offset", "Level", "Sinks", "Reason", "Design", "Plan SS", "Routed SS", "Error SS",
                         "Plan FF", "Routed FF", "Error FF", "Result"], rows)
    lines.append("")
    if over:
        summary = (f"In this run the routed offset is more than {limit:g} ps from its plan for "
                   f"{', '.join(over)}.")
    else:
        summary = f"Every routed offset of this run is within {limit:g} ps of its plan at each corner measured."
    lines += wrap(summary, 78) + [""]
    if len(typical) == len(OFFSETS):
        lines += ["The same figures at TT:", ""]
        lines += list_table([20, 10, 10, 10, 10], ["Offset", "Design", "Plan TT", "Routed TT", "Error TT"], typical)
        lines.append("")
    elif typical:
        fail("TT figures are given for some offsets only")
    else:
        lines += ["TT was not measured in this run.", ""]
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="names of the runs that built the databases")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--figures", nargs="+", required=True)
    parser.add_argument("--sessions", nargs="*", default=[], metavar="LOG")
    args = parser.parse_args()

    runs = args.runs.split()
    if not runs:
        fail("no run named: give SCHEDULE_RUNS, for example SCHEDULE_RUNS=\"pcu_port_route_third "
             "benxi_pcu_route_second\"")
    runs = ", ".join(f"``{run}``" for run in runs[:-1]) + (" and " if len(runs) > 1 else "") + f"``{runs[-1]}``"

    figures = read_figures(args.figures, args.sessions)
    table = schedule_text(figures, runs)

    # Replace the generated table
    with open(args.doc) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.DOTALL)
    if len(pattern.findall(text)) != 1:
        fail(f"{args.doc} must hold the generated part exactly once, between '{BEGIN}' and '{END}'")
    text = pattern.sub(lambda match: "\n".join(table), text)
    with open(args.doc + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.doc + ".new", args.doc)
    print(f"skew_schedule: wrote the table of {args.doc}")


if __name__ == "__main__":
    main()
