#!/usr/bin/env python3
# ============================================================================
# spares.py : spare cell groups of every level against the spare plan
# ============================================================================
import argparse
import os
import re
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

# ----------------------------------------------------------------------------
# Spare plan (specification, section 8.5)
# ----------------------------------------------------------------------------
GROUP = {
    "INVx1": 2,
    "BUFx2": 1,
    "NAND2x1": 1,
    "NOR2x1": 1,
    "NAND3x1": 1,
    "NOR3x1": 1,
    "AOI21x1": 1,
    "OAI21x1": 1,
    "AO22x1": 1,
    "XOR2x1": 1,
    "SDFHx1": 1,
    "TIELOx1": 1,
}
MAX_DISTANCE_UM = 37.8
MIN_SHARE_PERCENT = 1.0

SPARE = re.compile(r"spare_(gate|flop|tie)_\d+$")
REGISTER = re.compile(r"^(SDF|DFF)")


def kind(master):
    """Master without threshold, and a flop without its drive, which repair may change."""
    name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"^(SDFH)x\d+$", r"\1x1", name)


def centre(design, masters, name):
    master_name, x, y, orientation, _ = design.components[name]
    master = masters.get(master_name)
    if master is None:
        raise layout.LayoutError(f"{design.path}: no LEF for {master_name}")
    box = layout.placed_box(master, x, y, orientation)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def level_report(build, level, stage, masters):
    stage, path = layout.stage_def(build, level, stage)
    design = layout.read_def(path, want_nets=True)
    spares = sorted(name for name in design.components if SPARE.match(name))
    ties = [name for name in spares if name.startswith("spare_tie_")]
    if not ties:
        raise layout.LayoutError(f"{level}: {path} holds no spare tie cell, so no spare group")

    # Each spare belongs to the group whose tie cell holds its inputs, and a
    # spare that a change took off its tie to the group of the nearest one
    places = {name: centre(design, masters, name) for name in spares}
    members = {tie: [] for tie in ties}
    tie_of = {}
    for net, connections in design.nets.items():
        tie = next((instance for instance, pin in connections if instance in members), None)
        if tie is None:
            continue
        for instance, pin in connections:
            if instance != tie and SPARE.match(instance):
                tie_of[instance] = tie
    for name in spares:
        if name in members:
            continue
        if name not in tie_of:
            x, y = places[name]
            tie_of[name] = min(ties, key=lambda tie: abs(places[tie][0] - x) + abs(places[tie][1] - y))
        members[tie_of[name]].append(name)

    # A group of the pattern holds every kind of the plan
    groups = []
    extra = 0
    for tie, names in members.items():
        contents = Counter(kind(design.components[name][0]) for name in names + [tie])
        if all(contents[cell] >= count for cell, count in GROUP.items()):
            xs = [places[name][0] for name in names + [tie]]
            ys = [places[name][1] for name in names + [tie]]
            groups.append((sum(xs) / len(xs), sum(ys) / len(ys)))
        else:
            extra += len(names) + 1
    if not groups:
        raise layout.LayoutError(f"{level}: no spare group holds every kind of the plan")

    # Outputs that drive a net are spares taken by a change
    driven = set()
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_gate_") and pin == "Y":
                if len(connections) > 1:
                    driven.add(instance)

    logic = [name for name, (master, *_) in design.components.items()
             if not layout.PHYSICAL_ONLY.match(master) and master in masters
             and not masters[master].kind.startswith("BLOCK")]
    registers = [name for name in logic if REGISTER.match(design.components[name][0]) and not SPARE.match(name)]
    worst = 0.0
    worst_register = ""
    for name in registers:
        x, y = centre(design, masters, name)
        distance = min(abs(x - gx) + abs(y - gy) for gx, gy in groups)
        if distance > worst:
            worst = distance
            worst_register = name

    kinds = Counter(kind(design.components[name][0]) for name in spares)
    share = 100.0 * len(spares) / len(logic)
    return {
        "level": level,
        "stage": stage,
        "cells": len(logic),
        "spares": len(spares),
        "share": share,
        "groups": len(groups),
        "extra": extra,
        "used": len(driven),
        "registers": len(registers),
        "worst": worst,
        "worst_register": worst_register,
        "kinds": kinds,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", help="stage of every level, or 'latest'")
    parser.add_argument("--report", default="build/checks/spares.txt")
    options = parser.parse_args()

    lines = [f"{'level':<14} {'stage':<8} {'cells':>7} {'spares':>7} {'share %':>8} {'groups':>7} "
             f"{'island':>7} {'used':>5} {'registers':>10} {'worst um':>9}  worst register"]
    misses = []
    for level in layout.LEVELS:
        try:
            masters = layout.read_lef(layout.level_lefs(options.build, [level]))
            result = level_report(options.build, level, options.stage, masters)
        except layout.LayoutError as error:
            misses.append(str(error))
            continue
        lines.append(f"{level:<14} {result['stage']:<8} {result['cells']:>7} {result['spares']:>7} "
                     f"{result['share']:>8.2f} {result['groups']:>7} {result['extra']:>7} {result['used']:>5} "
                     f"{result['registers']:>10} {result['worst']:>9.1f}  {result['worst_register']}")
        lines.append("  by kind: " + ", ".join(f"{name} {count}" for name, count in sorted(result["kinds"].items())))
        if result["share"] < MIN_SHARE_PERCENT:
            misses.append(f"{level}: spares are {result['share']:.2f}% of the cells, plan {MIN_SHARE_PERCENT:.1f}%")
        if result["worst"] > MAX_DISTANCE_UM:
            misses.append(f"{level}: register {result['worst_register']} is {result['worst']:.1f} um from "
                          f"the nearest group, plan {MAX_DISTANCE_UM:.1f} um")

    for miss in misses:
        lines.append(f"miss: {miss}")
    verdict = "FAIL" if misses else "PASS"
    lines.append(f"spares: {verdict}")
    report = "\n".join(lines)
    print(report)
    os.makedirs(os.path.dirname(options.report), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report + "\n")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
