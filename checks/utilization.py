#!/usr/bin/env python3
# ============================================================================
# utilization.py : utilization of each level and of the flat block
# ============================================================================
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------
# The block starts at about 53%: the flat figure at the floorplan, from the
# synthesized netlists, must lie within three points of it. A level may
# fill its core to at most 75% at its latest stage, which leaves rows for
# hold and repair buffers.
START_TARGET    = 53.0
START_TOLERANCE = 3.0
LEVEL_LIMIT     = 75.0


def level_figures(build, level, stage, masters):
    stage_name, path = layout.stage_def(build, level, stage)
    design = layout.read_def(path)
    core = layout.area(layout.core_box(design, float(layout.setting(level, "core_margin"))))
    cells, macros = layout.cell_area(design, masters)
    return stage_name, design, core, cells, macros


def flat_figures(stage, masters, levels):
    """Core of the top over every level's cells and macros, partitions opened."""
    _, design, core, cells, macros = levels["conv_top"][stage]
    for instance, level in layout.PARTITIONS.items():
        if instance not in design.components:
            raise layout.LayoutError(f"conv_top: partition {instance} is not in {design.path}")
        block = masters[design.components[instance][0]]
        _, _, _, block_cells, block_macros = levels[level][stage]
        cells += block_cells
        macros += block_macros - block.width * block.height
    return core, cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="final", help="stage of every level, or 'latest'")
    parser.add_argument("--report", default="build/checks/utilization.txt")
    options = parser.parse_args()

    lefs = layout.level_lefs(options.build, layout.LEVELS)
    lines = []
    problems = []
    try:
        masters = layout.read_lef(lefs)
        levels = {level: {} for level in layout.LEVELS}
        for level in layout.LEVELS:
            for stage in ("floorplan", options.stage):
                levels[level][stage] = level_figures(options.build, level, stage, masters)
    except layout.LayoutError as error:
        print(f"utilization: FAIL {error}")
        sys.exit(1)

    # Each level
    lines.append(f"{'level':<14} {'stage':<12} {'core um2':>10} {'cells um2':>10} {'macros um2':>11} {'util %':>7}")
    for level in layout.LEVELS:
        for stage in ("floorplan", options.stage):
            stage_name, _, core, cells, macros = levels[level][stage]
            share = 100.0 * (cells + macros) / core
            lines.append(f"{level:<14} {stage_name:<12} {core:>10.0f} {cells:>10.0f} {macros:>11.0f} {share:>7.1f}")
            if stage != "floorplan" and level != "conv_top" and share > LEVEL_LIMIT:
                problems.append(f"{level} at {stage_name}: {share:.1f}% over {LEVEL_LIMIT:.0f}%")

    # Flat block
    for stage in ("floorplan", options.stage):
        try:
            core, cells, macros = flat_figures(stage, masters, levels)
        except layout.LayoutError as error:
            print(f"utilization: FAIL {error}")
            sys.exit(1)
        share = 100.0 * (cells + macros) / core
        stage_names = "/".join(sorted({levels[level][stage][0] for level in layout.LEVELS}))
        lines.append(f"{'flat block':<14} {stage_names:<12} {core:>10.0f} {cells:>10.0f} {macros:>11.0f} {share:>7.1f}")
        if stage == "floorplan" and abs(share - START_TARGET) > START_TOLERANCE:
            problems.append(f"flat block starts at {share:.1f}%, target {START_TARGET:.0f}% "
                            f"+-{START_TOLERANCE:.0f}")
        if stage != "floorplan" and share > LEVEL_LIMIT:
            problems.append(f"flat block at {stage_names}: {share:.1f}% over {LEVEL_LIMIT:.0f}%")

    lines += [f"miss: {problem}" for problem in problems]
    lines.append(f"utilization: {'FAIL' if problems else 'PASS'}")
    report = "\n".join(lines)
    print(report)
    os.makedirs(os.path.dirname(options.report), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write(report + "\n")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
