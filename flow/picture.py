# ============================================================================
# picture.py : placement picture of a level, cells by RTL unit
# ============================================================================
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as lp

import klayout.db as db

CLOCK = "clock tree buffers"
SPARE = "spare cells"
OTHER = "other units"
UNATTRIBUTED = "unattributed"
SMALL_SHARE = 0.02
MOST_UNITS = 12

# Nets with more loads (clock, reset, scan enable) tell nothing of a unit
FANOUT_LIMIT = 24


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def unit_of(name, design):
    name = lp.display_name(name)
    hierarchy = re.match(r"([^./]+)[./]", name)
    if hierarchy:
        return hierarchy.group(1)
    if name.startswith("spare_"):
        return SPARE
    if "$_" in name:
        return design.name + " own registers"
    return None


def attribute(design):
    units = {}
    for name, item in design.components.items():
        if item.macro.kind == "cell":
            units[name] = unit_of(name, design)
    for clock in os.environ.get("PICTURE_CLOCKS", "clk hclk").split():
        if clock in design.pins and ("PIN", clock) in design.pin_nets:
            nodes, _ = lp.trace(design, clock)
            for node in nodes.values():
                if node.kind == "buffer":
                    units[node.name] = CLOCK

    # Unnamed cells take the unit that most of their small nets lead to
    members = collections.defaultdict(list)
    for connections in design.nets.values():
        cells = [name for name, pin in connections if name in units]
        if 2 <= len(connections) <= FANOUT_LIMIT:
            for name in cells:
                if units[name] is None:
                    members[name].append(cells)
    pending = {name for name, unit in units.items() if unit is None}
    while pending:
        updates = {}
        for name in pending:
            votes = collections.Counter()
            for cells in members[name]:
                for other in cells:
                    unit = units[other]
                    if other != name and unit not in (None, CLOCK, SPARE):
                        votes[unit] += 1.0 / len(cells)
            if votes:
                updates[name] = max(sorted(votes), key=votes.get)
        if not updates:
            break
        units.update(updates)
        pending -= set(updates)
    for name in pending:
        units[name] = UNATTRIBUTED
    return units


def group_units(design, units):
    area = collections.Counter()
    for name, unit in units.items():
        macro = design.components[name].macro
        area[unit] += macro.width * macro.height
    total = sum(area.values())
    fixed = (CLOCK, SPARE, UNATTRIBUTED)

    # Small instances of one generate loop are shown as one unit
    arrays = collections.defaultdict(list)
    for unit in area:
        index = re.match(r"(.*)\[(\d+)\]$", unit)
        if index and area[unit] < SMALL_SHARE * total:
            arrays[index.group(1)].append((int(index.group(2)), unit))
    merged = {}
    for base, indexed in arrays.items():
        if len(indexed) > 1:
            indexed.sort()
            label = "%s[%d..%d]" % (base, indexed[0][0], indexed[-1][0])
            for _, unit in indexed:
                merged[unit] = label
    grouped = collections.Counter()
    for unit, value in area.items():
        grouped[merged.get(unit, unit)] += value

    ranked = [unit for unit, value in grouped.most_common() if unit not in fixed]
    shown = [unit for unit in ranked if grouped[unit] >= SMALL_SHARE * total][:MOST_UNITS]
    mapping = {}
    for unit in area:
        label = merged.get(unit, unit)
        mapping[unit] = label if label in shown or label in fixed else OTHER
    shares = collections.Counter()
    for unit, value in area.items():
        shares[mapping[unit]] += value / total
    others = sorted(unit for unit in area if mapping[unit] == OTHER)
    return mapping, shown, shares, others


def unit_colors(shown):
    colors = {unit: lp.PALETTE[number % len(lp.PALETTE)] for number, unit in enumerate(shown)}
    colors[OTHER] = 0xb0b0b0
    colors[UNATTRIBUTED] = 0xdedede
    colors[SPARE] = 0x606060
    colors[CLOCK] = 0x000000
    return colors


def legend_entries(legend, shown, shares, colors, others):
    for unit in shown + [OTHER, SPARE, UNATTRIBUTED, CLOCK]:
        if shares[unit] <= 0:
            continue
        share = "%.0f%%" % (100 * shares[unit]) if shares[unit] >= 0.005 else "<1%"
        name = "%s (%d)" % (OTHER, len(others)) if unit == OTHER else unit
        legend.entry("%s  %s" % (name, share), colors[unit])


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def draw_cells(canvas, design, units, mapping, colors, trans):
    key = design.name
    for name, unit in units.items():
        group = mapping[unit]
        box = design.components[name].box().transformed(trans)
        style = "clock_cells" if group == CLOCK else "cells_%s_%s" % (key, group)
        canvas.shapes(style, colors[group]).insert(box)


def macro_label(name):
    return re.sub(r"\.u_macro$", "", lp.display_name(name))


def short_macro_label(master):
    return "RF" if "regfile" in master else "RAM"


def draw_macros(canvas, memories, trans, full_names):
    outside = []
    for item in memories:
        box = item.box().transformed(trans)
        canvas.shapes("macros", 0xd8d8d8, 0x404040, width=2).insert(box)
        label = macro_label(item.name) if full_names else short_macro_label(item.macro.name)
        width = canvas.text_width(label) + canvas.px(4)
        if width <= box.width() and canvas.px(30) <= box.height():
            center = box.center()
            canvas.text(label, center.x - canvas.text_width(label) / 2, center.y - canvas.px(8))
        elif full_names:
            outside.append((box, label))
    return outside


def instance_range(names):
    numbered = [re.match(r"(.*?)(\d+)$", name) for name in names]
    if len(names) > 1 and all(numbered) and len({match.group(1) for match in numbered}) == 1:
        indices = sorted(int(match.group(2)) for match in numbered)
        if indices == list(range(indices[0], indices[-1] + 1)):
            return "%s%d..%d" % (numbered[0].group(1), indices[0], indices[-1])
    return ", ".join(names)


def draw_outside_labels(canvas, die, labels):
    # Labels hang below the die on leaders. A label goes a row lower than
    # any label whose leader would cross it, and it is right-aligned where
    # it would run off the page.
    spans = []
    for box, label in labels:
        x = box.center().x
        width = canvas.text_width(label) + canvas.px(12)
        left = x if x + width <= die.right + canvas.px(15) else x - width
        spans.append((x, left, left + width))
    rows = [0] * len(labels)
    for _ in range(len(labels)):
        for i, (x, left, right) in enumerate(spans):
            for j, (other, _, _) in enumerate(spans):
                if i != j and left <= other <= right:
                    rows[i] = max(rows[i], rows[j] + 1)
    rows = [min(row, len(labels) - 1) for row in rows]

    for (box, label), (x, left, right), row in zip(labels, spans, rows):
        top = die.bottom - canvas.px(8 + lp.ROW * row)
        canvas.line("leaders", 0x404040, [(x, box.bottom), (x, top - canvas.px(9))], 1.5)
        text_left = left + canvas.px(6) if left == x else left + canvas.px(4)
        canvas.text(label, text_left, top - canvas.px(17))
    return 1 + max(rows) if labels else 0


def main():
    source = os.environ["PICTURE_DEF"]
    output = os.environ["PICTURE_PNG"]
    macros = lp.read_lefs()
    design = lp.Design(source, macros, with_nets=True)
    blocks = lp.read_blocks(macros)
    print("read %s: %d components, %d nets, %d unplaced" % (
        source, len(design.components), len(design.nets), design.unplaced))

    canvas = lp.Canvas()
    page = lp.Page(canvas, design.die)
    legend = lp.Legend()
    canvas.shapes("die", 0x000000, hollow=True, width=2).insert(design.die)

    # Own cells
    units = attribute(design)
    mapping, shown, shares, others = group_units(design, units)
    colors = unit_colors(shown)
    draw_cells(canvas, design, units, mapping, colors, db.DTrans())
    legend.section("%s cells" % design.name + (" (outside the partitions)" if blocks else ""))
    legend_entries(legend, shown, shares, colors, others)
    print("%s other units: %s" % (design.name, " ".join(others)))

    # Partition cells
    partitions = design.of_kind("partition")
    instances = collections.defaultdict(list)
    for item in sorted(partitions, key=lambda item: item.name):
        instances[item.macro.name].append(item.name)
    for master in sorted(instances):
        block = blocks.get(master)
        if block is None:
            print("no layout of %s read, outline only" % master)
            continue
        # A layout that does not fill its abstract is from another run
        macro = macros[master]
        if abs(block.die.width() - macro.width) > 0.001 or abs(block.die.height() - macro.height) > 0.001:
            raise lp.FormatError("%s: die %s does not match the %s abstract of %g x %g um" % (
                block.path, block.die, master, macro.width, macro.height))
        block_units = attribute(block)
        block_mapping, block_shown, block_shares, block_others = group_units(block, block_units)
        block_colors = unit_colors(block_shown)
        origin = db.DTrans(db.DVector(-block.die.left, -block.die.bottom))
        for item in partitions:
            if item.macro.name == master:
                draw_cells(canvas, block, block_units, block_mapping, block_colors, item.trans * origin)
                draw_macros(canvas, block.of_kind("memory"), item.trans * origin, False)
        legend.section("%s cells (%s)" % (master, instance_range(instances[master])))
        legend_entries(legend, block_shown, block_shares, block_colors, block_others)
        print("%s other units: %s" % (master, " ".join(block_others)))

    # Macros and partition outlines
    outside = draw_macros(canvas, design.of_kind("memory"), db.DTrans(), True)
    label_rows = draw_outside_labels(canvas, design.die, outside)

    for item in partitions:
        box = item.box()
        canvas.shapes("partitions", 0x000000, hollow=True, width=3).insert(box)
        label = "%s (%s)" % (item.name, item.macro.name)
        canvas.text(label, box.left + canvas.px(6), box.top - canvas.px(24), background=0xffffff)

    # Outline keys
    legend.section("outlines")
    if partitions:
        legend.entry("partition", 0xffffff, hollow=True)
    if design.of_kind("memory") or any(block.of_kind("memory") for block in blocks.values()):
        names = sorted({item.macro.name for block in [design] + list(blocks.values())
                        for item in block.of_kind("memory")})
        legend.entry("memory macro (%s)" % ", ".join(names), 0xd8d8d8)
        if blocks:
            legend.entry("RAM, RF: macro in a partition")

    # Title and legend
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(source)))
    title = "%s placement from %s of %s, drawn by flow/picture.py" % (design.name, os.path.relpath(source), stamp)
    notes = ["Cells by RTL unit. Unnamed cells take the unit of the cells they connect to. "
             "Routing, power and fill not drawn."]
    page.finish(title, notes, legend, output, label_rows)
    print("wrote %s" % output)


main()
