#!/usr/bin/env python3
# Scan chain shift check

import argparse
import fnmatch
import re
import sys

import netlist
from check_clock_gating import FLOP, trace_clock

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PORT_GATE = re.compile(r"^scan_(in|out)_gate_\d+$")
MIN_COMPARED = 64


def next_stage(design, net, chain):
    """Follow a net through buffers, inverters and the stitch's port gates to the one scan input or output it feeds."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink, pin in design.loads(net):
            if sink == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
            elif SCAN_FLOP.match(sink.master) and pin == "SI":
                found.append((sink, pin, inversions))
            elif BUFFER.match(sink.master):
                frontier.append((sink.net("Y"), inversions))
            elif INVERTER.match(sink.master):
                frontier.append((sink.net("Y"), inversions + 1))
            elif PORT_GATE.match(sink.name):
                frontier.append((sink.net("Y"), inversions))
    if len(found) != 1:
        names = [f"{s if s == 'port' else s.name}/{p}" for s, p, _ in found]
        raise netlist.NetlistError(f"chain {chain}: net {net} reaches {len(found)} scan inputs or outputs {names[:4]}")
    return found[0]


def trace_chains(design, count):
    chains = []
    chained = set()
    for index in range(count):
        port = f"scan_in[{index}]"
        if design.driver(port) is None:
            raise netlist.NetlistError(f"the netlist has no input {port}")
        stage, pin, inversions = next_stage(design, port, index)
        flops = []
        while stage != "port":
            if stage.name in chained:
                raise netlist.NetlistError(f"chain {index} runs into {stage.name} a second time")
            chained.add(stage.name)
            flops.append(stage)
            inversions += 1
            stage, pin, more = next_stage(design, stage.net("QN"), index)
            inversions += more
        if pin != f"scan_out[{index}]":
            raise netlist.NetlistError(f"chain {index} ends at {pin}, not scan_out[{index}]")
        chains.append((flops, inversions % 2))
    return chains, chained


def spare_flop_fault(design, flop):
    """What keeps a flop named as a spare from being one of the layout's spare flops, or None."""
    prefix = "_".join(flop.name.split("_")[:2])
    if SCAN_FLOP.match(flop.master):
        return f"{flop.master} is a scan flop"
    driver = design.driver(flop.net("D")) if flop.net("D") else None
    if (driver is None or driver[0] == "port" or not driver[0].master.startswith("TIELO")
            or not driver[0].name.startswith(prefix + "_")):
        return f"D is not on the tie-low cell of {prefix}"
    output = flop.net("QN")
    if output is not None and design.loads(output):
        return f"QN drives {len(design.loads(output))} pins"
    return None


def sort_unchained(design, chained, settings):
    """Give every flop outside the chains its reason, and list those that have none."""
    scan_clocks = settings.get("SCAN_CLOCKS", "").split()
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    if not scan_clocks or not excluded:
        raise netlist.NetlistError("the layout settings give no SCAN_CLOCKS or SCAN_EXCLUDE")
    reasons = {}
    strays = []
    for name, flop in sorted(design.instances.items()):
        if not FLOP.match(flop.master) or name in chained:
            continue
        if netlist.spare_group(name) is not None:
            fault = spare_flop_fault(design, flop)
            if fault:
                strays.append(f"{name}: named as a spare, but {fault}")
                continue
            reason = "spare flops of the layout, D tied low, Q open, kept out of the chains by the layout"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded):
            reason = "synchroniser and reset synchroniser flops, kept out by the stitch's SCAN_EXCLUDE"
        else:
            port, _ = trace_clock(design, flop)
            if port in scan_clocks:
                strays.append(f"{name}: {flop.master} on {port}")
                continue
            reason = f"flops of the test clock {port}, which no chain shifts"
        reasons.setdefault(reason, []).append(name)
    return reasons, strays


def read_shift_log(path, count):
    rows = []
    done = False
    with open(path) as handle:
        for line in handle:
            if not line.startswith("SCAN "):
                continue
            words = line.split()
            if words[1] == "done":
                done = True
            elif words[1] == "shifting":
                continue
            elif len(words) == 4 and words[1].isdigit() and len(words[2]) == count and len(words[3]) == count:
                rows.append((words[2][::-1].lower(), words[3][::-1].lower()))
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    if not done:
        raise ValueError(f"{path} does not end with 'SCAN done'; the simulation stopped early")
    return rows


def measure(rows, chain, longest):
    """The delay and inversion at which the chain's output repeats its input, with the count of bits compared."""
    inputs = [row[0][chain] for row in rows]
    outputs = [row[1][chain] for row in rows]
    for delay in range(1, min(longest, len(rows) - MIN_COMPARED) + 1):
        for inversion in (0, 1):
            compared = 0
            good = True
            for k in range(delay, len(rows)):
                expected = inputs[k - delay]
                if inversion:
                    expected = {"0": "1", "1": "0"}.get(expected, "x")
                if outputs[k] != expected:
                    good = False
                    break
                compared += 1
            if good and compared >= MIN_COMPARED:
                return delay, inversion, compared
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and judge a shift simulation of them")
    parser.add_argument("netlist")
    parser.add_argument("log", help="output of the shift simulation")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and the macros)")
    parser.add_argument("--settings", default="flow/config.mk", help="layout settings with the stitch's exclusions")
    args = parser.parse_args()

    # Trace the chains
    print(f"scan: reading {args.netlist}")
    try:
        settings = netlist.read_settings(args.settings)
        design = netlist.read(args.netlist, args.lef)
        chains, chained = trace_chains(design, args.chains)
    except netlist.NetlistError as error:
        print(f"scan: FAIL, {error}")
        return 1
    scan_flops = [name for name, instance in design.instances.items() if SCAN_FLOP.match(instance.master)]
    loose = sorted(set(scan_flops) - chained)
    print(f"scan: {len(scan_flops)} scan flops, {len(chained)} on {args.chains} chains")
    if loose:
        print(f"scan: FAIL, {len(loose)} scan flops are on no chain, the first: {loose[:4]}")
        return 1

    # List the other flops with the reason that they are outside the chains
    try:
        reasons, strays = sort_unchained(design, chained, settings)
    except netlist.NetlistError as error:
        print(f"scan: FAIL, {error}")
        return 1
    chained_spares = sorted(name for name in chained if netlist.spare_group(name) is not None)
    print(f"scan: {sum(len(names) for names in reasons.values()) + len(strays)} flops outside the chains")
    for reason, names in sorted(reasons.items(), key=lambda item: -len(item[1])):
        shown = ", ".join(names[:3]) + (f" ... {names[-1]}" if len(names) > 3 else "")
        print(f"  {len(names):5d}  {reason}: {shown}")
    if strays:
        print(f"scan: {len(strays)} flops are outside the chains with no reason to be:")
        for stray in strays[:10]:
            print(f"         {stray}")
    if chained_spares:
        print(f"scan: {len(chained_spares)} spare flops are on a chain, the first: {chained_spares[:4]}")
    misplaced = len(strays) + len(chained_spares)

    # Read the shift
    print(f"scan: reading {args.log}")
    try:
        rows = read_shift_log(args.log, args.chains)
    except (OSError, ValueError) as error:
        print(f"scan: FAIL, {error}")
        return 1
    longest = max(len(flops) for flops, _ in chains)
    print(f"scan: {len(rows)} shift cycles, longest traced chain {longest} flops")
    if len(rows) < longest + MIN_COMPARED:
        print(f"scan: FAIL, {len(rows)} cycles can't flush a chain of {longest} and compare {MIN_COMPARED} bits")
        return 1

    # Compare each chain's output with its input
    failed = 0
    print("  chain  flops  inverts  shifted  compared  result")
    for index, (flops, inversion) in enumerate(chains):
        found = measure(rows, index, len(rows))
        if found is None:
            result = "FAIL, output never repeats the input"
            shifted = "-"
            compared = "-"
        else:
            delay, measured_inversion, compared = found
            shifted = str(delay)
            ok = delay == len(flops) and measured_inversion == inversion
            result = "pass" if ok else f"FAIL, traced {len(flops)} flops inverting {inversion}"
        if not result.startswith("pass"):
            failed += 1
        print(f"  {index:5d}  {len(flops):5d}  {'yes' if inversion else 'no':>7s}  {shifted:>7s}  {compared!s:>8s}  {result}")

    verdict = "PASS" if failed == 0 and misplaced == 0 else "FAIL"
    print(f"scan: {args.chains - failed} of {args.chains} chains shift their pattern through (limit: all)")
    if misplaced:
        print(f"scan: {misplaced} flops left out of the chains, or spares put in, against the layout's rules (limit: none)")
    print(f"scan: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
