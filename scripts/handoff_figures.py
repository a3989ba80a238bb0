#!/usr/bin/env python3
# Hand-off figures from the built views

import argparse
import re
import sys

import netlist
from check_scan_chains import trace_chains

INTERFACES = (
    ("Packet input", ("pkt_*",)),
    ("Egress", ("egr_*",)),
    ("Map interface", ("map_*",)),
    ("Register port", ("cfg_*",)),
    ("Core clock and reset", ("clk", "rst_n")),
    ("Scan", ("test_mode", "scan_en", "scan_in*", "scan_out*")),
    ("Test access port", ("tap_*",)),
)
EDGE_TOLERANCE = 0.01
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")


class FigureError(Exception):
    pass


def matches(name, pattern):
    if pattern.endswith("*"):
        return name.startswith(pattern[:-1])
    return name == pattern


def read_abstract(path):
    """Size, pins with their shapes, and blockages of the one macro in a LEF."""
    macro = None
    size = None
    pins = {}
    supplies = {}
    blockages = {}
    section = None
    pin = None
    use = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise FigureError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise FigureError(f"{path} holds more than one macro")
                macro = words[1]
            elif key == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section, pin, use, layer = "pin", words[1], "SIGNAL", None
                pins[pin] = []
            elif key == "USE" and section == "pin":
                use = words[1]
                if use in ("POWER", "GROUND"):
                    supplies[pin] = pins.pop(pin)
            elif key == "OBS":
                section, layer = "obs", None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    (supplies if use in ("POWER", "GROUND") else pins)[pin].append((layer, box))
                elif section == "obs":
                    blockages.setdefault(layer, []).append(box)
            elif key == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif key == "END" and section == "obs":
                section = None
    if macro is None or size is None:
        raise FigureError(f"{path} holds no macro with a size")
    return macro, size, pins, supplies, blockages


def side_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if x0 <= EDGE_TOLERANCE:
        return "west", (y0 + y1) / 2
    if x1 >= width - EDGE_TOLERANCE:
        return "east", (y0 + y1) / 2
    if y0 <= EDGE_TOLERANCE:
        return "south", (x0 + x1) / 2
    if y1 >= height - EDGE_TOLERANCE:
        return "north", (x0 + x1) / 2
    return "inside", (x0 + x1) / 2


def bus_ranges(names):
    """Join runs of consecutive bits of one bus, pkt_data[0] to pkt_data[63] as pkt_data[0:63]."""
    groups = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if groups and index is not None and groups[-1][0] == base and groups[-1][2] is not None \
                and abs(index - groups[-1][2]) == 1 and (groups[-1][3] in (0, index - groups[-1][2])):
            step = index - groups[-1][2]
            groups[-1] = (base, groups[-1][1], index, step)
        else:
            groups.append((base, index, index, 0))
    text = []
    for base, first, last, _ in groups:
        if first is None:
            text.append(base)
        elif first == last:
            text.append(f"{base}[{first}]")
        else:
            text.append(f"{base}[{first}:{last}]")
    return text


def read_bumps(config):
    settings = {}
    with open(config) as handle:
        for line in handle:
            match = re.match(r"^export\s+(BUMP_\w+)\s*=\s*([0-9.]+)", line)
            if match:
                settings[match.group(1)] = float(match.group(2))
    for key in ("BUMP_PITCH", "BUMP_OFFSET", "BUMP_PAD"):
        if key not in settings:
            raise FigureError(f"{config} sets no {key}")
    return settings


def pins_report(args):
    macro, size, pins, supplies, blockages = read_abstract(args.lef)
    print(f"pins: {args.lef}, macro {macro}, {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} signal pins")

    # Place every signal pin on an edge
    placed = {}
    for name, shapes in pins.items():
        if not shapes:
            raise FigureError(f"pin {name} has no shape")
        layer, box = shapes[0]
        side, along = side_of(box, size)
        if side == "inside":
            raise FigureError(f"pin {name} is on no edge")
        placed[name] = (side, along, layer)

    # Give every pin its interface
    interface = {}
    for label, patterns in INTERFACES:
        members = [name for name in placed if any(matches(name, pattern) for pattern in patterns)]
        if not members:
            raise FigureError(f"no pin of the {label.lower()} ({', '.join(patterns)})")
        for name in members:
            interface.setdefault(name, label)
    left = sorted(set(placed) - set(interface))
    if left:
        raise FigureError(f"pins of no interface: {left[:8]}")

    # List each unbroken run of an interface's pins along its edge
    print()
    print(f"{'Interface':22s} {'Side':6s} {'Pins':>5s} {'Layers':12s} {'From (um)':>10s} {'To (um)':>9s}  Order")
    order = [label for label, _ in INTERFACES]
    rows = []
    for side in ("west", "east", "north", "south"):
        names = sorted((name for name in placed if placed[name][0] == side), key=lambda name: placed[name][1])
        for name in names:
            if rows and rows[-1][1] == side and rows[-1][0] == interface[name]:
                rows[-1][2].append(name)
            else:
                rows.append((interface[name], side, [name]))
    for label, side, names in sorted(rows, key=lambda row: (order.index(row[0]), placed[row[2][0]][1])):
        layers = []
        for name in names:
            if placed[name][2] not in layers:
                layers.append(placed[name][2])
        direction = "south to north" if side in ("west", "east") else "west to east"
        print(f"{label:22s} {side:6s} {len(names):5d} {' '.join(sorted(layers)):12s} {placed[names[0]][1]:10.3f} "
              f"{placed[names[-1]][1]:9.3f}  {direction}: {', '.join(bus_ranges(names))}")

    # Blockages by layer
    print()
    print(f"{'Blocked layer':14s} {'Shapes':>6s} {'Covered':>8s}")
    area = size[0] * size[1]
    for layer in sorted(blockages, key=lambda name: (len(name), name)):
        covered = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in blockages[layer])
        print(f"{layer:14s} {len(blockages[layer]):6d} {100.0 * min(covered, area) / area:7.1f}%")

    # Supply straps by net and layer
    print()
    print(f"{'Supply':7s} {'Layer':6s} {'Straps':>6s} {'Width':>6s} {'Pitch':>6s} {'First centre (um)':>18s}  Direction")
    for net in sorted(supplies):
        by_layer = {}
        for layer, box in supplies[net]:
            by_layer.setdefault(layer, []).append(box)
        for layer in sorted(by_layer):
            boxes = by_layer[layer]
            horizontal = sum(1 for x0, y0, x1, y1 in boxes if x1 - x0 > y1 - y0)
            vertical = len(boxes) > 2 * horizontal
            centres = sorted({round((b[0] + b[2]) / 2 if vertical else (b[1] + b[3]) / 2, 3) for b in boxes})
            widths = sorted({round(b[2] - b[0] if vertical else b[3] - b[1], 3) for b in boxes})
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            print(f"{net:7s} {layer:6s} {len(centres):6d} {'/'.join(f'{w:g}' for w in widths):>6s} "
                  f"{'/'.join(f'{p:g}' for p in pitches) or '-':>6s} {centres[0]:18.3f}  "
                  f"{'north-south' if vertical else 'east-west'}")

    # Bump lattice over the block
    if args.config:
        bumps = read_bumps(args.config)
        pitch, offset = bumps["BUMP_PITCH"], bumps["BUMP_OFFSET"]
        print()
        print(f"Bumps: {pitch:g} um pitch, {bumps['BUMP_PAD']:g} um pads, VDD and VSS alternating, at any offset; "
              f"the lattice below, whose first VDD bump is centred {offset:g} um right of and above the "
              f"lower-left corner, is the one that the straps are aligned to")
        counts = {"VDD": 0, "VSS": 0}
        rows = []
        row = 0
        while offset + row * pitch < size[1]:
            column = 0
            cells = []
            while offset + column * pitch < size[0]:
                net = "VSS" if (row + column) % 2 else "VDD"
                counts[net] += 1
                cells.append(f"{net} ({offset + column * pitch:g}, {offset + row * pitch:g})")
                column += 1
            rows.append(cells)
            row += 1
        for cells in reversed(rows):
            print("  " + "  ".join(cells))
        print(f"Bumps: {counts['VDD']} VDD and {counts['VSS']} VSS over the block")
    return 0


def clock_source(design, instance, pin):
    """The clock port that reaches a flop's clock pin through buffers, inverters and clock gates."""
    net = instance.net(pin)
    for _ in range(64):
        driver = design.driver(net)
        if driver is None:
            raise FigureError(f"net {net} has no driver")
        source, source_pin = driver
        if source == "port":
            return source_pin
        if not CLOCK_PASS.match(source.master):
            raise FigureError(f"the clock of {instance.name} comes from {source.name} ({source.master})")
        net = source.net("CLK" if source.master.startswith("ICG") else "A")
    raise FigureError(f"the clock of {instance.name} is deeper than 64 stages")


def chains_report(args):
    print(f"chains: reading {args.netlist}")
    try:
        design = netlist.read(args.netlist)
        chains, _ = trace_chains(design, args.chains)
    except netlist.NetlistError as error:
        raise FigureError(str(error))
    print()
    print(f"{'Chain':>5s} {'Flops':>6s} {'Clock':8s} {'Inverts':8s}  Input, output")
    total = 0
    for index, (flops, inversion) in enumerate(chains):
        if not flops:
            raise FigureError(f"chain {index} holds no flop")
        clocks = sorted({clock_source(design, flop, "CLK") for flop in flops})
        if len(clocks) != 1:
            raise FigureError(f"chain {index} mixes the clocks {clocks}")
        total += len(flops)
        print(f"{index:5d} {len(flops):6d} {clocks[0]:8s} {'yes' if inversion else 'no':8s}  "
              f"scan_in[{index}], scan_out[{index}]")
    longest = max(len(flops) for flops, _ in chains)
    print(f"chains: {total} scan flops on {len(chains)} chains, the longest {longest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Print the pin, supply and scan figures that chip integration needs")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="pins, blockages, supply straps and bumps from the abstract LEF")
    pins.add_argument("lef")
    pins.add_argument("--config", help="layout settings that give the bump lattice, e.g. flow/config.mk")
    chains = commands.add_parser("chains", help="scan chains of the routed netlist")
    chains.add_argument("netlist")
    chains.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()
    try:
        return pins_report(args) if args.command == "pins" else chains_report(args)
    except (FigureError, OSError, ValueError) as error:
        print(f"{args.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
