#!/usr/bin/env python3
"""Print what the top's offsets read as the partition's core_clk insertion.

The offsets stage takes the insertion from the clock tree paths of the
partition's slow view when that view was written from a built tree, and
otherwise from the partition's latest timing summary at SS. This prints the
figures of that one source, so that the stage's input stamp changes with
them and not with reports written later that the stage does not read.
Usage: insertion_source.py VIEW REPORTS_DIR
"""
import os
import re
import sys

view, reports = sys.argv[1], sys.argv[2]
if not os.path.isfile(view):
    sys.exit(f"insertion_source.py: missing view {view}")
text = open(view).read()
start = text.find('pin("core_clk")')
if start >= 0:
    end = text.find("pin(", start + 1)
    pin = text[start:end if end > 0 else len(text)]
    early = re.search(r'min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)', pin)
    late = re.search(r'max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)', pin)
    if early and late and float(early.group(1)) > 0:
        print(f"view {early.group(1)} {late.group(1)}")
        sys.exit(0)
for stage in ("6_final", "5_1_grt", "4_cts"):
    path = os.path.join(reports, f"timing_{stage}_func_SS.summary")
    if not os.path.isfile(path):
        continue
    summary = open(path).read()
    latency = re.search(r"core_clk_latency_ps (\S+)", summary)
    skew = re.search(r"core_clk_skew_ps (\S+)", summary)
    if not latency or not skew:
        sys.exit(f"insertion_source.py: {path} gives no core_clk latency and skew")
    print(f"{stage} {latency.group(1)} {skew.group(1)}")
    sys.exit(0)
sys.exit(f"insertion_source.py: no timing summary of pcu_port after its clock tree in {reports}")
