#!/usr/bin/env python3
# Flops behind the core clock gate

import argparse
import fnmatch
import re
import sys
from collections import Counter

import netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
MAX_DEPTH = 64


def trace_clock(design, flop):
    """Return the clock port and the clock gates met on the way back from a flop's clock pin."""
    net = flop.net("CLK")
    if net is None:
        raise netlist.NetlistError(f"flop {flop.name} ({flop.master}) has no CLK connection")
    gates = []
    for _ in range(MAX_DEPTH):
        driver = design.driver(net)
        if driver is None:
            raise netlist.NetlistError(f"clock net {net} of flop {flop.name} has no driver")
        source, pin = driver
        if source == "port":
            return pin, gates
        if GATE.match(source.master):
            gates.append(source.name)
            net = source.net("CLK")
        elif PASS_THROUGH.match(source.master):
            net = source.net("A")
        else:
            raise netlist.NetlistError(
                f"clock of flop {flop.name} passes {source.master} {source.name}/{pin}, which the trace can't follow")
    raise netlist.NetlistError(f"clock of flop {flop.name} is deeper than {MAX_DEPTH} cells")


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock passes the core root gate")
    parser.add_argument("netlist")
    parser.add_argument("--gate", default="*u_core_gate*", help="instance name pattern of the core root gate")
    parser.add_argument("--limit", type=float, default=92.0, help="least share in percent")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and the macros)")
    args = parser.parse_args()

    # Read the netlist
    print(f"clock gating: reading {args.netlist}")
    try:
        design = netlist.read(args.netlist, args.lef)
    except netlist.NetlistError as error:
        print(f"clock gating: FAIL, {error}")
        return 1
    print(f"clock gating: {len(design.instances)} instances in {design.name}")

    # Find the core gate
    core_gates = {name for name, instance in design.instances.items()
                  if GATE.match(instance.master) and fnmatch.fnmatchcase(name, args.gate)}
    if not core_gates:
        print(f"clock gating: FAIL, no clock gate cell matches {args.gate}")
        return 1
    print(f"clock gating: core gate {', '.join(sorted(core_gates))}")

    # Trace every flop's clock
    flops = [instance for instance in design.instances.values() if FLOP.match(instance.master)]
    if not flops:
        print("clock gating: FAIL, the netlist has no flops")
        return 1
    masters = Counter(flop.master for flop in flops)
    print(f"clock gating: {len(flops)} flops of {len(masters)} masters: "
          + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    roots = Counter()
    depths = Counter()
    behind = 0
    spare_depths = Counter()
    spares_astray = []
    try:
        for flop in flops:
            port, gates = trace_clock(design, flop)
            root = gates[-1] if gates else "no gate"
            roots[f"{port} / {root}"] += 1
            depths[len(gates)] += 1
            if core_gates.intersection(gates):
                behind += 1
            if netlist.spare_group(flop.name) is not None:
                spare_depths[len(gates)] += 1
                if not core_gates.intersection(gates):
                    spares_astray.append(f"{flop.name} on {port} / {root}")
    except netlist.NetlistError as error:
        print(f"clock gating: FAIL, {error}")
        return 1

    # Report the split by clock port and root gate
    print("clock gating: flops by clock port and root gate")
    for root, count in sorted(roots.items()):
        print(f"  {count:7d}  {root}")
    print("clock gating: flops by number of gates on the clock path: "
          + ", ".join(f"{depth}: {depths[depth]}" for depth in sorted(depths)))

    # Count the layout's spare flops as they are
    # They hang on the core clock's tree below the core gate with no leaf gate
    # of their own, so they count as flops behind the gate.
    spares = sum(spare_depths.values())
    if spares:
        print(f"clock gating: {spares} spare flops of the layout, by number of gates on the clock path: "
              + ", ".join(f"{depth}: {spare_depths[depth]}" for depth in sorted(spare_depths)))
    else:
        print("clock gating: no spare flops in the netlist")
    if spares_astray:
        print(f"clock gating: {len(spares_astray)} spare flops are not below the core gate, "
              f"the first: {spares_astray[:4]}")

    # Judge the share
    share = 100.0 * behind / len(flops)
    verdict = "PASS" if share >= args.limit and not spares_astray else "FAIL"
    if spares:
        spares_behind = spares - len(spares_astray)
        print(f"clock gating: the share counts the {spares} spare flops as they are, "
              f"{spares_behind} behind the core gate; without them {behind - spares_behind} of {len(flops) - spares}, "
              f"{100.0 * (behind - spares_behind) / (len(flops) - spares):.2f}%")
    print(f"clock gating: {behind} of {len(flops)} flops behind the core gate, {share:.2f}% (limit at least {args.limit:g}%)")
    print(f"clock gating: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
