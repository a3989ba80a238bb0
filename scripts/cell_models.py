#!/usr/bin/env python3
# Cell models for every Vt flavour

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the kit's regular-Vt cell models again for the other flavours")
    parser.add_argument("output", help="folder for the model files")
    parser.add_argument("--flavours", nargs="*", default=["L", "SL"])
    args = parser.parse_args()

    # Find the kit's models
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        print(f"cell models: FAIL, found {len(sources)} regular-Vt model files in {folder}")
        return 1

    # Add the empty tap, fill and decap models, which a layout's netlist instantiates
    empty = os.path.join(folder, "empty.v")
    if not os.path.isfile(empty):
        print(f"cell models: FAIL, no {empty}")
        return 1
    sources.append(empty)
    os.makedirs(args.output, exist_ok=True)

    # Copy each flavour under its own cell names
    # The primitives stay only in the regular-Vt files, because a second
    # definition of the same primitive is an error.
    written = [os.path.abspath(path) for path in sources]
    for flavour in args.flavours:
        path = os.path.join(args.output, f"cells_{flavour}.v")
        modules = 0
        with open(path, "w") as handle:
            for source in sources:
                text = open(source).read()
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                modules += len(re.findall(r"^module\s", text, flags=re.M))
                handle.write(text)
        print(f"cell models: {modules} cells of flavour {flavour} in {path}")
        written.append(os.path.abspath(path))

    # List the files for the simulator
    listing = os.path.join(args.output, "cells.f")
    with open(listing, "w") as handle:
        for path in written:
            handle.write(f"-v {path}\n")
    print(f"cell models: listed {len(written)} files in {listing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
