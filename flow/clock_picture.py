# ============================================================================
# clock_picture.py : clock tree picture of a level, by tree level
# ============================================================================
import collections
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_picture as lp

import klayout.db as db

# Colour ramp from the root (dark blue) to the leaves (dark red), with the
# light middle colours darkened to show on white
RAMP = [0x30123b, 0x4662d7, 0x36aaf9, 0x1ac7a0, 0x3fb43c, 0xa8b91e, 0xf0a020, 0xf66b19, 0xca2a04, 0x7a0403]
SINK_COLOR = 0x909090
PIN_COLOR = 0xd50000


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def level_color(level, levels):
    if level <= 0:
        return 0x000000
    position = (level - 1) / max(1, levels - 1) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    weight = position - low
    color = 0
    for shift in (16, 8, 0):
        value = (RAMP[low] >> shift & 255) * (1 - weight) + (RAMP[low + 1] >> shift & 255) * weight
        color |= int(round(value)) << shift
    return color


def square(center, half):
    return db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)


def marker(canvas, key, kind, center, color, size_px):
    half = canvas.px(size_px) / 2
    x, y = center.x, center.y
    if kind == "gate":
        half *= 1.3
        shape = db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half),
                             db.DPoint(x + half, y), db.DPoint(x, y - half)])
    elif kind == "port":
        shape = db.DPolygon([db.DPoint(x - half * 1.4, y - half), db.DPoint(x + half * 1.4, y - half),
                             db.DPoint(x, y + half * 1.4)])
    else:
        shape = db.DPolygon(square(center, half))
    canvas.shapes(key, color, 0x000000, width=1).insert(shape)


def partition_pin(canvas, center, radius_px):
    ring = db.DPolygon.ellipse(square(center, canvas.px(radius_px)), 32)
    canvas.shapes("partition_pins", PIN_COLOR, PIN_COLOR, hollow=True, width=3).insert(ring)


def memory_pin(canvas, center, half_px):
    canvas.shapes("memory_pins", PIN_COLOR, PIN_COLOR, hollow=True, width=2).insert(
        square(center, canvas.px(half_px)))


def register_pin(canvas, center, half_px):
    canvas.shapes("sinks", SINK_COLOR).insert(square(center, canvas.px(half_px)))


def main():
    source = os.environ["PICTURE_DEF"]
    output = os.environ["PICTURE_PNG"]
    clock = os.environ.get("PICTURE_CLOCK", "clk")
    macros = lp.read_lefs()
    design = lp.Design(source, macros, with_nets=True)
    nodes, sinks = lp.trace(design, clock)
    levels = max([node.level for node in nodes.values()] + [0])
    print("%s: %d buffers and gates in %d levels, %d sinks" % (clock, len(nodes), levels, len(sinks)))

    canvas = lp.Canvas()
    page = lp.Page(canvas, design.die)
    legend = lp.Legend()

    # Faint floorplan
    canvas.shapes("die", 0x000000, hollow=True, width=2).insert(design.die)
    blocks = {}
    for path in os.environ.get("BLOCK_DEFS", "").split():
        block = lp.Design(path, macros)
        blocks[block.name] = block
    floor_macros = canvas.shapes("floor_macros", 0xe6e6e6, 0xbdbdbd)
    for item in design.of_kind("partition"):
        box = item.box()
        canvas.shapes("floor_partitions", 0xf2f2f2, 0x9a9a9a, width=2).insert(box)
        canvas.text(item.name, box.left + canvas.px(6), box.bottom + canvas.px(6))
        block = blocks.get(item.macro.name)
        if block is not None:
            origin = db.DTrans(db.DVector(-block.die.left, -block.die.bottom))
            for memory in block.of_kind("memory"):
                floor_macros.insert(memory.box().transformed(item.trans * origin))
    for memory in design.of_kind("memory"):
        floor_macros.insert(memory.box())

    # Register sinks
    registers = [sink for sink in sinks if sink.kind == "sink"]
    for sink in registers:
        canvas.line("wires_sink_%02d" % sink.level, level_color(sink.level, levels),
                    [(sink.driver.x, sink.driver.y), (sink.point.x, sink.point.y)], 0.6)
    for sink in registers:
        register_pin(canvas, sink.point, 1.2)

    # Tree wires and cells
    ordered = sorted(nodes.values(), key=lambda node: node.level)
    for node in ordered:
        canvas.line("wires_tree_%02d" % node.level, level_color(node.level - 1, levels),
                    [(node.driver.x, node.driver.y), (node.point.x, node.point.y)], 2)
    partition_pins = [sink for sink in sinks if sink.kind == "partition"]
    memory_pins = [sink for sink in sinks if sink.kind == "memory"]
    for sink in memory_pins + partition_pins:
        canvas.line("wires_pins_%02d" % sink.level, level_color(sink.level, levels),
                    [(sink.driver.x, sink.driver.y), (sink.point.x, sink.point.y)], 2.5)
    for node in ordered:
        marker(canvas, "nodes_%02d" % node.level, node.kind, node.point, level_color(node.level, levels), 8)

    # Clock pins and port
    for sink in partition_pins:
        partition_pin(canvas, sink.point, 9)
        canvas.text("%s/%s" % (sink.name, clock), sink.point.x + canvas.px(13), sink.point.y - canvas.px(8),
                    background=0xffffff)
    for sink in memory_pins:
        memory_pin(canvas, sink.point, 6)

    # The port label goes below the die for a port on its lower edge, and
    # under the marker elsewhere, clear of the title above the die
    port = design.pins[clock]
    marker(canvas, "port", "port", port, 0x000000, 12)
    label_y = port.y - canvas.px(24)
    if port.y - design.die.bottom < canvas.px(12):
        label_y = design.die.bottom - canvas.px(22)
    canvas.text("%s port" % clock, port.x + canvas.px(10), label_y, background=0xffffff)

    # Legend
    counts = collections.Counter((node.level, node.kind) for node in nodes.values())
    driven = collections.Counter(sink.level for sink in registers)
    legend.section("tree level (buffers, clock gates, register sinks)")
    for level in range(1, levels + 1):
        parts = [plural(counts[(level, "buffer")], "buffer")]
        if counts[(level, "gate")]:
            parts.append(plural(counts[(level, "gate")], "gate"))
        if driven[level]:
            parts.append(plural(driven[level], "register"))
        color = level_color(level, levels)
        legend.entry("level %d: %s" % (level, ", ".join(parts)), marker=lambda box, level=level, color=color:
                     marker(canvas, "legend_nodes_%02d" % level, "buffer", box.center(), color, 12))

    legend.section("markers")
    legend.entry("clock buffer", marker=lambda box: marker(canvas, "legend_white", "buffer", box.center(),
                                                           0xffffff, 12))
    if counts and any(kind == "gate" for _, kind in counts):
        legend.entry("clock gate (ICG)", marker=lambda box: marker(canvas, "legend_white", "gate", box.center(),
                                                                   0xffffff, 11))
    legend.entry("register clock pin", marker=lambda box: register_pin(canvas, box.center(), 2))
    if partition_pins:
        legend.entry("partition clock pin", marker=lambda box: partition_pin(canvas, box.center(), 8))
    if memory_pins:
        legend.entry("memory macro clock pin", marker=lambda box: memory_pin(canvas, box.center(), 8))
    legend.entry("%s port" % clock, marker=lambda box: marker(canvas, "port", "port", box.center(), 0x000000, 12))

    # Title
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(source)))
    title = "%s clock tree of %s from %s of %s, drawn by flow/clock_picture.py" % (
        design.name, clock, os.path.relpath(source), stamp)
    gates = sum(1 for node in nodes.values() if node.kind == "gate")
    loads = [plural(len(registers), "register clock pin")]
    if memory_pins:
        loads.append(plural(len(memory_pins), "memory clock pin"))
    if partition_pins:
        loads.append(plural(len(partition_pins), "partition clock pin"))
    notes = ["%s and %s in %s drive %s." % (plural(len(nodes) - gates, "buffer"), plural(gates, "clock gate"),
                                           plural(levels, "level"), " and ".join(loads)),
             "Straight lines join each driver to its loads, in the colour of the driver's level."]
    page.finish(title, notes, legend, output)
    print("wrote %s" % output)


main()
