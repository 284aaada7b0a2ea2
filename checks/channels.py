#!/usr/bin/env python3
# ============================================================================
# channels.py : widths of the channels between partitions
# ============================================================================
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

LIMIT_UM = 12.0


def facing(boxes, first, second, axis):
    """Gap between two partitions that face each other across one axis."""
    a, b = boxes[first], boxes[second]
    low, high = (1, 3) if axis == 0 else (0, 2)
    overlap = (max(a[low], b[low]), min(a[high], b[high]))
    if overlap[1] - overlap[0] <= 0:
        return None
    if a[axis] > b[axis]:
        a, b = b, a
    gap = (a[axis + 2], b[axis])
    for name, box in boxes.items():
        if name in (first, second):
            continue
        if box[axis] < gap[1] and box[axis + 2] > gap[0] and box[low] < overlap[1] and box[high] > overlap[0]:
            return None
    return gap[1] - gap[0], overlap[1] - overlap[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", help="stage of the top, or 'latest'")
    parser.add_argument("--report", default="build/checks/channels.txt")
    options = parser.parse_args()

    problems = []
    boxes = {}
    try:
        stage, path = layout.stage_def(options.build, "conv_top", options.stage)
        top = layout.read_def(path)
        lefs = [layout.block_lef(options.build, level) for level in ("conv_cluster", "conv_tail")]
        masters = layout.read_lef(lefs)
        for level in ("conv_cluster", "conv_tail"):
            _, level_path = layout.stage_def(options.build, level, "latest")
            die = layout.read_def(level_path).die
            master = masters[level]
            if abs(die[2] - die[0] - master.width) > 0.001 or abs(die[3] - die[1] - master.height) > 0.001:
                problems.append(f"{level}: abstract {master.width} x {master.height} differs from its die "
                                f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
        for instance in layout.PARTITIONS:
            if instance not in top.components:
                raise layout.LayoutError(f"partition {instance} is not in {path}")
            master_name, x, y, orientation, _ = top.components[instance]
            if x is None:
                raise layout.LayoutError(f"partition {instance} is not placed")
            boxes[instance] = layout.placed_box(masters[master_name], x, y, orientation)
    except layout.LayoutError as error:
        print(f"channels: FAIL {error}")
        sys.exit(1)

    lines = [f"top from {stage}", f"{'between':<24} {'axis':<5} {'width um':>9} {'length um':>10}"]
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            for axis, label in ((0, "x"), (1, "y")):
                found = facing(boxes, first, second, axis)
                if found is None:
                    continue
                width, length = found
                lines.append(f"{first + ' ' + second:<24} {label:<5} {width:>9.3f} {length:>10.3f}")
                if width < 0:
                    problems.append(f"{first} and {second} overlap by {-width:.3f} um")
                elif width > LIMIT_UM:
                    problems.append(f"{first} to {second}: {width:.3f} um, limit {LIMIT_UM:.0f} um")

    lines += [f"miss: {problem}" for problem in problems]
    lines.append(f"channels: {'FAIL' if problems else 'PASS'}")
    report = "\n".join(lines)
    print(report)
    os.makedirs(os.path.dirname(options.report), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
