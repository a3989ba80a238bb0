#!/usr/bin/env python3
# Wrap census table

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"COVER wrap (\S+) at=(\S+) reached=(\d+) max=(\d+)(?: (\w+)=(\d+))?\s*$")
DESCRIBE = re.compile(r'describe\(\w+, "([^"]+)"')


def registers(monitor):
    names = DESCRIBE.findall(Path(monitor).read_text())
    if not names:
        raise ValueError(f"{monitor} names no register")
    return names


def read_log(path):
    lines = {}
    passed = False
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if text.startswith("COVER wrap"):
            match = LINE.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
            name, point, reached, peak, other_name, other = match.groups()
            lines[name] = (point, int(reached), int(peak), other_name, None if other is None else int(other))
        elif text.startswith("BENCH"):
            passed = text.strip() == "BENCH PASS"
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description="Table of the wrap census lines of each run")
    parser.add_argument("monitor", help="monitor source, which names the registers")
    parser.add_argument("logs", nargs="+", help="run logs, named after their runs")
    args = parser.parse_args()

    # Read every log, and fail on a run that did not pass or a line that is missing
    failures = []
    try:
        names = registers(args.monitor)
        runs = {}
        for log in args.logs:
            run = Path(log).stem
            lines, passed = read_log(log)
            if not passed:
                failures.append(f"{run}: no BENCH PASS")
            for name in names:
                if name not in lines:
                    failures.append(f"{run}: no COVER line for {name}")
            runs[run] = lines
    except (OSError, ValueError) as error:
        print(f"wrap census: FAIL, {error}")
        return 1

    # Print the events at each point, run by run, then the further counts
    width = max(len(name) for name in names)
    columns = [max(len(run), 5) for run in runs]
    print(f"wrap census: events at the wrap or saturation point, {len(runs)} runs")
    print(f"{'register':<{width}} {'at':<12} " + " ".join(f"{run:>{c}}" for run, c in zip(runs, columns)) + "    max")
    for name in names:
        cells = []
        point = ""
        peak = 0
        for (run, lines), column in zip(runs.items(), columns):
            if name in lines:
                point, reached, largest, _, _ = lines[name]
                peak = max(peak, largest)
                cells.append(f"{reached:>{column}}")
            else:
                cells.append(f"{'-':>{column}}")
        print(f"{name:<{width}} {point:<12} " + " ".join(cells) + f" {peak:>6}")
    print()
    print("wrap census: further counts")
    print(f"{'register and count':<{width + 13}}" + " ".join(f"{run:>{c}}" for run, c in zip(runs, columns)))
    for name in names:
        other_name = None
        cells = []
        for (run, lines), column in zip(runs.items(), columns):
            if name in lines and lines[name][3]:
                other_name = lines[name][3]
                cells.append(f"{lines[name][4]:>{column}}")
            else:
                cells.append(f"{'-':>{column}}")
        if other_name:
            label = f"{name} {other_name}"
            print(f"{label:<{width + 13}}" + " ".join(cells))

    for failure in failures:
        print(f"wrap census: FAIL, {failure}")
    if failures:
        return 1
    print(f"wrap census: PASS, {len(names)} registers in each of {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
