#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : placed design against floorplan and scan targets
# ============================================================================
import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
LEVEL_UTILIZATION = 75.0

# The top's outline is about 2.5:1, and the flat block, partitions opened,
# starts at about 53% of its core at the floorplan
TOP_ASPECT = (2.4, 2.6)
FLAT_START = (52.0, 54.0)
TOP_LAYER = {"conv_cluster": "M5", "conv_tail": "M6", "conv_top": "M7"}
OWN_CHAINS = {"conv_cluster": 4, "conv_tail": 4, "conv_top": 4}
ALL_CHAINS = {"conv_cluster": 4, "conv_tail": 4, "conv_top": 24}
MEMORY_PAIRS = {"conv_cluster": 2, "conv_tail": 3}

# Port patterns and their edge. The top's clock and reset sit in the C1/C2
# seam, and the bus, its clock and the test pins below the east column.
PIN_EDGES = {
    "conv_cluster": [
        ("smp_in_*",  "west"),
        ("smp_out_*", "east"),
        ("part_*",    "north"),
        ("cfg_*",     "north"),
        ("clk",       "north"),
        ("rst_n",     "north"),
        ("scan_*",    "north"),
    ],
    "conv_tail": [
        ("m_axi_*",   "north"),
        ("fft_*",     "north"),
        ("tin_*",     "south"),
        ("tout_*",    "south"),
        ("cfg_*",     "south"),
        ("tail_idle", "south"),
        ("clk",       "south"),
        ("rst_n",     "south"),
        ("scan_*",    "south"),
    ],
    "conv_top": [
        ("sample_*",  "west"),
        ("result_*",  "east"),
        ("fft_*",     "north"),
        ("m_axi_*",   "north"),
        ("clk",       "south seam"),
        ("rst_n",     "south seam"),
        ("ahb_*",     "south east"),
        ("hclk",      "south east"),
        ("hresetn",   "south east"),
        ("scan_*",    "south east"),
    ],
}

LAYER_ORDER = [f"M{i}" for i in range(1, 10)]


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(level, design, masters, problems, lines):
    core = layout.area(layout.core_box(design, float(layout.setting(level, "core_margin"))))
    cells, macros = layout.cell_area(design, masters)
    share = 100.0 * (cells + macros) / core
    lines.append(f"utilization {share:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2)")
    if level != "conv_top" and share > LEVEL_UTILIZATION:
        problems.append(f"utilization {share:.1f}% over {LEVEL_UTILIZATION:.0f}%")


def check_outline(build, design, masters, problems, lines):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    lines.append(f"outline {width:.3f} x {height:.3f} um, {aspect:.2f}:1, {width * height:.0f} um2")
    if not TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1]:
        problems.append(f"aspect ratio {aspect:.2f}, plan {TOP_ASPECT[0]} to {TOP_ASPECT[1]}")

    # Every level at its floorplan, before placement adds buffers and spares
    core = layout.area(layout.core_box(design, float(layout.setting("conv_top", "core_margin"))))
    _, top_path = layout.stage_def(build, "conv_top", "floorplan")
    cells, macros = layout.cell_area(layout.read_def(top_path), masters)
    for instance, level in layout.PARTITIONS.items():
        if instance not in design.components:
            raise layout.LayoutError(f"conv_top: partition {instance} is not placed")
        _, path = layout.stage_def(build, level, "floorplan")
        level_masters = layout.read_lef(layout.level_lefs(build, [level]))
        level_cells, level_macros = layout.cell_area(layout.read_def(path), level_masters)
        block = masters[design.components[instance][0]]
        cells += level_cells
        macros += level_macros - block.width * block.height
    share = 100.0 * (cells + macros) / core
    lines.append(f"flat block at the floorplan {share:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
                 f"core {core:.0f} um2)")
    if not FLAT_START[0] <= share <= FLAT_START[1]:
        problems.append(f"flat block starts at {share:.1f}%, plan {FLAT_START[0]:.0f}% to {FLAT_START[1]:.0f}%")


def macro_boxes(design, masters):
    boxes = {}
    for name, (master_name, x, y, orientation, _) in design.components.items():
        master = masters.get(master_name)
        if master and master.kind.startswith("BLOCK"):
            if x is None:
                continue
            boxes[name] = (master, orientation, layout.placed_box(master, x, y, orientation))
    return boxes


def check_keepouts(level, design, masters, problems, lines):
    halo_x = float(layout.setting(level, "macro_halo"))
    try:
        halo_y = float(layout.setting(level, "macro_halo_y"))
    except layout.LayoutError:
        halo_y = halo_x
    if halo_x <= 0 or halo_y <= 0:
        problems.append(f"macro halo {halo_x} x {halo_y} um leaves no keep-out")
    boxes = macro_boxes(design, masters)
    intruders = []
    for name, (master_name, x, y, orientation, _) in design.components.items():
        master = masters.get(master_name)
        if master is None or master.kind.startswith("BLOCK") or x is None:
            continue
        if layout.PHYSICAL_ONLY.match(master_name) and not master_name.startswith("TAPCELL"):
            continue
        box = layout.placed_box(master, x, y, orientation)
        for macro, (_, _, limit) in boxes.items():
            # 5 nm of slack for the site grid
            if (box[0] < limit[2] + halo_x - 0.005 and box[2] > limit[0] - halo_x + 0.005 and
                    box[1] < limit[3] + halo_y - 0.005 and box[3] > limit[1] - halo_y + 0.005):
                intruders.append(f"{name} in the halo of {macro}")
    lines.append(f"keep-outs: halo {halo_x} x {halo_y} um around {len(boxes)} macros, {len(intruders)} cells inside")
    problems.extend(intruders[:10])
    if len(intruders) > 10:
        problems.append(f"{len(intruders) - 10} more cells inside halos")


def pin_edge(design, x, y):
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(level, design, masters, problems, lines):
    partitions = {}
    if level == "conv_top":
        for instance in layout.PARTITIONS:
            master_name, x, y, orientation, _ = design.components[instance]
            partitions[instance] = layout.placed_box(masters[master_name], x, y, orientation)
    wrong = []
    counted = 0
    for name, (layer, x, y, direction) in design.pins.items():
        if direction == "INOUT" or name in ("VDD", "VSS"):
            continue
        wanted = next((edge for pattern, edge in PIN_EDGES[level] if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted is None:
            wrong.append(f"{name} has no edge in the plan")
            continue
        if x is None:
            wrong.append(f"{name} is not placed")
            continue
        counted += 1
        edge = pin_edge(design, x, y)
        side = wanted.split()[0]
        if edge != side:
            wrong.append(f"{name} on the {edge} edge, plan {wanted}")
        elif wanted == "south seam" and not partitions["u_cluster1"][2] <= x <= partitions["u_cluster2"][0]:
            wrong.append(f"{name} at x {x:.3f}, outside the C1/C2 seam")
        elif wanted == "south east" and x < partitions["u_cluster3"][2]:
            wrong.append(f"{name} at x {x:.3f}, west of the east column")
    lines.append(f"pins: {counted} signal pins, {len(wrong)} off their edge")
    problems.extend(wrong[:20])
    if len(wrong) > 20:
        problems.append(f"{len(wrong) - 20} more pins off their edge")


def pin_side(master, orientation):
    """Edge that a macro's signal pins face once placed."""
    xs = []
    for pin, shapes in master.pins.items():
        if master.directions.get(pin) in ("INPUT", "OUTPUT"):
            xs += [(shape[1] + shape[3]) / 2 for shape in shapes]
    if not xs:
        return None
    side = "west" if sum(xs) / len(xs) < master.width / 2 else "east"
    if orientation in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_macros(level, design, masters, problems, lines):
    boxes = macro_boxes(design, masters)
    if level == "conv_top":
        for instance in layout.PARTITIONS:
            orientation = boxes[instance][1] if instance in boxes else "missing"
            if orientation != "N":
                problems.append(f"{instance} placed {orientation}, plan R0")
        lines.append(f"partitions: {len(boxes)} placed, orientations {sorted({box[1] for box in boxes.values()})}")
        return
    memories = sorted(boxes.items(), key=lambda item: item[1][2][0])
    if len(memories) != 2 * MEMORY_PAIRS[level]:
        problems.append(f"{len(memories)} memories, plan {2 * MEMORY_PAIRS[level]} in facing pairs")
        return
    for index in range(0, len(memories), 2):
        (west_name, (west, west_orient, west_box)), (east_name, (east, east_orient, east_box)) = memories[index:index + 2]
        if west_orient not in ("N", "FN") or east_orient not in ("N", "FN"):
            problems.append(f"{west_name} {west_orient} and {east_name} {east_orient}: not upright")
            continue
        west_side = pin_side(west, west_orient)
        east_side = pin_side(east, east_orient)
        channel = east_box[0] - west_box[2]
        lines.append(f"pair {west_name} ({west_orient}, pins {west_side}) and {east_name} "
                     f"({east_orient}, pins {east_side}), channel {channel:.3f} um")
        if west_side != "east" or east_side != "west":
            problems.append(f"{west_name} and {east_name} do not face each other")


def trace_chains(level, design, masters):
    """Chains from each scan_in port, through partitions' chains at the top."""
    loads = {}
    drivers = {}
    port_nets = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_nets[pin] = net
                continue
            master = masters.get(design.components.get(instance, ("",))[0])
            direction = master.directions.get(pin, "") if master else ""
            if direction == "OUTPUT":
                drivers[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_of = {net: pin for pin, net in port_nets.items()}

    # Next scan input, scan output or partition chain behind a net, through
    # buffers and inverters
    def next_stops(net):
        stops = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if port_of.get(current, "").startswith("scan_out["):
                stops.append(("port", port_of[current]))
            for instance, pin in loads.get(current, []):
                master_name = design.components[instance][0]
                if pin == "SI" and master_name.startswith("SDF"):
                    stops.append(("flop", (instance, "QN")))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master_name):
                    frontier.append(drivers.get((instance, "Y")))
                elif pin.startswith("scan_in[") and masters[master_name].kind.startswith("BLOCK"):
                    stops.append(("block", (instance, pin.replace("scan_in", "scan_out"))))
        return stops

    results = {}
    for port, net in sorted(port_nets.items()):
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            continue
        flops = 0
        ending = None
        for _ in range(len(design.components) + 1):
            stops = next_stops(net)
            if len(stops) != 1:
                break
            kind, where = stops[0]
            if kind == "port":
                ending = where
                break
            flops += kind == "flop"
            net = drivers.get(where)
        results[int(match.group(1))] = (flops, ending)
    return results


def check_scan(level, design, masters, problems, lines):
    ports = layout.setting_block(level, "scan_chain_ports")
    own = len(re.findall(r"\d+", ports))
    if own != OWN_CHAINS[level]:
        problems.append(f"settings give {own} chains, plan {OWN_CHAINS[level]}")
    chains = trace_chains(level, design, masters)
    complete = {bit: flops for bit, (flops, ending) in chains.items() if ending == f"scan_out[{bit}]"}
    lines.append(f"scan: {len(chains)} scan inputs, {len(complete)} chains reach their scan output "
                 f"(own flops per chain {sorted(set(complete.values()))[:6]})")
    if len(complete) != ALL_CHAINS[level]:
        broken = sorted(set(range(ALL_CHAINS[level])) - set(complete))
        problems.append(f"{len(complete)} complete chains, plan {ALL_CHAINS[level]} (broken: {broken[:12]})")


def check_layers(level, design, problems, lines):
    limit = TOP_LAYER[level]
    settings = {name: layout.setting(level, name) for name in ("max_layer", "grid_top_layer", "pin_layer_hor",
                                                                "pin_layer_ver")}
    for name, value in settings.items():
        if layer_rank(value) < 0 or layer_rank(value) > layer_rank(limit):
            problems.append(f"setting {name} = {value}, above {limit}")
    used = {layer for layer, *_ in design.pins.values() if layer}
    used |= design.special_layers | design.net_layers
    above = sorted(layer for layer in used if layer_rank(layer) > layer_rank(limit))
    lines.append(f"layers: limit {limit}, settings {settings}, in the DEF {sorted(used, key=layer_rank)}")
    if above:
        problems.append(f"layers above {limit} in the DEF: {above}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=list(layout.LEVELS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="place", help="stage to read, or 'latest'")
    parser.add_argument("--def", dest="def_file", help="a DEF in place of the stage's (one level)")
    parser.add_argument("--report", default="build/checks/floorplan.txt")
    options = parser.parse_args()

    lines = []
    failed = []
    for level in options.levels:
        problems = []
        try:
            lefs = layout.level_lefs(options.build, [level])
            masters = layout.read_lef(lefs)
            if options.def_file:
                stage, path = "given", options.def_file
            else:
                stage, path = layout.stage_def(options.build, level, options.stage)
            design = layout.read_def(path, want_nets=True)
            lines.append(f"== {level} ({stage}: {path})")
            check_utilization(level, design, masters, problems, lines)
            if level == "conv_top":
                check_outline(options.build, design, masters, problems, lines)
            check_keepouts(level, design, masters, problems, lines)
            check_pins(level, design, masters, problems, lines)
            check_macros(level, design, masters, problems, lines)
            check_scan(level, design, masters, problems, lines)
            check_layers(level, design, problems, lines)
        except (layout.LayoutError, KeyError) as error:
            problems.append(f"not checked: {error}")
        lines += [f"miss: {problem}" for problem in problems]
        lines.append(f"{level}: {'FAIL' if problems else 'PASS'}")
        if problems:
            failed.append(level)

    lines.append(f"floorplan: {'FAIL' if failed else 'PASS'}")
    report = "\n".join(lines)
    print(report)
    os.makedirs(os.path.dirname(options.report), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
