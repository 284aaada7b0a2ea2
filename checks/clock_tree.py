#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : skew and insertion delay over all levels
# ============================================================================
import argparse
import csv
import os
import sys
from collections import defaultdict
from statistics import mean

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------
# The bars follow from the cross-partition budget (specification, section 9).
# Each partition's port paths are checked against their 356 ps share with the
# full 30 ps of setup uncertainty, counted from the partition's mean register
# latency, and the top checks the same paths again with the same 30 ps. A
# partition's mean may therefore lie up to 30 ps from the top's. For hold, a
# partition's inputs are checked with the outside launch at its own mean and
# no outside delay; a top flop's clock-to-output at FF (at least 31.7 ps with
# the early derate) covers a top that comes up to 30 ps earlier. Two levels
# at opposite ends of that band lie 60 ps apart. The skew over all registers
# is held to the same 60 ps, so that the spread inside each level comes out
# of that band too. The clusters' memories are clocked
# about 50 ps ahead of their registers, and the tail's register files at
# their registers' mean. Each register file's read and write clocks come
# through gates of their own, and a read of the word being written returns
# the old word only while the read clock is no later than the write clock.
# The insertion bar is the team's.
BALANCE_PS            = 30.0
MACRO_LEAD_PS         = {"u_tail": 0.0}
MACRO_LEAD_CLUSTER_PS = 50.0
MACRO_LEAD_RANGE      = 25.0
SKEW_LIMIT_PS         = 60.0
LATENCY_LIMIT_PS      = 500.0


def level_of(pin):
    head = pin.split("/", 1)[0]
    if "/" in pin and head.startswith("u_cluster"):
        return head
    if "/" in pin and head == "u_tail":
        return head
    return "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="clock latencies of the flat timing session (tsv)")
    parser.add_argument("--report", default="build/checks/clock_tree.txt")
    parser.add_argument("--pending", help="the project's pending list; a row keyed clock_tree leaves misses open")
    options = parser.parse_args()

    if not os.path.isfile(options.arrivals):
        print(f"clock tree: FAIL {options.arrivals} is missing")
        sys.exit(1)
    registers = defaultdict(lambda: defaultdict(list))
    macros = defaultdict(lambda: defaultdict(list))
    ports = defaultdict(dict)
    with open(options.arrivals) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            latency = float(row["latency_ps"])
            group = macros if row["cell"].startswith("fake") else registers
            group[row["clock"]][level_of(row["pin"])].append(latency)
            instance, _, port = row["pin"].rpartition("/")
            if row["cell"].startswith("fakeregfile") and port in ("rclk", "wclk"):
                ports[instance][port] = latency
    if not registers:
        print(f"clock tree: FAIL no register clock pin in {options.arrivals}")
        sys.exit(1)

    problems = []
    lines = [f"{'clock':<6} {'level':<11} {'sinks':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}"]
    for clock in sorted(registers):
        levels = registers[clock]
        every = [value for values in levels.values() for value in values]
        for level in sorted(levels):
            values = levels[level]
            lines.append(f"{clock:<6} {level:<11} {len(values):>6} {min(values):>8.1f} {mean(values):>8.1f} "
                         f"{max(values):>8.1f} {max(values) - min(values):>8.1f}")
        skew = max(every) - min(every)
        lines.append(f"{clock:<6} {'all':<11} {len(every):>6} {min(every):>8.1f} {mean(every):>8.1f} "
                     f"{max(every):>8.1f} {skew:>8.1f}")
        if skew > SKEW_LIMIT_PS:
            problems.append(f"{clock}: register skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps")
        if max(every) > LATENCY_LIMIT_PS:
            problems.append(f"{clock}: insertion delay {max(every):.1f} ps over {LATENCY_LIMIT_PS:.0f} ps")

        # Partitions against the top's own registers
        if "top" in levels:
            reference = mean(levels["top"])
            for level in sorted(levels):
                offset = mean(levels[level]) - reference
                if level != "top" and abs(offset) > BALANCE_PS:
                    problems.append(f"{clock}: {level} registers {offset:+.1f} ps from the top's, "
                                    f"limit {BALANCE_PS:.0f} ps")

        # Macros ahead of their level's registers
        for level, values in sorted(macros.get(clock, {}).items()):
            lead = mean(levels[level]) - mean(values) if level in levels else float("nan")
            lines.append(f"{clock:<6} {level + ' mem':<11} {len(values):>6} {min(values):>8.1f} {mean(values):>8.1f} "
                         f"{max(values):>8.1f}   lead {lead:.1f}")
            planned = MACRO_LEAD_PS.get(level, MACRO_LEAD_CLUSTER_PS)
            if not abs(lead - planned) <= MACRO_LEAD_RANGE:
                problems.append(f"{clock}: {level} macros lead by {lead:.1f} ps, "
                                f"plan {planned:.0f} +-{MACRO_LEAD_RANGE:.0f} ps")

    # Register files: read clock no later than the write clock
    for instance in sorted(ports):
        if set(ports[instance]) != {"rclk", "wclk"}:
            problems.append(f"{instance}: arrival of {' and '.join(sorted({'rclk', 'wclk'} - set(ports[instance])))} missing")
            continue
        lead = ports[instance]["wclk"] - ports[instance]["rclk"]
        lines.append(f"{'':<6} {instance:<40} read clock {lead:.1f} ps ahead of write clock")
        if lead < 0.0:
            problems.append(f"{instance}: read clock {-lead:.1f} ps after the write clock")

    # A miss listed on the pending list stays open, as sign-off's own do, and
    # a row with nothing missed under it fails
    listed = False
    if options.pending:
        with open(options.pending) as handle:
            listed = any(line.split()[:1] == ["clock_tree"] for line in handle)
    lines += [f"miss: {problem}" for problem in problems]
    if problems and listed:
        verdict = "OPEN (listed in the pending list)"
    elif problems:
        verdict = "FAIL"
    elif listed:
        lines.append("miss: the pending list keeps a clock_tree row, but nothing is missed")
        verdict = "FAIL"
    else:
        verdict = "PASS"
    lines.append(f"clock tree: {verdict}")
    report = "\n".join(lines)
    print(report)
    os.makedirs(os.path.dirname(options.report), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report + "\n")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
