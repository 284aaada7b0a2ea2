#!/usr/bin/env python3
# ============================================================================
# ir_share.py : static IR drop of each level against its share
# ============================================================================
import argparse
import json
import os
import sys

LEVELS = ("conv_cluster", "conv_tail", "conv_top")

# The rail's 3% is split as 1.5% in each partition and 1.5% in the top,
# since a partition's drop adds to the top's.
LEVEL_SHARE_PERCENT = 1.5
RAIL_PERCENT        = 3.0


def level_drop(path):
    with open(path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    if figure is None:
        raise ValueError(f"no ir_drop_pct in the report (ir check: {status})")
    return float(figure), status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--report", default="build/checks/ir_share.txt")
    options = parser.parse_args()

    lines = [f"{'level':<14} {'drop %':>7} {'share %':>8}  ir check"]
    problems = []
    drops = {}
    for level in LEVELS:
        path = os.path.join(options.signoff, level, "report.json")
        if not os.path.isfile(path):
            problems.append(f"{level}: sign-off report {path} is missing")
            lines.append(f"{level:<14} {'-':>7} {LEVEL_SHARE_PERCENT:>8.1f}  missing")
            continue
        try:
            drop, status = level_drop(path)
        except (ValueError, json.JSONDecodeError) as error:
            problems.append(f"{level}: {path}: {error}")
            lines.append(f"{level:<14} {'-':>7} {LEVEL_SHARE_PERCENT:>8.1f}  unread")
            continue
        drops[level] = drop
        lines.append(f"{level:<14} {drop:>7.2f} {LEVEL_SHARE_PERCENT:>8.1f}  {status}")
        if drop > LEVEL_SHARE_PERCENT:
            problems.append(f"{level}: {drop:.2f}% over its {LEVEL_SHARE_PERCENT}% share")

    # Worst partition stacked on the top
    if len(drops) == len(LEVELS):
        stacked = drops["conv_top"] + max(drops["conv_cluster"], drops["conv_tail"])
        lines.append(f"{'stacked':<14} {stacked:>7.2f} {RAIL_PERCENT:>8.1f}")
        if stacked > RAIL_PERCENT:
            problems.append(f"top and partition together drop {stacked:.2f}%, limit {RAIL_PERCENT}%")

    lines += [f"miss: {problem}" for problem in problems]
    lines.append(f"ir share: {'FAIL' if problems else 'PASS'}")
    report = "\n".join(lines)
    print(report)
    os.makedirs(os.path.dirname(options.report), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
