#!/usr/bin/env python3
"""Build the testbench with its probes on mutated copies of the RTL, and expect each run to fail."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# Each fault: the file, the text to change, its replacement, the run that must catch it, and
# optionally the error that the run must print. A run with a bad= stimulus breaks other checks
# too, so the unchanged RTL runs it without that stimulus, and once with it, where the named
# error must not appear.
# The field copy is equivalent at the specified clocks, as the test plan argues,
# so its run is expected to pass and is reported as a survivor.
EQUIVALENT = {"field_capture", "local_issue"}
FAULTS = [
    ("stack_select", "rtl/jp_stack_ram.sv",
     "assign select_change = bist_sel ^ select;", "assign select_change = ~bist_sel ^ select;",
     "test=one_thread"),
    ("window_compare", "rtl/jp_window_ram.sv",
     "compare_pending <= bist_read_here;", "compare_pending <= 1'b0;",
     "test=tap_mbist"),
    ("twin_delay", "rtl/jhansi_ppe.sv",
     "core_enable_delayed <= core_enable;", "core_enable_delayed <= 1'b1;",
     "test=gating"),
    ("twin_open", "rtl/jhansi_ppe.sv",
     "assign twin_enable = core_enable | core_enable_delayed | gate_open;", "assign twin_enable = 1'b1;",
     "test=gating"),
    ("ingress_full", "rtl/jp_ingress.sv",
     "assign full = &held;", "assign full = 1'b0;",
     "test=gating"),
    ("local_issue", "rtl/jp_cfg_port.sv",
     "end else if (local_access) begin\n            access_done <= 1'b1;",
     "end else if (local_access) begin\n            issue <= 1'b1;\n            access_done <= 1'b1;",
     "test=reset_access"),
    ("held_inputs", "rtl/jp_cfg_port.sv",
     "    if (port_accept) begin\n      held_target <= port_target;",
     "    if (1'b1) begin\n      held_target <= port_target;",
     "test=resets,bad=held", "held access changed"),
    ("field_capture", "rtl/jp_cfg_port.sv",
     "assign capture = access_state == ACCESS_IDLE && access_request;", "assign capture = 1'b1;",
     "test=reset_access"),
]


def build(root, out, files, cells, jobs):
    models = sorted(os.path.join(root, "rtl/models", name) for name in os.listdir(os.path.join(root, "rtl/models")))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", str(jobs), "+define+JP_PROBES", "--Mdir", out, "--top-module", "jhansi_ppe_tb",
               "-o", "bench"]
    command += [os.path.join(root, name) for name in files]
    command += ["tb/jhansi_ppe_probes.sv", "tb/jhansi_ppe_tb.sv"]
    for library in models + [cells]:
        command += ["-v", library]
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return status == 0 and os.path.exists(os.path.join(out, "bench"))


def run(out, plusargs, period):
    arguments = [os.path.join(out, "bench")] + ["+" + item for item in plusargs.split(",")] + [f"+period_ns={period}"]
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return "time-out", ""
    text = result.stdout + result.stderr
    verdicts = re.findall(r"^BENCH (PASS|FAIL).*$", text, re.M)
    return (verdicts[-1] if verdicts else "no verdict"), text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--period-ns", default="1.111")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    files = json.load(open("design.json"))["files"]
    failures = 0
    os.makedirs(args.out, exist_ok=True)

    # Each fault must fail its run, and the unchanged RTL must pass it
    for fault in [("none", None, None, None, None)] + FAULTS:
        name, path, original, mutated, plusargs = fault[:5]
        expect = fault[5] if len(fault) > 5 else None
        if args.only and name not in args.only and name != "none":
            continue
        work = os.path.join(args.out, name)
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree("rtl", os.path.join(work, "rtl"))
        if path:
            text = open(os.path.join(work, path)).read()
            if text.count(original) != 1:
                print(f"probe faults: FAIL, {name}: the text to change is not found once in {path}")
                failures += 1
                continue
            open(os.path.join(work, path), "w").write(text.replace(original, mutated))
        print(f"probe faults: building {name}", flush=True)
        obj = os.path.join(work, "obj")
        os.makedirs(obj)
        if not build(work, obj, files, args.cells, args.jobs):
            print(f"probe faults: FAIL, {name}: the build failed, see {obj}/build.log")
            failures += 1
            continue
        chosen = [item for item in FAULTS if not args.only or item[0] in args.only]
        if path:
            runs = [plusargs]
        else:
            runs = list(dict.fromkeys(",".join(part for part in item[4].split(",") if not part.startswith("bad="))
                                      for item in chosen))
            runs += [item[4] for item in chosen if len(item) > 5 and "bad=" in item[4]]
        for plusargs_here in runs:
            verdict, text = run(obj, plusargs_here, args.period_ns)
            open(os.path.join(work, plusargs_here.replace(",", "_") + ".log"), "w").write(text)
            errors = [line for line in text.splitlines() if " ERROR " in line][:2]
            if path is None and "bad=" in plusargs_here:
                marks = [item[5] for item in chosen if item[4] == plusargs_here]
                good = not any(mark in text for mark in marks) and verdict != "no verdict"
                print(f"probe faults: unchanged RTL, {plusargs_here}: {'no' if good else 'an'} error of the probe")
            elif path is None:
                good = verdict == "PASS"
                print(f"probe faults: unchanged RTL, {plusargs_here}: {verdict}")
            elif name in EQUIVALENT:
                good = verdict == "PASS"
                print(f"probe faults: {name}, {plusargs_here}: {verdict}, survives as an equivalent mutant")
            else:
                good = verdict == "FAIL" and (expect is None or expect in text)
                shown = [line for line in text.splitlines() if expect and expect in line][:1] or errors
                print(f"probe faults: {name}, {plusargs_here}: {verdict}" + (f" ({shown[0].strip()})" if shown else ""))
            if not good:
                failures += 1
    print(f"probe faults: {'PASS' if failures == 0 else 'FAIL'}, {failures} unexpected outcomes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
