#!/usr/bin/env python3
# Memory BIST results through the TAP

import argparse
import re
import sys


def read_status(path):
    status = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith("MBIST "):
                continue
            text = line.strip()
            if match := re.match(r"MBIST status ([0-9a-fA-F]{4}) done ([01]) fail ([01]) macro (\d+) after ([0-9.]+) ns$", text):
                status = (int(match.group(2)), int(match.group(3)), int(match.group(4)), float(match.group(5)))
            elif text.startswith("MBIST timeout"):
                raise ValueError(f"{path}: {text}")
            elif not re.match(r"MBIST (out of reset|started with inject|instruction register captured)", text):
                raise ValueError(f"{path}: unparsed line: {text}")
            elif text.startswith("MBIST instruction register captured"):
                raise ValueError(f"{path}: {text}, not 0001")
    if status is None:
        raise ValueError(f"{path} gives no BIST status")
    return status


def main():
    parser = argparse.ArgumentParser(description="Judge the clean, injected and planted-fault BIST runs")
    parser.add_argument("clean", help="log of the run without a fault")
    parser.add_argument("inject", help="log of the run with the inject bit")
    parser.add_argument("planted", help="log of the run with a stuck bit planted in one macro")
    parser.add_argument("expected", help="file holding the planted macro's number")
    args = parser.parse_args()

    # Read the runs
    try:
        planted_macro = int(open(args.expected).read().strip())
        runs = [("clean", read_status(args.clean), (1, 0, None)),
                ("inject bit", read_status(args.inject), (1, 1, 0)),
                ("planted fault", read_status(args.planted), (1, 1, planted_macro))]
    except (OSError, ValueError) as error:
        print(f"memory BIST: FAIL, {error}")
        return 1

    # Compare each with its expected result
    failed = 0
    for name, (done, fail, macro, took), (want_done, want_fail, want_macro) in runs:
        ok = done == want_done and fail == want_fail and (want_macro is None or macro == want_macro)
        expected = "pass" if not want_fail else f"fail in macro {want_macro}"
        measured = "pass" if not fail else f"fail in macro {macro}"
        print(f"  {name:14s} {measured:18s} after {took:8.0f} ns, expected {expected}: {'ok' if ok else 'WRONG'}")
        if not ok:
            failed += 1
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"memory BIST: {3 - failed} of 3 runs as expected")
    print(f"memory BIST: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
