#!/usr/bin/env python3
# Stuck bit in one memory macro

import argparse
import fnmatch
import os
import re
import sys

MACRO_INDEX = [
    ("*u_bank0_wide*", 0), ("*u_bank0_narrow*", 1), ("*u_bank1_wide*", 2), ("*u_bank1_narrow*", 3),
    ("*g_stack?0?*", 4), ("*g_stack?1?*", 5), ("*g_stack?2?*", 6), ("*g_stack?3?*", 7),
    ("*u_stack0*", 4), ("*u_stack1*", 5), ("*u_stack2*", 6), ("*u_stack3*", 7),
    ("*u_window_even*", 8), ("*u_window_odd*", 9),
]
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one macro replaced by a model that has a stuck bit")
    parser.add_argument("netlist")
    parser.add_argument("models", help="folder of the macro models")
    parser.add_argument("output", help="folder for the faulty netlist and model")
    parser.add_argument("--instance", default="*g_stack?2?*u_macro", help="instance name pattern of the macro")
    parser.add_argument("--address", type=int, default=5)
    parser.add_argument("--bit", type=int, default=3)
    parser.add_argument("--value", type=int, choices=(0, 1), default=1)
    args = parser.parse_args()

    # Find the one macro instance
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"fault: FAIL, {error}")
        return 1
    pattern = re.compile(r"^(\s*)(" + "|".join(MACROS) + r")(\s+)\\?(\S+)(\s*\()", re.M)
    found = [m for m in pattern.finditer(text) if fnmatch.fnmatchcase(m.group(4), args.instance)]
    if len(found) != 1:
        print(f"fault: FAIL, {len(found)} macro instances match {args.instance}, one needed")
        return 1
    match = found[0]
    master, instance = match.group(2), match.group(4)
    index = next((i for p, i in MACRO_INDEX if fnmatch.fnmatchcase(instance, p)), None)
    if index is None:
        print(f"fault: FAIL, {instance} is not one of the ten named macros")
        return 1

    # Write the model with the stuck bit on its read port
    # The read data are forced rather than the stored word, so the fault holds
    # whatever the write port does in the same cycle.
    model_path = os.path.join(args.models, f"{master}.v")
    try:
        model = open(model_path).read()
    except OSError as error:
        print(f"fault: FAIL, {error}")
        return 1
    reads = list(re.finditer(r"(\w+)\s*<=\s*mem\[(\w+)\];", model))
    if len(reads) != 1 or len(re.findall(rf"^module\s+{master}\b", model, flags=re.M)) != 1:
        print(f"fault: FAIL, {model_path} has no single module with a single read statement to plant into")
        return 1
    read = reads[0]
    faulty = f"{master}_stuck"
    mask = f"(64'd1 << {args.bit})" if "128" not in master else f"(128'd1 << {args.bit})"
    force = f"| {mask}" if args.value else f"& ~{mask}"
    replacement = (f"{read.group(1)} <= ({read.group(2)} == {args.address}) ? "
                   f"(mem[{read.group(2)}] {force}) : mem[{read.group(2)}];")
    model = model[:read.start()] + replacement + model[read.end():]
    model = re.sub(rf"^module\s+{master}\b", f"module {faulty}", model, flags=re.M)
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, f"{faulty}.v"), "w") as handle:
        handle.write(model)

    # Write the netlist with that instance on the faulty model
    text = text[:match.start(2)] + faulty + text[match.end(2):]
    base = os.path.basename(args.netlist)
    with open(os.path.join(args.output, base), "w") as handle:
        handle.write(text)
    with open(os.path.join(args.output, "expected_macro"), "w") as handle:
        handle.write(f"{index}\n")
    print(f"fault: bit {args.bit} of word {args.address} stuck at {args.value} in {instance} ({master}, macro {index})")
    print(f"fault: wrote {os.path.join(args.output, base)} and {os.path.join(args.output, faulty + '.v')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
