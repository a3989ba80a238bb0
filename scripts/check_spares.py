#!/usr/bin/env python3
# Spare cell groups of a layout

import argparse
import math
import re
import sys
from collections import Counter

import netlist

PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
MAX_DEPTH = 64
SETTING_NAMES = ("SPARE_GROUPS", "SPARE_TIE_LOW", "SPARE_CELLS_LOWER", "SPARE_TIE_HIGH", "SPARE_CELLS_UPPER")


def read_def(path):
    """Components with their places, and nets with their pins and use, of a DEF."""
    layout = {"components": {}, "nets": {}, "uses": {}, "declared": {}}
    section = None
    statement = []
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    layout["declared"][section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                statement += words
                if words[-1] == ";":
                    add_component(layout, statement)
                    statement = []
                continue

            # Take a net's pins up to its first option, and skip its wires
            use = re.search(r"\+ USE (\w+)", line)
            if words[0] == "-":
                net = words[1].replace("\\", "")
                layout["nets"][net] = []
                collecting = True
                words = words[2:]
            if use and net:
                layout["uses"][net] = use.group(1)
            if not collecting:
                continue
            index = 0
            while index < len(words):
                if words[index] in ("+", ";"):
                    collecting = False
                    break
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    layout["nets"][net].append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
                else:
                    raise netlist.NetlistError(f"unreadable pins of net {net}: {line.strip()[:80]}")
    if "dbu" not in layout:
        raise netlist.NetlistError("the DEF has no UNITS")
    for section, table in (("COMPONENTS", "components"), ("NETS", "nets")):
        if section not in layout["declared"]:
            raise netlist.NetlistError(f"the DEF has no {section} section")
        if len(layout[table]) != layout["declared"][section]:
            raise netlist.NetlistError(f"read {len(layout[table])} of {layout['declared'][section]} {section.lower()}")
    return layout


def add_component(layout, words):
    name = words[1].replace("\\", "")
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 4 < len(words):
            place = (word, float(words[index + 2]), float(words[index + 3]))
    layout["components"][name] = (words[2], place)


def group_plan(settings):
    """Instance suffixes and masters of one group, named as the spare stage names them."""
    missing = [name for name in SETTING_NAMES if not settings.get(name)]
    if missing:
        raise netlist.NetlistError(f"the layout settings give no {', '.join(missing)}")
    masters = (settings["SPARE_TIE_LOW"].split() + settings["SPARE_CELLS_LOWER"].split()
               + settings["SPARE_TIE_HIGH"].split() + settings["SPARE_CELLS_UPPER"].split())
    plan = {}
    used = Counter()
    for master in masters:
        kind = re.sub(r"x[0-9p]+$", "", master.split("_")[0]).lower()
        plan[f"{kind}_{used[kind]}"] = master
        used[kind] += 1
    return plan, int(settings["SPARE_GROUPS"])


class Connections:
    def __init__(self, layout, cells):
        self.layout = layout
        self.cells = cells
        self.net_of = {}
        for net, pins in layout["nets"].items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net

    def direction(self, instance, pin):
        master = self.layout["components"][instance][0]
        return self.cells[master].pins.get(pin)

    def driver(self, net):
        pins = self.layout["nets"].get(net, [])
        for instance, pin in pins:
            if instance in self.layout["components"] and self.direction(instance, pin) == "output":
                return instance, pin
        ports = [(instance, pin) for instance, pin in pins if instance == "PIN"]
        return ports[0] if ports else None

    def trace_clock(self, instance):
        """The port and the clock gates on the way back from a flop's clock pin, or a reason why not."""
        net = self.net_of.get((instance, "CLK"))
        gates = []
        for _ in range(MAX_DEPTH):
            if net is None:
                return None, gates, "an open clock pin"
            driver = self.driver(net)
            if driver is None:
                return None, gates, f"net {net}, which has no driver"
            source, pin = driver
            if source == "PIN":
                return pin, gates, None
            master = self.layout["components"][source][0]
            if GATE.match(master):
                gates.append(source)
                net = self.net_of.get((source, "CLK"))
            elif PASS_THROUGH.match(master):
                net = self.net_of.get((source, "A"))
            else:
                return None, gates, f"{master} {source}/{pin}, which is no clock buffer or gate"
        return None, gates, f"a clock path deeper than {MAX_DEPTH} cells"


def check_groups(layout, cells, plan, group_count, gate, clock):
    """Faults of the groups' cells and pins, with the spare cells found."""
    faults = []
    components = layout["components"]
    spares = {name: entry for name, entry in components.items() if netlist.spare_group(name) is not None}
    wires = Connections(layout, cells)
    clock_nets = set()
    tree_marked = any(use == "CLOCK" for use in layout["uses"].values())
    if not spares:
        return ["the layout holds no spare cells"], spares, clock_nets

    # Find every cell of every group
    extra_groups = Counter()
    for name, (master, _) in sorted(spares.items()):
        group = netlist.spare_group(name)
        if group >= group_count:
            extra_groups[f"spare_g{group:02d}"] += 1
        elif name.split("_", 2)[2] not in plan:
            faults.append(f"{name} ({master}) is no cell of a planned group")
    for prefix, count in sorted(extra_groups.items()):
        faults.append(f"group {prefix} ({count} cells) is none of the {group_count} planned groups")
    for group in range(group_count):
        prefix = f"spare_g{group:02d}"
        for suffix, master in plan.items():
            name = f"{prefix}_{suffix}"
            if name not in spares:
                faults.append(f"group {prefix} lacks {name} ({master})")
            elif spares[name][0] != master:
                faults.append(f"{name} is a {spares[name][0]}, not a {master}")

    # Check the pins of every cell found
    for name, (master, _) in sorted(spares.items()):
        prefix = "_".join(name.split("_")[:2])
        tie_low = f"{prefix}_tielo"
        tie_high = f"{prefix}_tiehi"
        cell = cells[master]
        for pin, direction in sorted(cell.pins.items()):
            net = wires.net_of.get((name, pin))
            if direction == "input" and pin == "CLK":
                port, gates, reason = wires.trace_clock(name)
                if reason:
                    faults.append(f"the clock of {name} comes from {reason}")
                elif port != clock or gate not in gates:
                    faults.append(f"the clock of {name} comes from {port} through {gates or 'no gate'}, "
                                  f"not from {clock} below {gate}")
                elif tree_marked and layout["uses"].get(net) != "CLOCK":
                    faults.append(f"the clock of {name} is on {net}, which is no net of the clock tree")
                else:
                    clock_nets.add(net)
            elif direction == "input" and net != tie_low:
                faults.append(f"{name}/{pin} is on {net or 'no net'}, not on the tie-low net {tie_low}")
            elif direction == "output" and master.startswith("TIELO"):
                if net != tie_low:
                    faults.append(f"{name}/{pin} drives {net or 'no net'}, not {tie_low}")
            elif direction == "output" and master.startswith("TIEHI"):
                if net != tie_high:
                    faults.append(f"{name}/{pin} drives {net or 'no net'}, not {tie_high}")
                elif len(layout["nets"][net]) != 1:
                    faults.append(f"the tie-high net {tie_high} reaches {len(layout['nets'][net]) - 1} pins")
            elif direction == "output" and net is not None and len(layout["nets"][net]) > 1:
                faults.append(f"{name}/{pin} is not open, it drives {net}")

        # Keep each tie-low net within its group
        if master.startswith("TIELO"):
            strangers = [f"{instance}/{pin}" for instance, pin in layout["nets"].get(tie_low, [])
                         if not instance.startswith(prefix + "_")]
            if strangers:
                faults.append(f"the tie-low net {tie_low} also reaches {strangers[:4]}")
    return faults, spares, clock_nets


def group_boxes(layout, cells, spares):
    boxes = {}
    for name, (master, place) in spares.items():
        if place is None:
            continue
        group = netlist.spare_group(name)
        cell = cells[master]
        x0, y0 = place[1], place[2]
        x1 = x0 + cell.width * layout["dbu"]
        y1 = y0 + cell.height * layout["dbu"]
        box = boxes.get(group, (x0, y0, x1, y1))
        boxes[group] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return boxes


def check_layout(path, cells, plan, group_count, args):
    print(f"spares: reading {path}")
    try:
        layout = read_def(path)
    except (OSError, netlist.NetlistError) as error:
        print(f"spares: FAIL, {error}")
        return False
    dbu = layout["dbu"]
    unknown = sorted({master for master, _ in layout["components"].values() if master not in cells})
    if unknown:
        print(f"spares: FAIL, no LEF for {len(unknown)} masters: {', '.join(unknown[:6])}")
        return False

    # Check the groups and their pins
    faults, spares, clock_nets = check_groups(layout, cells, plan, group_count, args.gate, args.clock)
    groups = {netlist.spare_group(name) for name in spares}
    flops = sorted(name for name, (master, _) in spares.items() if master.startswith("DFF"))
    area = sum(cells[master].area for master, _ in spares.values())
    statuses = Counter(place[0] if place else "unplaced" for _, place in spares.values())
    print(f"spares: {len(spares)} spare cells in {len(groups)} groups, "
          + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())))
    print(f"spares: {len(spares)} cells with the tie cells take {area:.2f} um2 (limit {args.area_limit:g} um2)")
    where = "of the clock tree" if any(use == "CLOCK" for use in layout["uses"].values()) else "before the tree"
    print(f"spares: {len(flops)} spare flops clocked from {args.clock} below {args.gate}, "
          f"on {len(clock_nets)} net{'' if len(clock_nets) == 1 else 's'} {where}")
    if area > args.area_limit:
        faults.append(f"the spare cells take {area:.2f} um2, over {args.area_limit:g} um2")
    if len(groups) < args.min_groups:
        faults.append(f"{len(groups)} groups, fewer than {args.min_groups}")
    loose = sum(count for status, count in statuses.items() if status != "FIXED")
    if loose:
        faults.append(f"{loose} spare cells are not fixed in place")

    # Measure each standard cell's distance to the nearest group
    # A fix wires to a spare cell's pins, so the distance that counts is the
    # one to the nearest group's outline. The distance to the group's centre
    # is printed beside it.
    boxes = group_boxes(layout, cells, spares)
    centres = {group: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for group, box in boxes.items()}
    farthest = (0.0, None, None, None)
    farthest_centre = 0.0
    total = 0.0
    measured = 0
    skipped = 0
    for name, (master, place) in layout["components"].items():
        cell = cells[master]
        if name in spares or cell.is_macro or cell.physical_only:
            continue
        if place is None:
            skipped += 1
            continue
        x = place[1] + cell.width * dbu / 2
        y = place[2] + cell.height * dbu / 2
        distance, group = min((math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])), group)
                              for group, box in boxes.items()) if boxes else (math.inf, None)
        distance /= dbu
        centre = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) / dbu if centres else math.inf
        farthest_centre = max(farthest_centre, centre)
        total += distance
        measured += 1
        if distance > farthest[0]:
            farthest = (distance, name, (x / dbu, y / dbu), group)
    if skipped:
        faults.append(f"{skipped} standard cells have no place, so their distance is unknown")
    if not measured:
        faults.append("no standard cell to measure")
    else:
        distance, name, (x, y), group = farthest
        nearest = f"spare_g{group:02d}" if group is not None else "none"
        print(f"spares: {measured} standard cells measured to the outline of the nearest group, "
              f"mean {total / measured:.1f} um")
        print(f"spares: largest distance {distance:.1f} um (limit {args.max_distance:g} um), "
              f"{name} at {x:.1f} {y:.1f} um, nearest group {nearest}")
        print(f"spares: largest distance to the centre of the nearest group, not judged, {farthest_centre:.1f} um")
        if distance > args.max_distance:
            faults.append(f"{name} lies {distance:.1f} um from the nearest group, over {args.max_distance:g} um")

    # Judge the layout
    if faults:
        print(f"spares: {len(faults)} faults:")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
    else:
        print("spares: every group is whole, every logic input and flop D on its group's tie-low net, "
              "outputs and tie-high nets open")
    print(f"spares: {'FAIL' if faults else 'PASS'}, {path}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Spare groups of placed or routed layouts, their pins, area and reach")
    parser.add_argument("def_files", nargs="+")
    parser.add_argument("--settings", default="flow/config.mk", help="layout settings that describe a group")
    parser.add_argument("--gate", default="u_core_gate.u_cell", help="clock gate that the spare flops sit below")
    parser.add_argument("--clock", default="clk", help="clock port of the spare flops")
    parser.add_argument("--min-groups", type=int, default=32)
    parser.add_argument("--area-limit", type=float, default=45.0, help="largest area of the spare cells in um2")
    parser.add_argument("--max-distance", type=float, default=16.0,
                        help="largest distance in um from a standard cell to the outline of its nearest group")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and the macros)")
    args = parser.parse_args()

    # Read the group plan and the cell sizes
    try:
        plan, group_count = group_plan(netlist.read_settings(args.settings))
        cells = netlist.read_lef(args.lef or netlist.default_lef_files())
    except (OSError, ValueError, netlist.NetlistError) as error:
        print(f"spares: FAIL, {error}")
        return 1
    print(f"spares: {group_count} groups planned, each of " + ", ".join(f"{suffix} {master}" for suffix, master in plan.items()))

    # Check each layout
    passed = [check_layout(path, cells, plan, group_count, args) for path in args.def_files]
    print(f"spares: {sum(passed)} of {len(passed)} layouts pass")
    print(f"spares: {'PASS' if all(passed) else 'FAIL'}")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
