#!/usr/bin/env python3
# Core utilization of a layout

import argparse
import re
import sys
from collections import Counter

import netlist


def read_def(path):
    layout = {"rows": [], "components": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                statement += words
                if words[-1] == ";":
                    layout["components"].append(statement)
                    statement = []
            elif words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [float(n) for n in re.findall(r"-?\d+", line)]
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
                layout["declared"] = int(words[1])
    return layout


def main():
    parser = argparse.ArgumentParser(description="Standard-cell and macro area over the core area of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=54.0, help="utilization in percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target, in points")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and the macros)")
    args = parser.parse_args()

    # Read the layout and the cell sizes
    print(f"utilization: reading {args.def_file}")
    try:
        cells = netlist.read_lef(args.lef or netlist.default_lef_files())
        layout = read_def(args.def_file)
    except (OSError, netlist.NetlistError) as error:
        print(f"utilization: FAIL, {error}")
        return 1
    for key, what in (("dbu", "UNITS"), ("die", "DIEAREA"), ("declared", "COMPONENTS")):
        if key not in layout:
            print(f"utilization: FAIL, the DEF has no {what} section")
            return 1
    if not layout["rows"]:
        print("utilization: FAIL, the DEF has no rows, so the core is unknown")
        return 1
    if len(layout["components"]) != layout["declared"]:
        print(f"utilization: FAIL, read {len(layout['components'])} of {layout['declared']} components")
        return 1
    dbu = layout["dbu"]

    # Take the core as the box around the rows
    # Rows are cut around macros and halos, so their own area is not the core.
    boxes = []
    for row in layout["rows"]:
        try:
            site = cells.get(row[2])
            x, y = float(row[3]), float(row[4])
            count_x, count_y = int(row[7]), int(row[9])
            step_x = float(row[11])
        except (IndexError, ValueError):
            print(f"utilization: FAIL, unreadable row: {' '.join(row)}")
            return 1
        height = site.height * dbu if site and site.height else None
        if height is None:
            print(f"utilization: FAIL, no LEF size for the row site {row[2]}")
            return 1
        boxes.append((x, y, x + count_x * step_x, y + count_y * height))
    core = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    core_area = core_width * core_height
    die = layout["die"]
    print(f"utilization: die {(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um, "
          f"core {core_width:.2f} x {core_height:.2f} um = {core_area:.1f} um2 from {len(boxes)} rows")

    # Sum the areas by kind
    areas = Counter()
    counts = Counter()
    spare_groups = set()
    unplaced = 0
    missing = set()
    for words in layout["components"]:
        master = words[2]
        cell = cells.get(master)
        if cell is None or not cell.area:
            missing.add(master)
            continue
        if not any(w in ("PLACED", "FIXED", "FIRM", "COVER") for w in words):
            unplaced += 1
        kind = "macro" if cell.is_macro else "fill, tap and decap" if cell.physical_only else "standard cell"
        areas[kind] += cell.area
        counts[kind] += 1
        group = netlist.spare_group(words[1])
        if group is not None and kind == "standard cell":
            areas["spare"] += cell.area
            counts["spare"] += 1
            spare_groups.add(group)
    if missing:
        print(f"utilization: FAIL, no LEF size for {len(missing)} masters: {', '.join(sorted(missing)[:6])}")
        return 1
    for kind in ("standard cell", "macro", "fill, tap and decap"):
        print(f"  {kind:20s} {counts[kind]:7d}  {areas[kind]:10.1f} um2")
    if counts["spare"]:
        print(f"utilization: the standard cells hold {counts['spare']} spare cells with their tie cells "
              f"in {len(spare_groups)} groups, {areas['spare']:.2f} um2")
    else:
        print("utilization: no spare cells in the layout")
    if unplaced:
        print(f"utilization: note, {unplaced} components are not placed yet; their area counts")
    print("utilization: fill, tap and decap cells are left out of the used area")

    # Judge against the target
    used = areas["standard cell"] + areas["macro"]
    utilization = 100.0 * used / core_area
    with_taps = 100.0 * (used + areas["fill, tap and decap"]) / core_area
    verdict = "PASS" if abs(utilization - args.target) <= args.tolerance else "FAIL"
    print(f"utilization: {used:.1f} um2 of cells and macros over {core_area:.1f} um2 of core = {utilization:.2f}% "
          f"({with_taps:.2f}% with fill, tap and decap)")
    if counts["spare"]:
        print(f"utilization: {utilization:.2f}% with the spare cells, "
              f"{100.0 * (used - areas['spare']) / core_area:.2f}% without them; the limit applies with them")
    print(f"utilization: limit {args.target:g}% +- {args.tolerance:g} points")
    print(f"utilization: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
