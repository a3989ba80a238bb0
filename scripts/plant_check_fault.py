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


def unchain_flop(text):
    """Take a functional flop out of its scan chain as a plain flop, the chain closed round it."""
    flops = list(re.finditer(r"^([ \t]*)SDFHx1_ASAP7_75t_(\w+)\s+(\\\S+ |\S+)\s*\(([^;]*)\);", text, flags=re.M))
    if not flops:
        raise ValueError("no scan flop; the netlist is not stitched")
    for flop in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(4)))
        if not {"CLK", "D", "QN", "SI"} <= pins.keys():
            continue
        loads = list(re.finditer(rf"\.SI\({re.escape(pins['QN'])}\)", text))
        if len(loads) != 1:
            continue
        plain = (f"{flop.group(1)}DFFHQNx1_ASAP7_75t_{flop.group(2)} {flop.group(3)}"
                 f"(.CLK({pins['CLK']}), .D({pins['D']}), .QN({pins['QN']}));")
        edits = [(flop.start(), flop.end(), plain), (loads[0].start(), loads[0].end(), f".SI({pins['SI']})")]
        for start, end, replacement in sorted(edits, reverse=True):
            text = text[:start] + replacement + text[end:]
        return text
    raise ValueError("no scan flop whose output feeds the next scan input directly")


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


def spare_groups(text):
    groups = sorted({int(group) for group in re.findall(r"^\s*- spare_g(\d+)_\w+ ", text, flags=re.M)})
    if len(groups) < 4:
        raise ValueError(f"{len(groups)} spare groups, too few to plant the fault")
    return groups


def section_span(text, section):
    start = re.search(rf"^{section} \d+ ;", text, flags=re.M)
    end = re.search(rf"^END {section}", text, flags=re.M)
    if not start or not end:
        raise ValueError(f"no {section} section")
    return start.start(), end.start()


def add_statements(text, section, statements):
    _, end = section_span(text, section)
    text = text[:end] + "".join(statements) + text[end:]
    return re.sub(rf"^{section} (\d+) ;", lambda match: f"{section} {int(match.group(1)) + len(statements)} ;",
                  text, count=1, flags=re.M)


def move_pin(text, instance, pin, net):
    connection = f" ( {instance} {pin} )"
    if connection not in text:
        raise ValueError(f"no pin {instance}/{pin} on a net")
    text = text.replace(connection, "", 1)
    start, end = section_span(text, "NETS")
    match = re.compile(rf"^\s*- {re.escape(net)}(?= )", re.M).search(text, start, end)
    if not match:
        raise ValueError(f"no net {net}")
    return text[:match.end()] + connection + text[match.end():]


def spare_missing_cell(text):
    """Leave the XOR2 out of one spare group."""
    name = f"spare_g{spare_groups(text)[1]:02d}_xor2_0"
    start, end = section_span(text, "COMPONENTS")
    match = re.compile(rf"^\s*- {name} [^;]*;\n", re.M).search(text, start, end)
    if not match:
        raise ValueError(f"no component {name}")
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", text, count=1, flags=re.M)
    return re.sub(rf" \( {name} \w+ \)", "", text)


def spare_input_untied(text):
    """Move one input of a spare NAND2 to the next group's tie-low net."""
    groups = spare_groups(text)
    return move_pin(text, f"spare_g{groups[2]:02d}_nand2_1", "B", f"spare_g{groups[3]:02d}_tielo")


def spare_clock_tied(text):
    """Tie the clock of one spare flop to its group's tie-low net."""
    group = spare_groups(text)[len(spare_groups(text)) * 2 // 3]
    return move_pin(text, f"spare_g{group:02d}_dffhqn_0", "CLK", f"spare_g{group:02d}_tielo")


def spare_group_stacked(text):
    """Move every cell of one spare group onto the places of the next group's cells."""
    groups = spare_groups(text)
    moved, target = groups[len(groups) // 2], groups[len(groups) // 2 + 1]
    place = r"(\( -?\d+ -?\d+ \) \w+)"
    places = {match.group(1): match.group(2) for match in
              re.finditer(rf"^\s*- spare_g{target:02d}_(\w+) \S+ [^;(]*{place}", text, flags=re.M)}
    text, count = re.subn(rf"^(\s*- spare_g{moved:02d}_(\w+) \S+ [^;(]*){place}",
                          lambda match: match.group(1) + places.get(match.group(2), match.group(3)), text, flags=re.M)
    if count == 0:
        raise ValueError(f"no placed cell of spare group {moved}")
    return text


def spare_extra_group(text):
    """Copy the first spare group as one group more than the layout plans."""
    groups = spare_groups(text)
    old, new = f"spare_g{groups[0]:02d}_", f"spare_g{groups[-1] + 1:02d}_"
    start, end = section_span(text, "COMPONENTS")
    cells = [match.group(0).replace(old, new) for match in
             re.compile(rf"^\s*- {old}\w+ [^;]*;\n", re.M).finditer(text, start, end)]
    start, end = section_span(text, "NETS")
    nets = [match.group(0).replace(old, new) for match in
            re.compile(rf"^\s*- {old}tie(?:lo|hi) [^;]*;\n", re.M).finditer(text, start, end)]
    clock = f" ( {old}dffhqn_0 CLK )"
    if not cells or not nets or clock not in text:
        raise ValueError(f"spare group {old.rstrip('_')} is not whole")
    text = text.replace(clock, clock + clock.replace(old, new), 1)
    return add_statements(add_statements(text, "COMPONENTS", cells), "NETS", nets)


FAULTS = {
    "bypass_core_gate": bypass_core_gate,
    "all_slvt": all_slvt,
    "late_clock": late_clock,
    "tie_scan_enable": tie_scan_enable,
    "cut_output": cut_output,
    "narrow_rows": narrow_rows,
    "unchain_flop": unchain_flop,
    "spare_missing_cell": spare_missing_cell,
    "spare_input_untied": spare_input_untied,
    "spare_clock_tied": spare_clock_tied,
    "spare_group_stacked": spare_group_stacked,
    "spare_extra_group": spare_extra_group,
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
