#!/usr/bin/env python3
# Super-low-Vt share

import argparse
import re
import sys
from collections import Counter

import netlist

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells that are super-low Vt")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest share in percent")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and the macros)")
    args = parser.parse_args()

    # Read the netlist
    print(f"SLVT share: reading {args.netlist}")
    try:
        design = netlist.read(args.netlist, args.lef)
        kinds = {name: design.cell(instance) for name, instance in design.instances.items()}
    except netlist.NetlistError as error:
        print(f"SLVT share: FAIL, {error}")
        return 1
    print(f"SLVT share: {len(design.instances)} instances in {design.name}")

    # Sort the instances into macros, physical-only cells and logic cells by Vt
    macros = 0
    physical = Counter()
    flavours = Counter()
    unknown = Counter()
    for name, instance in design.instances.items():
        cell = kinds[name]
        if cell.is_macro:
            macros += 1
        elif cell.physical_only:
            physical[instance.master.split("_")[0]] += 1
        else:
            match = VT_SUFFIX.search(instance.master)
            if match:
                flavours[match.group(1)] += 1
            else:
                unknown[instance.master] += 1
    if unknown:
        print(f"SLVT share: FAIL, masters without a Vt suffix: {dict(unknown)}")
        return 1
    print(f"SLVT share: {macros} macros left out")
    print(f"SLVT share: {sum(physical.values())} fill, tap and decap cells left out"
          + (": " + ", ".join(f"{kind} {count}" for kind, count in sorted(physical.items())) if physical else ""))
    total = sum(flavours.values())
    if total == 0:
        print("SLVT share: FAIL, no standard cells counted")
        return 1
    for flavour in ("L", "SL", "R", "SRAM"):
        if flavours[flavour]:
            print(f"  {flavour:5s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / total:6.2f}%")

    # Judge the share
    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT share: {flavours['SL']} of {total} standard cells are SLVT, {share:.2f}% (limit at most {args.limit:g}%)")
    print(f"SLVT share: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
