#!/usr/bin/env python3
# Classes of the worst setup paths

import argparse
import re
import sys

PATH_ROW = re.compile(r"^path\s+(\d+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(\d+)\s+(\S+)\s+(\S+)$")
ENDPOINT_ROW = re.compile(r"^endpoint\s+(-?\d+(?:\.\d+)?)\s+(\S+)\s+(\S+)$")
SUMMARY_ROW = re.compile(r"^summary endpoints (\d+) below_ps (-?\d+(?:\.\d+)?) count (\d+) paths (\d+)$")
INDEX = re.compile(r"\[\d+\]")

BYPASS_LOOP = "Operand bypass to the M-stage lane data (bypass loop)"
BYPASS_CORE = "Operand bypass to the core registers"
MULDIV = "Multiply/divide iteration"
FETCH_OPERAND = "Bundle fetch to the operand muxes"
MAP_OPERAND = "Map response into the operand muxes"
FETCH_SCHEDULER = "Fetch to the scheduler, and operand to fetch and scheduler"
PORTS = "Port paths, inputs and outputs"

# The core registers are the counters and controls of the core register block,
# not the register files (g_regfile)
CORE_REGISTERS = "u_core_regs"


class TableError(Exception):
    pass


def split_point(point):
    """Return the unit and the register of a path's start or end."""
    if "/" not in point:
        return "ports", point
    parts = point.rsplit("/", 1)[0].split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return INDEX.sub("", parts[1]), ".".join(parts[2:])
    if len(parts) > 1:
        return INDEX.sub("", parts[0]), ".".join(parts[1:])
    return "top level", parts[0]


def classify(start, end):
    start_unit, start_register = split_point(start)
    end_unit, end_register = split_point(end)
    bypass = start_unit == "u_operand" and start_register.startswith("bypass")
    if "ports" in (start_unit, end_unit):
        return PORTS
    if bypass and end_unit == "u_writeback" and end_register.startswith("m_lane_data"):
        return BYPASS_LOOP
    if bypass and end_unit == CORE_REGISTERS:
        return BYPASS_CORE
    if start_unit == "u_muldiv" and end_unit == "u_muldiv":
        return MULDIV
    if start_unit == "u_fetch" and end_unit == "u_operand":
        return FETCH_OPERAND
    if start_unit == "u_map_if" and end_unit == "u_operand":
        return MAP_OPERAND
    if (start_unit, end_unit) in {("u_fetch", "u_scheduler"), ("u_operand", "u_fetch"), ("u_operand", "u_scheduler")}:
        return FETCH_SCHEDULER
    return f"{start_unit} to {end_unit}"


def read_table(file_name):
    """Read the worst-path table, every line of it."""
    paths = []
    endpoints = []
    summary = None
    header = []
    try:
        with open(file_name) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {file_name}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        where = f"{file_name}:{number}"
        if not line.strip():
            continue
        if line.startswith("#"):
            if not paths and not endpoints:
                header.append(line[1:].strip())
            continue
        if summary is not None:
            raise TableError(f"{where}: a line after the summary: {line!r}")
        match = PATH_ROW.match(line)
        if match:
            rank, slack, arrival, depth, start, end = match.groups()
            if endpoints:
                raise TableError(f"{where}: a path after the endpoint list: {line!r}")
            if int(rank) != len(paths) + 1:
                raise TableError(f"{where}: rank {rank} out of order")
            if paths and float(slack) < paths[-1]["slack"]:
                raise TableError(f"{where}: slack {slack} below the one before")
            paths.append({"rank": int(rank), "slack": float(slack), "arrival": float(arrival),
                          "depth": int(depth), "start": start, "end": end})
            continue
        match = ENDPOINT_ROW.match(line)
        if match:
            slack, start, end = match.groups()
            endpoints.append({"slack": float(slack), "start": start, "end": end})
            continue
        match = SUMMARY_ROW.match(line)
        if match:
            summary = {"endpoints": int(match.group(1)), "below_ps": float(match.group(2)),
                       "count": int(match.group(3)), "paths": int(match.group(4))}
            continue
        raise TableError(f"{where}: unparsed line: {line!r}")

    # Check the rows against the summary
    if summary is None:
        raise TableError(f"{file_name}: no summary line")
    if not paths:
        raise TableError(f"{file_name}: no paths")
    if summary["paths"] != len(paths):
        raise TableError(f"{file_name}: the summary gives {summary['paths']} paths, the table has {len(paths)}")
    if summary["count"] != len(endpoints):
        raise TableError(f"{file_name}: the summary gives {summary['count']} endpoints below "
                         f"{summary['below_ps']:g} ps, the list has {len(endpoints)}")
    # A slack just below the threshold prints as the threshold at one decimal
    late = [row for row in endpoints if row["slack"] > summary["below_ps"]]
    if late:
        raise TableError(f"{file_name}: an endpoint at {late[0]['slack']} ps in the list below {summary['below_ps']:g} ps")
    return header, paths, endpoints, summary


def simple_table(headings, rows, align):
    """Lay out a reStructuredText simple table."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(heading)] + [len(row[column]) for row in cells]) for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        text = [value.rjust(width) if side == ">" else value.ljust(width)
                for value, width, side in zip(values, widths, align)]
        return "  ".join(text).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in cells] + [rule]


def class_summary(rows):
    classes = {}
    for row in sorted(rows, key=lambda row: row["slack"]):
        entry = classes.setdefault(row["class"], [0, row["slack"]])
        entry[0] += 1
    return [[name, count, f"{worst:.1f}"] for name, (count, worst) in classes.items()]


def main():
    parser = argparse.ArgumentParser(description="Group the worst setup paths by the units of their start and end")
    parser.add_argument("table", help="the worst-path table of the timing script")
    parser.add_argument("--out", help="write the classes here as well as to the terminal")
    args = parser.parse_args()

    # Read and classify
    print(f"path classes: reading {args.table}")
    try:
        header, paths, endpoints, summary = read_table(args.table)
    except TableError as error:
        print(f"path classes: FAIL, {error}")
        return 1
    for row in paths + endpoints:
        row["class"] = classify(row["start"], row["end"])
    print(f"path classes: {len(paths)} paths, {len(endpoints)} of {summary['endpoints']} endpoints "
          f"below {summary['below_ps']:g} ps")

    # Lay out the class tables and the paths
    title = "Worst setup paths by class"
    lines = [title, "=" * len(title), ""]
    lines += [f"| Table {args.table}"] + [f"| {entry}" for entry in header[:2]] + [""]
    lines += [f"The {len(paths)} worst paths, with distinct endpoints:", ""]
    lines += simple_table(["Class", "Paths", "Worst slack (ps)"], class_summary(paths), "<>>") + [""]
    if endpoints:
        lines += [f"The {len(endpoints)} of {summary['endpoints']} endpoints below {summary['below_ps']:g} ps:", ""]
        lines += simple_table(["Class", "Endpoints", "Worst slack (ps)"], class_summary(endpoints), "<>>") + [""]
    else:
        lines += [f"None of the {summary['endpoints']} endpoints is below {summary['below_ps']:g} ps.", ""]
    lines += ["The paths:", ""]
    rows = [[row["rank"], f"{row['slack']:.1f}", f"{row['arrival']:.1f}", row["depth"], row["class"],
             row["start"], row["end"]] for row in paths]
    lines += simple_table(["Rank", "Slack (ps)", "Arrival (ps)", "Depth", "Class", "Startpoint", "Endpoint"],
                          rows, ">>>><<<")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"path classes: FAIL, cannot write {args.out}: {error.strerror}")
            return 1
        print(f"path classes: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
