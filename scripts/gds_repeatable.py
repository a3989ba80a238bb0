#!/usr/bin/env python3
"""GDS without time stamps"""

import argparse
import collections
import os
import struct
import sys

import klayout.db as db

HEADER, BGNLIB, LIBNAME, UNITS, ENDLIB, BGNSTR, PROPATTR = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x2B
RECORD_NAMES = {HEADER: "HEADER", BGNLIB: "BGNLIB", LIBNAME: "LIBNAME", UNITS: "UNITS", ENDLIB: "ENDLIB",
                BGNSTR: "BGNSTR", PROPATTR: "PROPATTR"}


class GdsError(Exception):
    pass


def stream_records(path):
    """Return the library name, the raw units, the structure and property counts, and every
    BGNLIB or BGNSTR record whose time stamps are not all zero, from the records of a GDS file."""
    try:
        with open(path, "rb") as file:
            data = file.read()
    except OSError as error:
        raise GdsError(f"cannot read {path}: {error.strerror}")
    position = 0
    found = {"libname": None, "units": None, "structures": 0, "properties": 0, "stamped": []}
    kind = None
    while position < len(data):
        if position + 4 > len(data):
            raise GdsError(f"{path}: record header cut off at byte {position}")
        length, kind, _ = struct.unpack(">HBB", data[position:position + 4])
        if position == 0 and (kind != HEADER or length != 6):
            raise GdsError(f"{path} does not start with a HEADER record, so it is no GDS file")
        if length < 4 or length % 2 or position + length > len(data):
            raise GdsError(f"{path}: bad record of {length} bytes at byte {position}")
        body = data[position + 4:position + length]
        if kind in (BGNLIB, BGNSTR):
            if len(body) != 24:
                raise GdsError(f"{path}: {RECORD_NAMES[kind]} of {len(body)} bytes at byte {position}, not 24")
            if any(body):
                found["stamped"].append((RECORD_NAMES[kind], position, struct.unpack(">12H", body)))
            found["structures"] += kind == BGNSTR
        elif kind == LIBNAME:
            found["libname"] = body.rstrip(b"\0").decode("ascii", "replace")
        elif kind == UNITS:
            found["units"] = body
        elif kind == PROPATTR:
            found["properties"] += 1
        position += length
        if kind == ENDLIB:
            break
    if kind != ENDLIB:
        raise GdsError(f"{path}: no ENDLIB record, the file is cut off")
    if data[position:].strip(b"\0"):
        raise GdsError(f"{path}: {len(data) - position} bytes after ENDLIB")
    return found


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"KLayout cannot read {path}: {error}")
    return layout


def layout_counts(layout):
    """Return the cell and instance counts and the shape count of each layer."""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        name = layout.get_info(index).to_s()
        shapes[name] += sum(cell.shapes(index).size() for cell in layout.each_cell())
    instances = sum(cell.child_instances() for cell in layout.each_cell())
    return {"cells": layout.cells(), "instances": instances, "shapes": dict(shapes)}


def compare(source_layout, source_records, source_counts, output_path):
    """Return the differences of the output from its source."""
    problems = []
    output_records = stream_records(output_path)
    stamped = output_records["stamped"]
    if stamped:
        name, position, date = stamped[0]
        problems.append(f"{len(stamped)} records carry time stamps, the first a {name} at byte {position} with "
                        "{:04}-{:02}-{:02} {:02}:{:02}:{:02}".format(*date[:6]))
    for key in ("libname", "units", "structures", "properties"):
        if output_records[key] != source_records[key]:
            problems.append(f"{key} {output_records[key]!r}, the source has {source_records[key]!r}")
    output_layout = read_layout(output_path)
    output_counts = layout_counts(output_layout)
    for key in ("cells", "instances"):
        if output_counts[key] != source_counts[key]:
            problems.append(f"{output_counts[key]} {key}, the source has {source_counts[key]}")
    for layer in sorted(set(source_counts["shapes"]) | set(output_counts["shapes"])):
        source_shapes = source_counts["shapes"].get(layer, 0)
        output_shapes = output_counts["shapes"].get(layer, 0)
        if output_shapes != source_shapes:
            problems.append(f"layer {layer} has {output_shapes} shapes, the source has {source_shapes}")

    # Compare every cell's shapes, instances and properties
    if not db.LayoutDiff().compare(source_layout, output_layout, db.LayoutDiff.Silent):
        problems.append("KLayout's layout compare finds cells, shapes, instances or properties that differ")
    return output_records, output_counts, problems


def summary(records, counts):
    return (f"library {records['libname']}, {records['structures']} structures, {counts['cells']} cells, "
            f"{counts['instances']} instances, {sum(counts['shapes'].values())} shapes on {len(counts['shapes'])} layers, "
            f"{records['properties']} properties")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="GDS as the flow's merge wrote it")
    parser.add_argument("output", nargs="?", help="GDS to write without time stamps")
    parser.add_argument("--check", metavar="GDS", help="check an earlier output against the source, write nothing")
    args = parser.parse_args()
    if bool(args.output) == bool(args.check):
        parser.error("give either an output file or --check")

    try:
        # Read the source
        print(f"gds repeatable: KLayout {db.__version__}, reading {args.source}")
        if not os.path.isfile(args.source):
            raise GdsError(f"no file {args.source}")
        source_records = stream_records(args.source)
        layout = read_layout(args.source)
        source_counts = layout_counts(layout)
        print(f"gds repeatable: source {summary(source_records, source_counts)}, "
              f"{len(source_records['stamped'])} records with time stamps")

        # Write without time stamps to a new file, which replaces the output only once it is checked
        if args.output:
            checked = f"{args.output}.new"
            options = db.SaveLayoutOptions()
            options.format = "GDS2"
            options.gds2_write_timestamps = False
            options.gds2_libname = source_records["libname"]
            print(f"gds repeatable: writing {checked}")
            try:
                layout.write(checked, options)
            except RuntimeError as error:
                raise GdsError(f"KLayout cannot write {checked}: {error}")
        else:
            checked = args.check

        # Check the written file
        print(f"gds repeatable: checking {checked}")
        output_records, output_counts, problems = compare(layout, source_records, source_counts, checked)
        for problem in problems[:20]:
            print(f"gds repeatable:   {problem}")
        if problems:
            raise GdsError(f"{checked} does not match {args.source}")
        print(f"gds repeatable: output {summary(output_records, output_counts)}, no time stamps")
        if args.output:
            os.replace(checked, args.output)
            print(f"gds repeatable: wrote {args.output}")
    except GdsError as error:
        print(f"gds repeatable: FAIL, {error}")
        return 1
    print("gds repeatable: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
