#!/usr/bin/env python3
# SRAM enables at idle

import argparse
import re
import sys

import netlist
import vcd_activity

WATCHED = ("ce_in", "we_in", "ren_in", "wen_in", "clk", "rclk", "wclk")


def read_window(log):
    figures = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"FIGURE (window_start_ns|window_end_ns) ([-0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise ValueError(f"{log} gives no idle window (FIGURE window_start_ns and window_end_ns)")
    return figures["window_start_ns"], figures["window_end_ns"]


def main():
    parser = argparse.ArgumentParser(description="No SRAM enable or clock pin toggles in the idle window")
    parser.add_argument("netlist")
    parser.add_argument("vcd", help="dump of the idle run's nets")
    parser.add_argument("log", help="log of the idle run, which gives its window")
    parser.add_argument("--scope", default="activity_harness/bench/dut")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cells and the macros)")
    args = parser.parse_args()

    # Find the macro pins
    print(f"SRAM idle: reading {args.netlist}")
    try:
        design = netlist.read(args.netlist, args.lef)
        macros = [instance for instance in design.instances.values() if design.cell(instance).is_macro]
        pins = [(macro, pin, design.canonical(macro.net(pin))) for macro in macros for pin in WATCHED if pin in macro.pins]
    except netlist.NetlistError as error:
        print(f"SRAM idle: FAIL, {error}")
        return 1
    if not macros:
        print("SRAM idle: FAIL, the netlist has no macros")
        return 1
    print(f"SRAM idle: {len(macros)} macros, {len(pins)} enable and clock pins")

    # Count their toggles inside the window
    try:
        start, end = read_window(args.log)
        print(f"SRAM idle: idle window {start:.3f} to {end:.3f} ns, from {args.log}")
        print(f"SRAM idle: reading {args.vcd}")
        signals, begin, finish = vcd_activity.read(args.vcd, args.scope, start, end)
    except (OSError, ValueError, vcd_activity.VcdError) as error:
        print(f"SRAM idle: FAIL, {error}")
        return 1
    if begin > start + 0.001 or finish < end - 0.001:
        print(f"SRAM idle: FAIL, the dump covers {begin:.3f} to {finish:.3f} ns, not the whole window")
        return 1

    # Report each macro
    toggled = 0
    missing = []
    for macro in macros:
        states = []
        for _, pin, net in (p for p in pins if p[0] is macro):
            signal = signals.get(net)
            if signal is None:
                missing.append(f"{macro.name}/{pin} ({net})")
                continue
            states.append(f"{pin} {signal.first}->{signal.value} {signal.toggles} toggles")
            toggled += signal.toggles
        print(f"  {macro.name}: " + ", ".join(states))
    if missing:
        print(f"SRAM idle: FAIL, {len(missing)} pins have no value in the dump: {missing[:4]}")
        return 1

    verdict = "PASS" if toggled == 0 else "FAIL"
    print(f"SRAM idle: {toggled} toggles on macro enables and clocks over {end - start:.1f} ns of idle (limit 0)")
    print(f"SRAM idle: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
