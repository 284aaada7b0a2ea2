#!/usr/bin/env python3
# ============================================================================
# unit_sizes.py : cells and flops of each module instance
# ============================================================================
# python3 tools/unit_sizes.py NETLIST UNITS_REPORT [--depth N] [--min-cells N] [--blackbox MODULE]..

import argparse
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
MACRO = re.compile(r"^fake(ram|regfile)_")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MODULE_LINE = re.compile(r"^module (\S+?)\s*\(")
INSTANCE_LINE = re.compile(r"^  (\S+) (\\\S+ |[A-Za-z_][\w$]*) ?\($")
VARIANT = re.compile(r"(__[0-9a-f]{8})?(\$\d+)?$")


def fail(message):
    print(f"unit_sizes: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.rstrip("\n")
            match = MODULE_LINE.match(line)
            if match:
                if current is not None:
                    fail(f"{path}:{number}: module inside module {current}")
                current = match.group(1)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None or not line.startswith("  ") or line.startswith("   "):
                continue
            word = line.split()[0]
            if word in KEYWORDS or word[0] in "()/;":
                continue
            match = INSTANCE_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            modules[current].append((match.group(1), match.group(2).strip().lstrip("\\")))
    if current is not None:
        fail(f"{path}: module {current} has no endmodule")
    if not modules:
        fail(f"{path}: no module found")
    return modules


def top_of(modules):
    used = {kind for cells in modules.values() for kind, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    return tops[0]


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Cells are standard cells. Macros are counted apart, and black boxes only
# for the check against the report.
def count(modules, name, path, depth, rows, blackboxes, level=0):
    cells = flops = latches = macros = 0
    children = []
    for kind, instance in modules[name]:
        if kind in modules:
            children.append((kind, instance))
        elif MACRO.match(kind):
            macros += 1
        elif kind in blackboxes:
            blackboxes[kind] += 1
        elif STANDARD.search(kind):
            cells += 1
            flops += bool(FLOP.match(kind))
            latches += bool(LATCH.match(kind))
        else:
            fail(f"{path}.{instance}: unknown cell {kind}")
    own = (cells, flops, latches, macros)
    index = len(rows)
    rows.append(None)
    for kind, instance in sorted(children, key=lambda child: natural(child[1])):
        sub = count(modules, kind, f"{path}.{instance}", depth, rows, blackboxes, level + 1)
        cells += sub[0]
        flops += sub[1]
        latches += sub[2]
        macros += sub[3]
    rows[index] = (level, path, VARIANT.sub("", name), (cells, flops, latches, macros), own)
    if level >= depth:
        del rows[index + 1:]
    return cells, flops, latches, macros


def reported_total(path, top):
    # The hierarchy section of report_cell_usage holds the flat total
    with open(path) as report:
        text = report.read()
    match = re.search(r"=== design hierarchy ===\s+(\d+)\s+[\d.]+ cells", text)
    if not match:
        fail(f"{path}: no design hierarchy total")
    if f"=== {top} ===" not in text:
        fail(f"{path}: report is not of {top}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def table(rows, min_cells):
    header = ("Instance", "Module", "Cells", "Flops", "Macros")
    lines = []
    for level, path, module, total, own in rows[1:]:
        if level > 1 and total[0] < min_cells:
            continue
        lines.append((path.split(".", 1)[1], module, total))
    _, top, module, total, own = rows[0]
    if len(rows) > 1:
        lines.append(("(own logic)", module, own))
    lines.append(("total", module, total))
    lines = [(name, kind, f"{value[0]:,}", f"{value[1]:,}", f"{value[3]}") for name, kind, value in lines]

    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for line in lines:
        cells = [line[0].ljust(widths[0]), line[1].ljust(widths[1])]
        cells += [value.rjust(width) for value, width in zip(line[2:], widths[2:])]
        out.append(" ".join(cells).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("units_report")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--min-cells", type=int, default=0)
    parser.add_argument("--blackbox", action="append", default=[])
    arguments = parser.parse_args()

    try:
        modules = read_netlist(arguments.netlist)
        top = top_of(modules)
        rows = []
        blackboxes = dict.fromkeys(arguments.blackbox, 0)
        total = count(modules, top, top, arguments.depth, rows, blackboxes)
        expected = reported_total(arguments.units_report, top)
    except OSError as error:
        fail(str(error))

    boxes = sum(blackboxes.values())
    if total[0] + total[3] + boxes != expected:
        fail(f"{total[0]} cells, {total[3]} macros and {boxes} black boxes counted, "
             f"the report gives {expected}")
    if total[2]:
        fail(f"{total[2]} latches, which the table does not show")

    print(table(rows, arguments.min_cells))


if __name__ == "__main__":
    main()
