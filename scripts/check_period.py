#!/usr/bin/env python3
# Clock period of a build stage

import argparse
import re
import sys

TIME_UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1000000.0}
SET_UNITS = re.compile(r"^\s*set_units\b.*-time\s+\{?([0-9.]*)\s*(fs|ps|ns|us)\}?")
CREATE_CLOCK = re.compile(r"^\s*create_clock\b")
CLOCK_NAME = re.compile(r"-name\s+\{?([^\s{}]+)\}?")
CLOCK_PERIOD = re.compile(r"-period\s+\{?([-+0-9.eE]+)\}?")
PORT_NAME = re.compile(r"get_ports\s+\{?([^\s{}\]]+)\}?")

# Allow for the digits that a constraints writer rounds to
TOLERANCE_PS = 0.001


class PeriodError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, errors="replace") as file:
            return file.read().splitlines()
    except OSError as error:
        raise PeriodError(f"cannot read {path}: {error.strerror}")


def compile_line(pattern):
    try:
        line = re.compile(pattern)
    except re.error as error:
        raise PeriodError(f"the line pattern does not compile: {error}")
    if line.groups != 1:
        raise PeriodError(f"the line pattern must capture the period alone, it has {line.groups} groups")
    return line


def log_periods(path, pattern):
    """Return (line number, text, period in ps) for each line of the log that the pattern matches."""
    line = compile_line(pattern)
    found = []
    for number, text in enumerate(read_lines(path), 1):
        match = line.search(text)
        if not match:
            continue
        try:
            found.append((number, match.group(0), float(match.group(1))))
        except ValueError:
            raise PeriodError(f"{path}:{number}: unparsed period {match.group(1)!r}")
    if not found:
        raise PeriodError(f"{path} has no line that matches '{pattern}'")
    return found


def sdc_periods(path, clock, default_unit):
    """Return (line number, text, period in ps) for each create_clock of the clock."""
    unit, unit_source = TIME_UNITS_PS[default_unit], f"{default_unit}, the unit given, since the file sets none"
    found = []
    for number, text in enumerate(read_lines(path), 1):
        units = SET_UNITS.match(text)
        if units:
            scale = float(units.group(1)) if units.group(1) else 1.0
            unit = scale * TIME_UNITS_PS[units.group(2)]
            unit_source = f"{units.group(1)}{units.group(2)}, from line {number}"
            continue
        if not CREATE_CLOCK.match(text):
            continue
        name = CLOCK_NAME.search(text) or PORT_NAME.search(text)
        if not name:
            raise PeriodError(f"{path}:{number}: unparsed clock name in {text.strip()!r}")
        if name.group(1) != clock:
            continue
        period = CLOCK_PERIOD.search(text)
        if not period:
            raise PeriodError(f"{path}:{number}: no -period in {text.strip()!r}")
        try:
            value = float(period.group(1))
        except ValueError:
            raise PeriodError(f"{path}:{number}: unparsed period {period.group(1)!r}")
        found.append((number, f"{text.strip()}, in {unit_source}", value * unit))
    if not found:
        raise PeriodError(f"{path} has no create_clock for {clock}")
    if len(found) > 1:
        raise PeriodError(f"{path} creates {clock} {len(found)} times, on lines {', '.join(str(f[0]) for f in found)}")
    return found


def judge(path, found, period_ps):
    failed = False
    for number, text, value in found:
        print(f"period check: {path}:{number}: {text}")
        if abs(value - period_ps) > TOLERANCE_PS:
            print(f"period check: FAIL, {path}:{number} names {value:g} ps, not the grade's {period_ps:g} ps")
            failed = True
    if failed:
        return 1
    print(f"period check: PASS, {path} names {period_ps:g} ps, the grade's period")
    return 0


def plant(path, pattern, period_ps, out):
    """Write a copy of the log with another period in each matching line, or without those lines."""
    line = compile_line(pattern)
    planted = 0
    lines = []
    for text in read_lines(path):
        match = line.search(text)
        if match:
            planted += 1
            if period_ps is None:
                continue
            text = text[:match.start(1)] + f"{period_ps:g}" + text[match.end(1):]
        lines.append(text)
    if not planted:
        raise PeriodError(f"{path} has no line that matches '{pattern}', so nothing was planted")
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    if period_ps is None:
        print(f"period check: left {planted} period line(s) of {path} out of {out}")
    else:
        print(f"period check: planted {period_ps:g} ps in {planted} line(s) of {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the clock period that a stage ran at with the grade's")
    commands = parser.add_subparsers(dest="command", required=True)
    log = commands.add_parser("log", help="a log line that names the period in ps")
    log.add_argument("path")
    log.add_argument("--line", required=True, help="regular expression whose one group is the period in ps")
    log.add_argument("--period-ps", type=float, required=True, help="the grade's period")
    sdc = commands.add_parser("sdc", help="the create_clock of one clock in written constraints")
    sdc.add_argument("path")
    sdc.add_argument("--clock", required=True)
    sdc.add_argument("--unit", required=True, choices=sorted(TIME_UNITS_PS), help="time unit where the file sets none")
    sdc.add_argument("--period-ps", type=float, required=True, help="the grade's period")
    planter = commands.add_parser("plant", help="copy a log with another period in its period lines, or without them")
    planter.add_argument("path")
    planter.add_argument("--line", required=True, help="regular expression whose one group is the period in ps")
    what = planter.add_mutually_exclusive_group(required=True)
    what.add_argument("--period-ps", type=float, help="the period to plant")
    what.add_argument("--drop", action="store_true", help="leave the period lines out")
    planter.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "plant":
            return plant(args.path, args.line, args.period_ps, args.out)
        print(f"period check: reading {args.path} for {args.period_ps:g} ps")
        if args.command == "log":
            found = log_periods(args.path, args.line)
        else:
            found = sdc_periods(args.path, args.clock, args.unit)
        return judge(args.path, found, args.period_ps)
    except PeriodError as error:
        print(f"period check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
