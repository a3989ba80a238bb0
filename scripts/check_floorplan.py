#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout."""

import argparse
import fnmatch
import glob
import os
import re
import sys

UTILIZATION_TOLERANCE = 4.0
PIN_CHANNEL_UM = 8.0
CENTRE_SHARE = (0.3, 0.7)
CLOCK_PIN_TOLERANCE_UM = 2.0
GROUP_CENTRE_TOLERANCE_UM = 5.0
LEGAL_ORIENTATIONS = {"N", "FN", "S", "FS"}
PINS_EAST = {"FN", "S"}

PORT_SIDES = [
    ("pkt_*", "west", {"M4", "M6"}),
    ("egr_*", "east", {"M4", "M6"}),
    ("map_*", "north", {"M5", "M7"}),
    ("cfg_*", "south", {"M5", "M7"}),
    ("scan_*", "south", {"M5", "M7"}),
    ("tap_*", "south", {"M5", "M7"}),
    ("test_mode", "south", {"M5", "M7"}),
    ("clk", "south", {"M5", "M7"}),
    ("rst_n", "south", {"M5", "M7"}),
]
MACRO_PARTS = {
    "fakeram_256x128": ["bank0", "bank1"],
    "fakeram_256x64": ["bank0", "bank1"],
    "fakeregfile_64x64": ["stack"] * 4,
    "fakeregfile_128x64": ["window_even", "window_odd"],
}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        status = "pass" if ok else "FAIL"
        print(f"{status}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    with open(path) as handle:
        lines = handle.readlines()
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            for statement in statements(body):
                parse_statement(layout, section, statement)
            section, body = None, []
            continue
        if section:
            body.append(line)
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "UNITS":
            layout["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            layout["die"] = numbers[:4]
        elif words[0] == "ROW":
            layout["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
    return layout


def parse_statement(layout, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            layout["components"][name] = (master, float(x), float(y), orient)
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        layout["pins"][name] = (
            layer.group(1) if layer else None,
            (float(place.group(1)), float(place.group(2))) if place else None,
            net.group(1) if net else name,
        )
    elif section == "NETS":
        name = statement.split()[1]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    report = Report()
    if not os.path.exists(args.def_file) or not os.path.exists(args.settings):
        report.check("inputs", False, f"missing {args.def_file} or {args.settings}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    print(f"floorplan check: reading {args.def_file}")
    settings = read_settings(args.settings)
    sizes = read_cell_sizes(args.lef_dir)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [v / dbu for v in layout["die"]]
    core_x0 = min(r[0] for r in layout["rows"]) / dbu
    core_y0 = min(r[1] for r in layout["rows"]) / dbu
    core_x1 = max(r[0] + r[2] * r[3] for r in layout["rows"]) / dbu
    core_y1 = max(r[1] for r in layout["rows"]) / dbu + sizes["TAPCELL_ASAP7_75t_R"][1]
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    print(f"floorplan check: die {die_x1:.2f} x {die_y1:.2f} um, core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um")

    # Boxes of all components
    boxes = {}
    macros = {}
    missing = set()
    for name, (master, x, y, orient) in layout["components"].items():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        boxes[name] = box
        if master in MACRO_PARTS:
            macros[name] = (master, box, orient)
    report.check("masters", not missing, f"{len(missing)} masters without a LEF size {sorted(missing)[:5]}")

    # Utilization of cells and macros over the core
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the core, target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")

    # Routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", (low, high) == ("M2", "M7"), f"signals on {low} to {high}")
    pin_layers = {p[0] for p in layout["pins"].values()}
    report.check("pin layers", pin_layers <= {"M4", "M5", "M6", "M7"}, f"ports on {sorted(pin_layers)}")

    # Macro count, names, orientation and pin edge
    counts = {}
    for master, box, orient in macros.values():
        counts[master] = counts.get(master, 0) + 1
    expected_counts = {m: len(parts) for m, parts in MACRO_PARTS.items()}
    report.check("macro count", counts == expected_counts, f"{counts}")
    centre_x = (core_x0 + core_x1) / 2
    for name, (master, box, orient) in sorted(macros.items()):
        short = unescape(name)
        known = any(part in short for part in MACRO_PARTS[master])
        pins_east = orient in PINS_EAST
        faces_centre = pins_east == ((box[0] + box[2]) / 2 < centre_x)
        report.check(f"macro {short}", orient in LEGAL_ORIENTATIONS and faces_centre and known,
                     f"{master} {orient}, pins on the {'east' if pins_east else 'west'} edge, "
                     f"at {box[0]:.2f} {box[1]:.2f}")

    # Macros inside the core, apart, and off the centre
    low_share, high_share = CENTRE_SHARE
    centre = (core_x0 + low_share * (core_x1 - core_x0), core_y0 + low_share * (core_y1 - core_y0),
              core_x0 + high_share * (core_x1 - core_x0), core_y0 + high_share * (core_y1 - core_y0))

    def overlap(a, b, gap=0.0):
        return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap

    inside = all(b[0] >= core_x0 - 1e-3 and b[1] >= core_y0 - 1e-3 and b[2] <= core_x1 + 1e-3
                 and b[3] <= core_y1 + 1e-3 for _, b, _ in macros.values())
    report.check("macros in core", inside, f"{len(macros)} macros within the core")
    in_centre = [unescape(n) for n, (_, b, _) in macros.items() if overlap(b, centre)]
    report.check("centre free", not in_centre,
                 f"no macro in ({centre[0]:.1f}, {centre[1]:.1f}) to ({centre[2]:.1f}, {centre[3]:.1f})"
                 if not in_centre else f"macros in the centre: {in_centre}")

    # Pin channels in front of every macro
    narrow = []
    for name, (master, box, orient) in macros.items():
        if orient in PINS_EAST:
            channel = (box[2], box[1], box[2] + PIN_CHANNEL_UM, box[3])
            blocked = channel[2] > core_x1 + 1e-3
        else:
            channel = (box[0] - PIN_CHANNEL_UM, box[1], box[0], box[3])
            blocked = channel[0] < core_x0 - 1e-3
        for other, (_, other_box, _) in macros.items():
            if other != name and overlap(channel, other_box, -1e-3):
                blocked = True
        if blocked:
            narrow.append(unescape(name))
    report.check("pin channels", not narrow,
                 f"at least {PIN_CHANNEL_UM:.0f} um clear in front of every macro's pins" if not narrow
                 else f"narrow channels at {narrow}")

    # Halos free of cells
    halo = float(settings["MACRO_HALO"]) - 0.01
    intruders = 0
    macro_boxes = [b for _, b, _ in macros.values()]
    for name, box in boxes.items():
        if name in macros:
            continue
        if any(overlap(box, m, halo) for m in macro_boxes):
            intruders += 1
    report.check("macro halos", intruders == 0, f"{intruders} cells within {halo + 0.01:.2f} um of a macro")

    # Port sides, layers and centring
    def side_of(x, y):
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        return min(distances, key=distances.get)

    by_side = {}
    for pattern, side, layers in PORT_SIDES:
        names = [n for n in layout["pins"] if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", n), pattern)
                 or fnmatch.fnmatchcase(n, pattern)]
        wrong = []
        for name in names:
            layer, place, _ = layout["pins"][name]
            if place is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = place[0] / dbu, place[1] / dbu
            if side_of(x, y) != side or layer not in layers:
                wrong.append(f"{name} {side_of(x, y)} {layer}")
            by_side.setdefault(side, []).append(x if side in ("north", "south") else y)
        report.check(f"ports {pattern}", names and not wrong,
                     f"{len(names)} on the {side} edge, {'/'.join(sorted(layers))}" if not wrong
                     else f"{len(wrong)} misplaced, such as {wrong[:3]}")
    unassigned = [n for n in layout["pins"] if not any(
        fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", n), p) for p, _, _ in PORT_SIDES)]
    report.check("ports assigned", not unassigned, f"{len(unassigned)} ports of no interface {unassigned[:5]}")
    for side, positions in sorted(by_side.items()):
        middle = (die_x1 / 2) if side in ("north", "south") else (die_y1 / 2)
        mean = sum(positions) / len(positions)
        report.check(f"{side} edge centred", abs(mean - middle) <= GROUP_CENTRE_TOLERANCE_UM,
                     f"ports centred at {mean:.2f}, edge middle {middle:.2f}")
    for name in ("clk", "rst_n"):
        place = layout["pins"].get(name, (None, None, None))[1]
        offset = abs(place[0] / dbu - die_x1 / 2) if place else float("inf")
        report.check(f"{name} at the south middle", offset <= CLOCK_PIN_TOLERANCE_UM,
                     f"{offset:.2f} um from the middle of the south edge")

    # Scan chains
    check_scan(report, layout, settings)

    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


def check_scan(report, layout, settings):
    components = layout["components"]
    pin_nets = {}
    loads = {}
    for net, terminals in layout["nets"].items():
        for instance, pin in terminals:
            pin_nets[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    port_net = {name: info[2] for name, info in layout["pins"].items()}

    # Clock domain of a flop, traced back through gates and buffers to a port
    def driver(net):
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            master = components.get(instance, ("",))[0]
            if (master.startswith("ICG") and pin == "GCLK") or pin == "Y":
                return instance, master
        return None, None

    port_of_net = {}
    for name, net in port_net.items():
        port_of_net[net] = name

    def clock_port(instance):
        net = pin_nets.get((instance, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net in port_of_net:
                return port_of_net[net]
            source, master = driver(net)
            if source is None:
                return None
            net = pin_nets.get((source, "CLK" if master.startswith("ICG") else "A"))
        return None

    chain_count = int(settings["SCAN_CHAINS"])
    scan_clocks = settings["SCAN_CLOCKS"].split()
    excluded = settings["SCAN_EXCLUDE"].split()
    chains = []
    problems = []
    ungated = []
    for index in range(chain_count):
        start = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        ends = {end}
        gates = 0
        while True:
            source, master = driver(end)
            if source is None or not re.match(r"(BUF|INV|HB|AND2)", master):
                break
            gates += master.startswith("AND2")
            end = pin_nets.get((source, "A"))
            ends.add(end)
        gates += any(pin == "A" and components.get(instance, ("",))[0].startswith("AND2")
                     for instance, pin in loads.get(start, []))
        if gates != 2:
            ungated.append(index)
        members = []
        net = start
        seen = set()
        while net is not None and net not in ends:
            # Repair may have put buffers between a flop and the next scan input
            scan_loads = []
            frontier = [net]
            for _ in range(8):
                following = []
                for step in frontier:
                    for instance, pin in loads.get(step, []):
                        if pin == "SI":
                            scan_loads.append(instance)
                        elif pin == "A" and re.match(r"(BUF|INV|HB|AND2)", components.get(instance, ("",))[0]):
                            following.append(pin_nets.get((instance, "Y")))
                frontier = [n for n in following if n is not None]
                if scan_loads or not frontier:
                    break
            if not scan_loads and any(n in ends for n in frontier):
                net = next(n for n in frontier if n in ends)
                continue
            if len(scan_loads) != 1 or scan_loads[0] in seen:
                problems.append(f"chain {index} breaks after {len(members)} flops")
                members = None
                break
            flop = scan_loads[0]
            seen.add(flop)
            members.append(flop)
            net = pin_nets.get((flop, "QN"))
        if members is None:
            chains.append(None)
            continue
        if net not in ends or not members:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
            chains.append(None)
            continue
        chains.append(members)

    stitched = [c for c in chains if c]
    report.check("scan chains", len(stitched) == chain_count and not problems,
                 f"{len(stitched)} of {chain_count} chains run from scan_in to scan_out"
                 + (f"; {problems[:3]}" if problems else ""))
    report.check("scan port gates", not ungated,
                 "every chain passes an AND gate at scan_in and at scan_out" if not ungated
                 else f"chains without a gate at both ends: {ungated}")
    if not stitched:
        return

    domains = {}
    mixed = []
    for index, members in enumerate(chains):
        if not members:
            continue
        clocks = {clock_port(m) for m in members}
        if len(clocks) != 1 or not clocks <= set(scan_clocks):
            mixed.append(f"chain {index} on {sorted(str(c) for c in clocks)}")
            continue
        domains.setdefault(clocks.pop(), []).append(len(members))
    report.check("one clock a chain", not mixed,
                 ", ".join(f"{clock}: {len(lengths)} chains" for clock, lengths in domains.items())
                 if not mixed else f"{mixed[:3]}")

    total = sum(len(c) for c in stitched)
    longest = max(len(c) for c in stitched)
    even = all(max(lengths) - min(lengths) <= 1 for lengths in domains.values())
    bound = 1.15 * total / chain_count
    report.check("chains balanced", even and longest <= bound,
                 f"{total} flops, longest chain {longest}, bound {bound:.0f}, "
                 + ", ".join(f"{clock} {min(l)} to {max(l)}" for clock, l in domains.items()))

    members = [unescape(m) for c in stitched for m in c]
    kept_out = [m for m in members if any(fnmatch.fnmatchcase(m, p) for p in excluded)]
    test_clock = [m for c in stitched for m in c if clock_port(m) == "tap_tck"]
    report.check("synchronisers and TAP out", not kept_out and not test_clock,
                 f"{len(kept_out)} synchroniser flops and {len(test_clock)} TAP flops in the chains")


if __name__ == "__main__":
    sys.exit(main())
