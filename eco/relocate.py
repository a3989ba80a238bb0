#!/usr/bin/env python3
# Paths of the ECO's copy

import argparse
import json
import sys
from pathlib import Path

DESIGNS = ["design.json", "design_1ghz.json"]
COPIED = ("rtl/", "tb/", "tests/", "model/", "doc/spec.rst")
PATH_KEYS = [("files",), ("inc",), ("verilog",), ("spec",), ("model",),
             ("bench", "files"), ("bench", "inc"), ("bench", "data")]
BENCH = Path("tb/jhansi_ppe_tb.sv")
CASE_ROOT = 'case_root = "tests/cases";'


class RelocateError(Exception):
    pass


def moved(path, copy, prefix):
    if not path.startswith(COPIED):
        return path
    if not (copy / path).exists():
        raise RelocateError(f"{path} is named, but the copy has no such file")
    return f"{prefix}/{path}"


def relocate_design(copy, prefix, name):
    design_path = copy / name
    design = json.loads(design_path.read_text())
    changed = 0
    for keys in PATH_KEYS:
        holder = design
        for key in keys[:-1]:
            holder = holder.get(key) or {}
        value = holder.get(keys[-1])
        if isinstance(value, str):
            holder[keys[-1]] = moved(value, copy, prefix)
            changed += holder[keys[-1]] != value
        elif isinstance(value, list):
            holder[keys[-1]] = [moved(path, copy, prefix) for path in value]
            changed += sum(new != old for new, old in zip(holder[keys[-1]], value))
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"relocate: {name}, {changed} paths now under {prefix}")


def relocate_bench(copy, prefix):
    bench_path = copy / BENCH
    text = bench_path.read_text()
    count = text.count(CASE_ROOT)
    if count != 1:
        raise RelocateError(f"{BENCH} holds {count} lines '{CASE_ROOT}', not one")
    bench_path.write_text(text.replace(CASE_ROOT, f'case_root = "{prefix}/tests/cases";'))
    print(f"relocate: {BENCH} reads its cases from {prefix}/tests/cases")


def main():
    parser = argparse.ArgumentParser(description="name the copy's own files in its design descriptions and bench")
    parser.add_argument("copy", type=Path, help="folder that holds the copy now")
    parser.add_argument("prefix", help="the copy's final folder, relative to the project root")
    arguments = parser.parse_args()
    prefix = arguments.prefix.rstrip("/")

    # Refuse a prefix that the sign-off could not read from the project root
    if prefix.startswith("/") or ".." in Path(prefix).parts:
        print(f"relocate: FAIL, {prefix} is not a folder below the project root")
        return 1

    try:
        for name in DESIGNS:
            relocate_design(arguments.copy, prefix, name)
        relocate_bench(arguments.copy, prefix)
    except (OSError, ValueError, RelocateError) as error:
        print(f"relocate: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
