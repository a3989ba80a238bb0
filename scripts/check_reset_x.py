#!/usr/bin/env python3
# Control outputs after a four-state reset

import argparse
import re
import sys

import netlist

CONTROL = re.compile(r"(valid|ready|ack|first|last|tdo)$")


def main():
    parser = argparse.ArgumentParser(description="Judge the four-state reset simulation of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("log", help="output of the reset simulation")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and the macros)")
    args = parser.parse_args()

    # List the control outputs of the netlist
    print(f"reset: reading {args.netlist}")
    try:
        design = netlist.read(args.netlist, args.lef)
    except netlist.NetlistError as error:
        print(f"reset: FAIL, {error}")
        return 1
    controls = sorted(name for name, kind in design.ports.items() if kind == "output" and CONTROL.search(name))
    print(f"reset: {len(controls)} control outputs: {' '.join(controls)}")
    if not controls:
        print("reset: FAIL, no control output found")
        return 1

    # Read the simulation
    print(f"reset: reading {args.log}")
    watched = set()
    results = {}
    done = False
    try:
        with open(args.log) as handle:
            for line in handle:
                if not line.startswith("XRESET "):
                    continue
                text = line.strip()
                if match := re.match(r"XRESET watch (\w+)$", text):
                    watched.add(match.group(1))
                elif match := re.match(r"XRESET (\w+) known in (\d+) checks$", text):
                    results[match.group(1)] = (0, int(match.group(2)), None)
                elif match := re.match(r"XRESET (\w+) unknown in (\d+) of (\d+) checks, first at (\d+) ps$", text):
                    results[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
                elif re.match(r"XRESET (released at|checking from) [0-9.]+ ns$", text):
                    print(f"reset: {text[7:]}")
                elif re.match(r"XRESET done at [0-9.]+ ns$", text):
                    done = True
                else:
                    print(f"reset: FAIL, unparsed line: {text}")
                    return 1
    except OSError as error:
        print(f"reset: FAIL, {error}")
        return 1
    if not done:
        print("reset: FAIL, the simulation did not reach its end")
        return 1
    unwatched = [name for name in controls if name not in watched or name not in results]
    if unwatched:
        print(f"reset: FAIL, the simulation does not watch {' '.join(unwatched)}")
        return 1

    # Judge each output
    failed = 0
    for name in controls:
        bad, checks, first = results[name]
        if checks == 0:
            print(f"reset: FAIL, {name} was never checked")
            return 1
        if bad:
            failed += 1
            print(f"  {name:14s} unknown in {bad} of {checks} cycles, first at {first / 1000.0:.3f} ns")
        else:
            print(f"  {name:14s} known in all {checks} cycles")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"reset: {len(controls) - failed} of {len(controls)} control outputs known after reset (limit: all)")
    print(f"reset: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
