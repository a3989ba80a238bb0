#!/usr/bin/env python3
"""Hold buffer survey tables."""

import collections
import re
import sys
from pathlib import Path

GROUPS = ["scan stitch", "port inputs", "register files", "crossings", "macro pins", "port outputs", "other"]
MARGIN_PS = 5.0

CROSSING_NAMES = re.compile(
    r"(_sync\.|_reset\w*\.|u_cfg_port\.(held_|read_hold|port_request|access_done)|u_tap\.bist_|u_mbist\.run_)")


def fail(message):
    print(f"hold survey: FAIL, {message}")
    sys.exit(1)


def parse_paths(path):
    """Return {sink pin: path record} from one report file."""
    text = path.read_text()
    records = {}
    through = None
    for block in re.split(r"\n(?=Startpoint: |Through: )", text):
        if block.startswith("Through: "):
            through = block.split()[1]
            if "Startpoint:" not in block:
                continue
            block = block[block.index("Startpoint:"):]
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)\s*\(([^)]*)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\(([^)]*)\)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        lines = block.splitlines()
        arrival = [i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")]
        if not (start and end and slack and arrival):
            fail(f"cannot parse a path in {path}: {block[:200]!r}")
        end_line = lines[arrival[0] - 1].split()
        end_pin = end_line[3] if len(end_line) > 3 else end_line[-1]
        clock = lambda kind: (re.search(r"clocked by (\S+)", kind) or [None, None])[1]
        record = {
            "start": start.group(1), "start_kind": start.group(2), "start_clock": clock(start.group(2)),
            "end": end_pin, "end_kind": end.group(2), "end_clock": clock(end.group(2)),
            "slack": float(slack.group(1)),
        }
        key = through if through else end_pin
        records[key] = record
        through = None
    return records


def classify(sink, record):
    start, end = record["start"], record["end"]
    if sink.endswith("/SI") or end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan stitch"
    if (record["start_clock"] and record["end_clock"] and record["start_clock"] != record["end_clock"]) \
            or CROSSING_NAMES.search(start) or CROSSING_NAMES.search(end):
        return "crossings"
    if "input port" in record["start_kind"]:
        return "port inputs"
    if "/u_macro/" in end or ".u_macro/" in end or "u_macro/" in sink:
        return "macro pins"
    if "output port" in record["end_kind"]:
        return "port outputs"
    if "g_regfile" in end or "g_regfile" in start:
        return "register files"
    return "other"


def main():
    folder = Path(sys.argv[1])
    buffers = []
    for line in (folder / "buffers.tsv").read_text().splitlines():
        name, master, area, sinks = line.split("\t")
        # The database escapes brackets in names, the timer's reports do not
        sinks = [sink.replace("\\", "") for sink in sinks.split(",")] if sinks else []
        buffers.append((name, master, float(area), sinks))
    if not buffers:
        fail("no hold buffers listed")
    reports = {}
    for tag in ["with_func_fast", "with_func_slow", "without_func_fast", "without_func_slow",
                "without_shift_fast", "without_shift_slow"]:
        reports[tag] = parse_paths(folder / f"{tag}.txt")

    # Group each sink by its worst functional path at the fast corner, with the buffers
    sink_group = {}
    for sink in {sink for _, _, _, sinks in buffers for sink in sinks}:
        record = reports["with_func_fast"].get(sink)
        sink_group[sink] = classify(sink, record) if record else "other"

    # Give each buffer the first group, in table order, among its sinks
    count = collections.Counter()
    area = collections.Counter()
    for name, master, cell_area, sinks in buffers:
        groups = {sink_group[sink] for sink in sinks} or {"other"}
        group = next(g for g in GROUPS if g in groups)
        count[group] += 1
        area[group] += cell_area

    # Count the sinks that miss hold without the buffers, by corner and mode
    need = collections.defaultdict(collections.Counter)
    worst = collections.defaultdict(dict)
    for tag in ["without_func_fast", "without_func_slow", "without_shift_fast", "without_shift_slow"]:
        for sink, group in sink_group.items():
            record = reports[tag].get(sink)
            if record is None:
                continue
            if record["slack"] < MARGIN_PS:
                need[group][tag] += 1
            worst[group][tag] = min(worst[group].get(tag, 1e9), record["slack"])

    sinks_per_group = collections.Counter(sink_group.values())
    print(f"hold survey: {len(buffers)} hold buffers, {sum(area.values()):.2f} um2, "
          f"driving {len(sink_group)} pins")
    header = f"{'group':<15} {'buffers':>8} {'area um2':>9} {'pins':>6}   " + \
        "   ".join(f"{t[8:]:>16}" for t in ["without_func_fast", "without_func_slow",
                                              "without_shift_fast", "without_shift_slow"])
    print(header)
    print("   (each corner and mode: pins under the 5 ps margin without the buffers / worst slack in ps)")
    for group in GROUPS:
        if not count[group] and not sinks_per_group[group]:
            continue
        cells = []
        for tag in ["without_func_fast", "without_func_slow", "without_shift_fast", "without_shift_slow"]:
            value = worst[group].get(tag)
            cells.append(f"{need[group][tag]:>6} / {value:>7.1f}" if value is not None else f"{'-':>16}")
        print(f"{group:<15} {count[group]:>8} {area[group]:>9.2f} {sinks_per_group[group]:>6}   " + "   ".join(cells))
    print(f"{'total':<15} {sum(count.values()):>8} {sum(area.values()):>9.2f} {len(sink_group):>6}")


if __name__ == "__main__":
    main()
