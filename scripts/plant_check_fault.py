#!/usr/bin/env python3
# Bad inputs for the project checks

import argparse
import re
import sys


def bypass_core_gate(text):
    """Clock the core gate's flops straight from clk through a buffer."""
    match = re.search(r"(\\u_core_gate\.u_cell\s+\([^;]*?\.GCLK\()([^)\s]+)(\s*\))", text)
    if not match:
        raise ValueError("no GCLK pin of u_core_gate.u_cell")
    net = match.group(2)
    text = text[:match.start(2)] + "fault_unused_gclk" + text[match.end(2):]
    return add_cells(text, [f"BUFx2_ASAP7_75t_R fault_bypass (.A(clk), .Y({net}));"], ["fault_unused_gclk"])


def all_slvt(text):
    """Map every low-Vt cell to its super-low-Vt twin."""
    text, count = re.subn(r"^(\s*\w+)_ASAP7_75t_L(\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)
    if count == 0:
        raise ValueError("no low-Vt cell to swap")
    return text


def late_clock(text, stages=24):
    """Feed the core gate through a chain of buffers."""
    match = re.search(r"(\\u_core_gate\.u_cell\s+\([^;]*?\.CLK\()(clk)(\s*\))", text)
    if not match:
        raise ValueError("no CLK pin of u_core_gate.u_cell on clk")
    text = text[:match.start(2)] + f"fault_late_{stages}" + text[match.end(2):]
    cells = [f"BUFx2_ASAP7_75t_R fault_delay_{i} (.A({'clk' if i == 1 else f'fault_late_{i - 1}'}), .Y(fault_late_{i}));"
             for i in range(1, stages + 1)]
    return add_cells(text, cells, [f"fault_late_{i}" for i in range(1, stages + 1)])


def tie_scan_enable(text):
    """Hold the scan enable of one scan flop low, so that it captures D in shift."""
    tie = re.search(r"TIELOx1_ASAP7_75t_\w+\s+\S+\s+\(\s*\.L\(([^)\s]+)\)", text)
    if not tie:
        raise ValueError("no TIELO cell to take a constant 0 from")
    flops = list(re.finditer(r"(SDFHx\d_ASAP7_75t_\w+\s+\S+\s+\([^;]*?\.SE\()([^)\s]+)(\))", text))
    if not flops:
        raise ValueError("no scan flop; the netlist is not stitched")
    flop = flops[len(flops) // 2]
    return text[:flop.start(2)] + tie.group(1) + text[flop.end(2):]


def cut_output(text, port="pkt_ready"):
    """Leave one control output undriven."""
    match = re.search(rf"(\.(?:Y|QN|Q)\(){re.escape(port)}(\))", text)
    if not match:
        raise ValueError(f"no cell output drives {port} by name")
    return text[:match.start()] + match.group(1) + "fault_cut_output" + match.group(2) + text[match.end():]


def add_cells(text, cells, wires):
    end = text.rfind("endmodule")
    if end < 0:
        raise ValueError("no endmodule")
    lines = "".join(f"  wire {wire};\n" for wire in wires) + "".join(f"  {cell}\n" for cell in cells)
    return text[:end] + lines + text[end:]


def narrow_rows(text):
    """Halve the width of every row of a DEF."""
    def halve(match):
        return f"{match.group(1)}{max(1, int(match.group(2)) // 2)}{match.group(3)}"
    text, count = re.subn(r"^(ROW .* DO )(\d+)( BY )", halve, text, flags=re.M)
    if count == 0:
        raise ValueError("no ROW statements")
    return text


FAULTS = {
    "bypass_core_gate": bypass_core_gate,
    "all_slvt": all_slvt,
    "late_clock": late_clock,
    "tie_scan_enable": tie_scan_enable,
    "cut_output": cut_output,
    "narrow_rows": narrow_rows,
}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist or DEF with one deliberate fault")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        text = open(args.input).read()
        faulty = FAULTS[args.fault](text)
    except (OSError, ValueError) as error:
        print(f"fault: FAIL, {args.fault}: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(faulty)
    summary = FAULTS[args.fault].__doc__.strip().rstrip(".")
    print(f"fault: {args.fault} planted in {args.output}: {summary[0].lower()}{summary[1:]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
