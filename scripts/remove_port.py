#!/usr/bin/env python3
"""Copy a flat netlist with one port turned into an inner wire."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    port = re.escape(args.port)

    # Drop the port from the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if args.port not in names:
        print(f"remove port: {args.port} is not a port of {args.netlist}")
        return 1
    kept = ",\n    ".join(name for name in names if name != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare it as a wire, once
    direction = re.compile(rf"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?){port}\s*;\n", re.M)
    if not direction.search(text):
        print(f"remove port: no declaration of {args.port}")
        return 1
    if re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{port}\s*;", text, re.M):
        text = direction.sub("", text, count=1)
    else:
        text = direction.sub(rf"\1wire\2{args.port};\n", text, count=1)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"remove port: {args.output} without the port {args.port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
