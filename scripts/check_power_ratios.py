#!/usr/bin/env python3
# Idle and one-thread power ratios

import argparse
import re
import sys

MAX_CYCLES = 50000


def read_power(path, run):
    power = None
    parasitics = "unknown"
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"power: {re.escape(run)} standard cells ([0-9.eE+-]+) mW", line)
            if match:
                power = float(match.group(1))
            if line.startswith("power: reading") and line.rstrip().endswith(".spef"):
                parasitics = "SPEF " + line.split()[-1]
            elif line.startswith("power: no SPEF"):
                parasitics = line[len("power: "):].strip()
    if power is None:
        raise ValueError(f"{path} gives no standard-cell power of {run}")
    if power <= 0.0:
        raise ValueError(f"{path} gives {power} mW for {run}")
    return power, parasitics


def read_bench(path):
    figures = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\w+) ([-0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        raise ValueError(f"{path} does not end in BENCH PASS")
    for key in ("cycles", "window_start_ns", "window_end_ns"):
        if key not in figures:
            raise ValueError(f"{path} gives no FIGURE {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and one-thread runs against full load")
    parser.add_argument("--power", nargs=3, metavar=("FULL", "ONE", "IDLE"), required=True, help="power reports")
    parser.add_argument("--bench", nargs=3, metavar=("FULL", "ONE", "IDLE"), required=True, help="logs of the gate-level runs")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--one-limit", type=float, default=40.0)
    args = parser.parse_args()

    # Read the runs
    runs = ("full_load", "one_thread", "idle")
    power = {}
    try:
        for run, report, log in zip(runs, args.power, args.bench):
            figures = read_bench(log)
            power[run], parasitics = read_power(report, run)
            print(f"power ratios: {run}: {int(figures['cycles'])} cycles, window {figures['window_start_ns']:.1f} to "
                  f"{figures['window_end_ns']:.1f} ns, {power[run]:.4f} mW of standard cells ({parasitics})")
            if figures["cycles"] >= MAX_CYCLES:
                print(f"power ratios: FAIL, {run} took {int(figures['cycles'])} cycles, limit under {MAX_CYCLES}")
                return 1
    except (OSError, ValueError) as error:
        print(f"power ratios: FAIL, {error}")
        return 1

    # Judge the ratios
    idle = 100.0 * power["idle"] / power["full_load"]
    one = 100.0 * power["one_thread"] / power["full_load"]
    verdict = "PASS" if idle <= args.idle_limit and one <= args.one_limit else "FAIL"
    print(f"power ratios: idle / full load {idle:.2f}% (limit at most {args.idle_limit:g}%)")
    print(f"power ratios: one thread / full load {one:.2f}% (limit at most {args.one_limit:g}%)")
    print("power ratios: macros left out, typical corner")
    print(f"power ratios: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
