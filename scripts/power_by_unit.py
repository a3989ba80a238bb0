#!/usr/bin/env python3
# Standard-cell power by unit and part

import argparse
import collections
import re
import sys

import netlist

PARTS = ("clock tree", "clock gates", "registers", "logic", "repair buffers")
REPAIR_PREFIXES = ("rebuffer", "hold", "load_slew", "remap", "split", "wire", "max_length", "input", "output")


def fail(message):
    print(f"power by unit: FAIL, {message}")
    sys.exit(1)


def part_of(name, master):
    if master.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")) or master.startswith("CKINV"):
        return "clock tree"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if re.match(r"(%s)\d" % "|".join(REPAIR_PREFIXES), name):
        return "repair buffers"
    return "logic"


# Name a unit from a hierarchical instance name, with generate indices dropped
def unit_of_name(name):
    if "." not in name:
        return None
    parts = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")]
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances", help="per-instance power table: instance, cell, internal, switching, leakage, total in W")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    print(f"power by unit: reading {args.netlist}")
    design = netlist.read(args.netlist)
    print(f"power by unit: reading {args.instances}")
    power = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.instances} has an unknown header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.instances}:{number}: unparsed line")
            try:
                power[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                fail(f"{args.instances}:{number}: unparsed line")

    # Attribute a cell without a unit of its own to the units that its outputs load, in equal shares per load pin
    weights = {}

    def unit_weights(instance):
        name = instance.name
        if name in weights:
            return weights[name]
        unit = unit_of_name(name)
        if unit is not None and not name.startswith(("clkbuf", "clkload")):
            weights[name] = {unit: 1.0}
            return weights[name]
        weights[name] = {}
        cell = design.cell(instance)
        total = collections.Counter()
        count = 0
        for pin, bits in instance.pins.items():
            if cell.pins.get(pin) != "output":
                continue
            for bit in bits:
                for load, load_pin in design.loads(bit):
                    count += 1
                    if load == "port":
                        total["ports"] += 1.0
                    else:
                        for key, share in unit_weights(load).items():
                            total[key] += share
        if count == 0:
            weights[name] = {"unloaded": 1.0}
        else:
            weights[name] = {key: share / count for key, share in total.items()}
        return weights[name]

    sys.setrecursionlimit(100000)
    table = collections.defaultdict(float)
    counts = collections.Counter()
    missing = 0
    for name, instance in design.instances.items():
        if name not in power:
            if design.cell(instance).physical_only:
                continue
            missing += 1
            continue
        master, watts = power[name]
        if master.startswith("fake"):
            table[("macros", "macros")] += watts
            continue
        part = part_of(name, master)
        counts[part] += 1
        for unit, share in unit_weights(instance).items():
            table[(unit, part)] += watts * share
    if missing:
        fail(f"{missing} netlist instances have no power in {args.instances}")
    extra = set(power) - set(design.instances)
    if any(power[name][1] > 0 for name in extra):
        fail(f"{len(extra)} instances with power are not in the netlist")

    units = sorted({unit for unit, part in table if unit != "macros"},
                   key=lambda unit: -sum(table[(unit, part)] for part in PARTS))
    lines = []
    if args.title:
        lines += [args.title, ""]
    heading = f"{'unit':16s}" + "".join(f"{part:>16s}" for part in PARTS) + f"{'total':>10s}{'share':>8s}"
    lines.append(heading)
    standard = sum(value for (unit, part), value in table.items() if unit != "macros")
    for unit in units:
        row = [table[(unit, part)] * 1e3 for part in PARTS]
        lines.append(f"{unit:16s}" + "".join(f"{value:16.3f}" for value in row)
                     + f"{sum(row):10.3f}{100 * sum(row) / (standard * 1e3):7.1f}%")
    sums = [sum(table[(unit, part)] for unit in units) * 1e3 for part in PARTS]
    lines.append(f"{'all units':16s}" + "".join(f"{value:16.3f}" for value in sums) + f"{sum(sums):10.3f}{100.0:7.1f}%")
    lines.append(f"{'cells':16s}" + "".join(f"{counts[part]:16d}" for part in PARTS))
    lines.append("")
    lines.append(f"standard cells {standard * 1e3:.3f} mW, macros {table[('macros', 'macros')] * 1e3:.3f} mW")
    # Sum the clock buffers by the gate or port that drives their tree
    def tree_root(instance):
        for _ in range(64):
            bits = instance.pins.get("A")
            if not bits:
                return instance.name
            driver = design.driver(bits[0])
            if driver is None or driver[0] == "port":
                return "clock ports"
            upstream = driver[0]
            if upstream.master.startswith("ICG") or not upstream.name.startswith(("clkbuf", "clkload")):
                return upstream.name
            instance = upstream
        fail(f"the clock tree above {instance.name} does not end")

    roots = collections.defaultdict(lambda: [0, 0.0])
    for name, instance in design.instances.items():
        if name.startswith(("clkbuf", "clkload")) and name in power:
            root = roots[tree_root(instance)]
            root[0] += 1
            root[1] += power[name][1]
    lines.append("")
    lines.append(f"{'clock buffers by the gate or port above them':60s}{'cells':>8s}{'mW':>10s}")
    ranked = sorted(roots.items(), key=lambda item: -item[1][1])
    for root, (count, watts) in ranked[:12]:
        lines.append(f"{root:60s}{count:8d}{watts * 1e3:10.3f}")
    rest = ranked[12:]
    lines.append(f"{'the other %d' % len(rest):60s}{sum(r[1][0] for r in rest):8d}{sum(r[1][1] for r in rest) * 1e3:10.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power by unit: wrote {args.out}")


if __name__ == "__main__":
    main()
