#!/usr/bin/env python3
"""Hold both levels' layouts to the size, SLVT, utilization and outline targets.

    count_cells.py --partition PLACED_DEF FINAL_DEF --top PLACED_DEF FINAL_DEF
                   [--stage LEVEL STAGE DEF]... LEF...

Each --stage adds a layout between placement and the final stage (the tree
and the route, for instance), whose SLVT share is reported and held to the
cap like the placed and final ones. Exits 0 when every target holds, 1 when one fails, 2 when the check can't run.
"""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import CheckError, Report, bbox, read_lef, statements

PARTITION_MASTER = "gbs_partition"
PARTITION_COPIES = 4
MACROS = {"partition": 24, "top": 18}
CHIP_MACROS = 114

# "About 280,000" is read as within 10%.
CHIP_INSTANCES = 280000
INSTANCE_TOLERANCE = 0.10

SLVT_LIMIT = 25.0
SLVT_SUFFIX = "_SL"

# The partitions start at 62%, with the floorplan check's band around it.
UTILIZATION = (57.0, 67.0)
OUTLINE_RATIO = (1.8, 2.2)

# Physical-only cells, which no count includes. Taps still take row area in
# the utilization, as in the floorplan check, while fillers and decaps only
# fill what is left.
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")
TAP = re.compile(r"TAPCELL")


def read_components(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError("%s has no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    components = []
    for words in statements(text, "COMPONENTS"):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        components.append((words[1], words[2], place))
    if not components:
        raise CheckError("%s has no components" % path)
    return tuple(int(value) / scale for value in die.groups()), components


def tally(path, masters):
    """Counted instances, macros, SLVT cells, partition copies and cell area of one layout."""
    die, components = read_components(path)
    figures = {"die": die, "instances": 0, "macros": 0, "slvt": 0, "copies": 0, "cell_area": 0.0, "macro_boxes": []}
    for name, master, place in components:
        if master == PARTITION_MASTER:
            figures["copies"] += 1
            continue
        if PHYSICAL_ONLY.match(master) and not TAP.match(master):
            continue
        if master not in masters:
            raise CheckError("no LEF for %s (%s)" % (master, name))
        if place is None:
            raise CheckError("%s is not placed in %s" % (name, path))
        box = bbox(masters, master, place)
        if TAP.match(master):
            figures["cell_area"] += (box[2] - box[0]) * (box[3] - box[1])
            continue
        figures["instances"] += 1
        if masters[master]["class"].startswith("BLOCK"):
            figures["macros"] += 1
            figures["macro_boxes"].append(box)
            continue
        if master.endswith(SLVT_SUFFIX):
            figures["slvt"] += 1
        figures["cell_area"] += (box[2] - box[0]) * (box[3] - box[1])
    return figures


def utilization(figures, halo):
    x0, y0, x1, y1 = figures["die"]
    taken = sum((b[2] - b[0] + 2 * halo) * (b[3] - b[1] + 2 * halo) for b in figures["macro_boxes"])
    return 100.0 * figures["cell_area"] / ((x1 - x0) * (y1 - y0) - taken)


def number(value):
    return "{:,.0f}".format(value)


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--partition", nargs=2, required=True, metavar=("PLACED", "FINAL"))
    parser.add_argument("--top", nargs=2, required=True, metavar=("PLACED", "FINAL"))
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("LEVEL", "STAGE", "DEF"))
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"))
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(arguments.lef)
        outline = (Path(arguments.flow) / "partition" / "outline.tcl").read_text()
        match = re.search(r"set macro_halo\s+([\d.]+)", outline)
        if not match:
            raise CheckError("the partition's flow sets no macro_halo")
        halo = float(match.group(1))
        levels = {}
        for level, paths in (("partition", arguments.partition), ("top", arguments.top)):
            levels[level] = {"placed": tally(paths[0], masters)}
            for stage_level, stage, path in arguments.stage:
                if stage_level not in ("partition", "top"):
                    raise CheckError("--stage names level %s, not partition or top" % stage_level)
                if stage_level == level:
                    levels[level][stage] = tally(path, masters)
            levels[level]["final"] = tally(paths[1], masters)
    except (CheckError, OSError) as error:
        print("FAIL  counts can't run: %s" % error)
        return 2

    # Instances and macros of each level and of the chip
    for level, stages in levels.items():
        placed, final = stages["placed"], stages["final"]
        print("      %-22s %s final, %s placed, %d of them macros" % (
            level + " instances", number(final["instances"]), number(placed["instances"]), final["macros"]))
        macros_held = placed["macros"] == final["macros"] == MACROS[level]
        report.item(macros_held, level + " macros", "%d placed, %d final (%d planned)" % (
            placed["macros"], final["macros"], MACROS[level]))

    copies = levels["top"]["final"]["copies"]
    report.item(copies == PARTITION_COPIES, "partition copies", "%d in the top (%d planned)" % (copies, PARTITION_COPIES))

    def chip(stage, key):
        return PARTITION_COPIES * levels["partition"][stage][key] + levels["top"][stage][key]

    low = CHIP_INSTANCES * (1 - INSTANCE_TOLERANCE)
    high = CHIP_INSTANCES * (1 + INSTANCE_TOLERANCE)
    report.item(low <= chip("final", "instances") <= high, "chip instances",
                "%s final, 4 x partition + top, against %s to %s; %s placed, before the clock trees and repair, "
                "not judged" % (number(chip("final", "instances")), number(low), number(high),
                                number(chip("placed", "instances"))))
    report.item(chip("final", "macros") == chip("placed", "macros") == CHIP_MACROS, "chip macros",
                "%d placed, %d final (%d planned)" % (chip("placed", "macros"), chip("final", "macros"), CHIP_MACROS))
    print("      %-22s fillers, taps and decaps are not counted" % "left out")

    # SLVT share of the counted instances
    shares = {}
    for level, stages in levels.items():
        shares[level] = {stage: share(figures["slvt"], figures["instances"]) for stage, figures in stages.items()}
    both = [stage for stage in levels["partition"] if stage in levels["top"]]
    shares["chip"] = {stage: share(chip(stage, "slvt"), chip(stage, "instances")) for stage in both}
    for level, values in shares.items():
        report.item(max(values.values()) <= SLVT_LIMIT, level + " SLVT",
                    "%s of instances (at most %.0f%%)" % (
                        ", ".join("%.1f%% %s" % (value, stage) for stage, value in values.items()), SLVT_LIMIT))

    # Partition utilization: judged as placed, where the flow starts it
    placed = utilization(levels["partition"]["placed"], halo)
    final = utilization(levels["partition"]["final"], halo)
    report.item(UTILIZATION[0] <= placed <= UTILIZATION[1], "partition utilization",
                "%.1f%% placed (%.0f to %.0f%%), %.1f%% final, of the core less macros and halos" % (
                    placed, UTILIZATION[0], UTILIZATION[1], final))

    # Outline of the top
    x0, y0, x1, y1 = levels["top"]["final"]["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report.item(width > height and OUTLINE_RATIO[0] <= ratio <= OUTLINE_RATIO[1], "outline",
                "%.1f x %.1f um, %.2f to 1 (%.1f to %.1f), long side %s" % (
                    width, height, ratio, OUTLINE_RATIO[0], OUTLINE_RATIO[1],
                    "east-west" if width > height else "north-south" if height > width else "none"))

    print("counts: %s" % ("PASS" if report.failures == 0 else "FAIL, %d targets missed" % report.failures))
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
