#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the cells over every level
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

LIMIT_PERCENT = 25.0


def threshold_counts(path):
    """Cells by threshold in one level, fill, decap and taps left out."""
    design = layout.read_def(path)
    counts = Counter()
    for master, *_ in design.components.values():
        if layout.PHYSICAL_ONLY.match(master):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", help="stage of every level, or 'latest'")
    parser.add_argument("--report", default="build/checks/slvt_share.txt")
    options = parser.parse_args()

    # Each partition counts once for every copy in the top
    copies = Counter(layout.PARTITIONS.values())
    copies["conv_top"] = 1
    lines = [f"{'level':<14} {'stage':<10} {'copies':>6} {'cells':>8} {'SLVT':>7} {'share %':>8}"]
    total = Counter()
    try:
        for level in layout.LEVELS:
            stage, path = layout.stage_def(options.build, level, options.stage)
            counts = threshold_counts(path)
            cells = sum(counts.values())
            if cells == 0:
                raise layout.LayoutError(f"{path} holds no standard cell")
            lines.append(f"{level:<14} {stage:<10} {copies[level]:>6} {cells:>8} {counts['SL']:>7} "
                         f"{100.0 * counts['SL'] / cells:>8.1f}")
            for vt, count in counts.items():
                total[vt] += count * copies[level]
    except layout.LayoutError as error:
        print(f"slvt share: FAIL {error}")
        sys.exit(1)

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    lines.append(f"{'all levels':<14} {'':<10} {'':>6} {cells:>8} {total['SL']:>7} {share:>8.1f}")
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    if verdict == "FAIL":
        lines.append(f"miss: SLVT {share:.1f}% of all cells, limit {LIMIT_PERCENT:.0f}%")
    lines.append(f"slvt share: {verdict}")
    report = "\n".join(lines)
    print(report)
    os.makedirs(os.path.dirname(options.report), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report + "\n")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
