#!/usr/bin/env python3
# Power reports of the full-load, one-thread and idle runs

import argparse
import hashlib
import os
import re
import sys

from check_power_ratios import MAX_CYCLES, read_bench

RUNS = ("full_load", "one_thread", "idle")
PARTS = (
    ("clock_tree", "Clock-tree buffers and inverters"),
    ("clock_gates", "Clock gates (ICG cells)"),
    ("registers", "Registers"),
    ("combinational", "Combinational logic"),
)

# The specification's power of an active macro at 900 MHz, by port count. A
# grade at another clock scales it at the same energy per access.
MACRO_PERIOD_NS = 1.111
MACRO_POWER_MW = {
    "fakeram_256x128": 3.0,
    "fakeram_256x64": 3.0,
    "fakeregfile_64x64": 2.0,
    "fakeregfile_128x64": 2.0,
}
MACRO_PORTS = {"fakeram": "single-port", "fakeregfile": "two-port"}


class ReportError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    return sha.hexdigest()


def read_power(path, run):
    """Everything that power.tcl printed for one run."""
    found = {"split": {}, "macros": [], "reading": []}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("power: "):
                continue
            text = line[len("power: "):]
            if text.startswith("FAIL"):
                raise ReportError(f"{path}: {text}")
            if text.startswith("reading "):
                found["reading"].append(text.split(" ", 1)[1])
                continue
            match = re.match(r"corner (\S+), ([0-9.]+) V, ([-0-9.]+) C$", text)
            if match:
                found["corner"] = match.groups()
                continue
            match = re.match(r"activity of (\d+) nets on (\d+) pins over ([0-9.]+) ns$", text)
            if match:
                found["activity"] = (int(match.group(1)), int(match.group(2)), float(match.group(3)))
                continue
            match = re.match(rf"{re.escape(run)} split (\w+)\s+([0-9.eE+-]+) mW\s+(\d+) cells$", text)
            if match:
                found["split"][match.group(1)] = (float(match.group(2)), int(match.group(3)))
                continue
            match = re.match(rf"{re.escape(run)} macro (\S+) (\S+) edges per cycle ([0-9.]+) timer ([0-9.eE+-]+) mW$", text)
            if match:
                found["macros"].append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
                continue
            match = re.match(rf"{re.escape(run)} standard cells ([0-9.eE+-]+) mW, macros ([0-9.eE+-]+) mW left out", text)
            if match:
                found["cells"] = float(match.group(1))
                found["macro_timer"] = float(match.group(2))
    for key, what in (("corner", "corner"), ("activity", "activity"), ("cells", "standard-cell total")):
        if key not in found:
            raise ReportError(f"{path} gives no {what} line for {run}")
    missing = [part for part in [p for p, _ in PARTS] + ["macros"] if part not in found["split"]]
    if missing:
        raise ReportError(f"{path} gives no split for {', '.join(missing)}")
    if not found["macros"] or len(found["macros"]) != found["split"]["macros"][1]:
        raise ReportError(f"{path} gives {len(found['macros'])} macro lines for {found['split']['macros'][1]} macros")
    parts = sum(found["split"][p][0] for p, _ in PARTS)
    if abs(parts - found["cells"]) > 1e-3 * found["cells"]:
        raise ReportError(f"{path}: the parts add up to {parts:.6f} mW, the standard cells to {found['cells']:.6f} mW")
    return found


def sources(found, path):
    """The netlist and SPEF that a power log read."""
    netlist = [name for name in found["reading"] if name.endswith(".v")]
    spef = [name for name in found["reading"] if name.endswith(".spef")]
    if len(netlist) != 1 or len(spef) != 1:
        raise ReportError(f"{path} read {len(netlist)} netlists and {len(spef)} SPEF files, not one of each")
    return os.path.realpath(netlist[0]), os.path.realpath(spef[0])


def run_report(run, found, bench, period_ns, database, seed):
    window_ns = bench["window_end_ns"] - bench["window_start_ns"]
    cycles = window_ns / period_ns
    voltage_corner, voltage, temperature = found["corner"]
    nets, pins, activity_ns = found["activity"]
    lines = [
        f"Jhansi-PPE power report, {run}",
        "",
        f"Routed database   {database['name']}",
        f"Commit            {database['commit']}",
        f"Netlist           {database['netlist']}",
        f"                  sha256 {database['netlist_sha']}",
        f"SPEF              {database['spef']}",
        f"                  sha256 {database['spef_sha']}",
        f"Corner            {voltage_corner}, {float(voltage):.2f} V, {temperature} C, wires from the SPEF",
        f"Bench run         +test={run} on the routed netlist, two-state from random start {seed}",
        f"Window            {bench['window_start_ns']:.3f} to {bench['window_end_ns']:.3f} ns, "
        f"{cycles:,.0f} cycles of {period_ns} ns",
        f"Whole run         {int(bench['cycles']):,} cycles (limit under {MAX_CYCLES:,})",
        f"Activity          {nets:,} nets on {pins:,} pins over {activity_ns:.3f} ns",
        "",
        f"{'Standard cells':36s} {'mW':>10s} {'share':>7s} {'cells':>7s}",
    ]
    total = found["cells"]
    for part, label in PARTS:
        watts, count = found["split"][part]
        lines.append(f"  {label:34s} {watts:10.4f} {100.0 * watts / total:6.1f}% {count:7,d}")
    count = sum(found["split"][part][1] for part, _ in PARTS)
    lines.append(f"  {'All standard cells':34s} {total:10.4f} {100.0:6.1f}% {count:7,d}")
    lines += [
        "",
        f"{'Macros':48s} {'master':19s} {'ports':12s} {'spec mW':>8s} {'edges/cycle':>12s} {'scaled mW':>10s}",
    ]
    full = 0.0
    scaled = 0.0
    for name, master, edges, _ in found["macros"]:
        if master not in MACRO_POWER_MW:
            raise ReportError(f"macro {name} is a {master}, which has no power figure in the specification")
        figure = round(MACRO_POWER_MW[master] * MACRO_PERIOD_NS / period_ns, 2)
        ports = MACRO_PORTS[master.split("_")[0]]
        full += figure
        scaled += figure * min(edges, 1.0)
        lines.append(f"  {name:46s} {master:19s} {ports:12s} {figure:8.2f} {edges:12.4f} {figure * min(edges, 1.0):10.4f}")
    lines += [
        f"  {'Every macro active at the specification figures':99s} {full:10.4f}",
        f"  {'Scaled by clock edges per cycle (estimate)':99s} {scaled:10.4f}",
        f"  {'The macro views own placeholder tables (not used)':99s} {found['macro_timer']:10.4f}",
        "",
        f"{'Total':60s} {'mW':>10s}",
        f"  {'Standard cells':58s} {total:10.4f}",
        f"  {'Standard cells and every macro active':58s} {total + full:10.4f}",
        f"  {'Standard cells and macros scaled by clock activity':58s} {total + scaled:10.4f}",
    ]
    return lines, cycles


def main():
    parser = argparse.ArgumentParser(description="Write the power reports of the three activity runs of one routed database")
    parser.add_argument("--power", nargs=3, metavar=("FULL", "ONE", "IDLE"), required=True, help="logs of scripts/power.tcl")
    parser.add_argument("--bench", nargs=3, metavar=("FULL", "ONE", "IDLE"), required=True, help="logs of the gate-level runs")
    parser.add_argument("--netlist", required=True, help="routed netlist that every run must have read")
    parser.add_argument("--spef", required=True, help="extracted parasitics that every run must have read")
    parser.add_argument("--database", required=True, help="name of the routed database, e.g. its build folder")
    parser.add_argument("--commit", required=True, help="commit that the routed database was built from")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--seed", default="1", help="random start state of the runs")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--one-limit", type=float, default=40.0)
    args = parser.parse_args()

    # Name the database
    print(f"power reports: database {args.database}, commit {args.commit}")
    try:
        database = {
            "name": args.database,
            "commit": args.commit,
            "netlist": os.path.realpath(args.netlist),
            "spef": os.path.realpath(args.spef),
            "netlist_sha": digest(args.netlist),
            "spef_sha": digest(args.spef),
        }
    except ReportError as error:
        print(f"power reports: FAIL, {error}")
        return 1

    # Read each run and hold it to the same database
    results = {}
    try:
        for run, power_log, bench_log in zip(RUNS, args.power, args.bench):
            print(f"power reports: reading {power_log} and {bench_log}")
            found = read_power(power_log, run)
            netlist, spef = sources(found, power_log)
            if (netlist, spef) != (database["netlist"], database["spef"]):
                raise ReportError(f"{power_log} read {netlist} and {spef}, not the database's "
                                  f"{database['netlist']} and {database['spef']}")
            try:
                bench = read_bench(bench_log)
            except (OSError, ValueError) as error:
                raise ReportError(str(error))
            window_ns = bench["window_end_ns"] - bench["window_start_ns"]
            if abs(found["activity"][2] - window_ns) > 2 * args.period_ns:
                raise ReportError(f"{power_log} holds {found['activity'][2]:.3f} ns of activity, the bench window "
                                  f"{window_ns:.3f} ns")
            results[run] = (found, bench)
    except ReportError as error:
        print(f"power reports: FAIL, {error}")
        return 1

    # Write a report for each run
    os.makedirs(args.out, exist_ok=True)
    failures = []
    for run in RUNS:
        found, bench = results[run]
        try:
            lines, cycles = run_report(run, found, bench, args.period_ns, database, args.seed)
        except ReportError as error:
            print(f"power reports: FAIL, {error}")
            return 1
        if cycles >= MAX_CYCLES or bench["cycles"] >= MAX_CYCLES:
            failures.append(f"{run} runs {int(bench['cycles'])} cycles, its window {cycles:.0f}, limit under {MAX_CYCLES}")
        path = os.path.join(args.out, f"{run}.rpt")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"power reports: wrote {path}")

    # Judge the ratios on the standard cells
    full = results["full_load"][0]["cells"]
    ratios = [
        ("Idle / full load", "idle", args.idle_limit),
        ("One thread / full load", "one_thread", args.one_limit),
    ]
    lines = [
        "Jhansi-PPE power ratios",
        "",
        f"Routed database   {database['name']}",
        f"Commit            {database['commit']}",
        f"Corner            {results['full_load'][0]['corner'][0]}, standard cells only",
        "",
        f"{'Ratio':24s} {'mW':>10s} {'full load mW':>13s} {'ratio':>8s} {'limit':>10s}  result",
    ]
    for label, run, limit in ratios:
        power = results[run][0]["cells"]
        ratio = 100.0 * power / full
        result = "pass" if ratio <= limit else "FAIL"
        if result != "pass":
            failures.append(f"{label.lower()} is {ratio:.2f}%, limit at most {limit:g}%")
        lines.append(f"{label:24s} {power:10.4f} {full:13.4f} {ratio:7.2f}% {'<= ' + format(limit, 'g') + '%':>10s}  {result}")
    path = os.path.join(args.out, "ratios.rpt")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power reports: wrote {path}")
    for line in lines[-2:]:
        print(f"power reports: {line}")

    if failures:
        for failure in failures:
            print(f"power reports: FAIL, {failure}")
        return 1
    print("power reports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
