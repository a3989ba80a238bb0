#!/usr/bin/env python3
"""Byte-swap edit list"""

import argparse
import glob
import gzip
import math
import re
import sys
from pathlib import Path

LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
FLOP = "u_core.u_fetch.d_bundle[{bit}]$_DFF_P_"
SWAP_FLOP = "u_core.u_decode.e_lane_swap[{lane}]$_DFF_P_"
LANE_BASE = (0, 64)
IMM_HIGH = range(57, 64)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return the components with their masters and places, and the nets with their pins."""
    components = {}
    nets = {}
    section = None
    for chunk in re.split(r";\s*\n", Path(path).read_text()):
        lines = chunk.strip().splitlines()
        while lines and not lines[0].lstrip().startswith("- "):
            word = lines.pop(0).split()
            if word[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
            elif word and word[0] in ("COMPONENTS", "NETS"):
                section = word[0]
            elif word and word[0] in ("PINS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                section = None
        if not lines or section is None:
            continue
        body = " ".join(lines)
        words = body.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            if place:
                components[unescape(words[1])] = (words[2], int(place.group(1)), int(place.group(2)))
        else:
            head = body.split(" + ", 1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in pins]
    if not components or not nets:
        sys.exit(f"edits: FAIL, no components or nets read from {path}")
    return components, nets


def read_liberty(masters):
    """Return each master's output functions and input pins, from the typical corner's files."""
    cells = {}
    for path in sorted(glob.glob(f"{LIBERTY}/asap7sc7p5t_*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in masters or name in cells:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating" in body
            cells[name] = (outputs, inputs, sequential)
    return cells


def evaluate(function, values, mask):
    """Evaluate a Liberty function bit-parallel over integers."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values[{m.group(1)!r}]", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"values": values}) & mask


class Netlist:
    def __init__(self, components, nets):
        self.components = components
        self.nets = nets
        self.cells = read_liberty({master for master, _, _ in components.values()})
        self.pin_net = {}
        self.driver = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                master = components.get(inst, (None,))[0]
                if master in self.cells and pin in self.cells[master][0]:
                    self.driver[net] = (inst, pin)

    def fan_out(self, leaves, depth):
        """Return the nets that combinational cells drive within a depth of the leaf nets."""
        reached = set()
        frontier = set(leaves)
        for _ in range(depth):
            following = set()
            for net in frontier:
                for inst, pin in self.nets.get(net, []):
                    master = self.components.get(inst, (None,))[0]
                    if master not in self.cells or self.cells[master][2]:
                        continue
                    for output_pin in self.cells[master][0]:
                        output_net = self.pin_net.get((inst, output_pin))
                        if output_net and output_net not in reached:
                            following.add(output_net)
            reached |= following
            frontier = following
        return sorted(reached)

    def depth(self, net, leaves):
        """Return the longest chain of cells from the leaf nets to a net."""
        if net in leaves or net not in self.driver:
            return 0
        inst, _ = self.driver[net]
        inputs = self.cells[self.components[inst][0]][1]
        return 1 + max(self.depth(self.pin_net.get((inst, pin)), leaves) for pin in inputs)

    def function(self, net, leaves, depth=8):
        """Return a net's value over every combination of the leaf nets, or None if its cone leaves them."""
        count = len(leaves)
        patterns = 1 << count
        mask = (1 << patterns) - 1
        columns = {}
        for index, leaf in enumerate(leaves):
            column = 0
            for pattern in range(patterns):
                if pattern >> index & 1:
                    column |= 1 << pattern
            columns[leaf] = column
        known = {}

        def value(name, level):
            if name in columns:
                return columns[name]
            if name in known:
                return known[name]
            if level > depth or name not in self.driver:
                return None
            inst, pin = self.driver[name]
            master = self.components[inst][0]
            outputs, inputs, sequential = self.cells[master]
            if sequential:
                return None
            values = {}
            for input_pin in inputs:
                net = self.pin_net.get((inst, input_pin))
                result = value(net, level + 1) if net else None
                if result is None:
                    return None
                values[input_pin] = result
            known[name] = evaluate(outputs[pin], values, mask)
            return known[name]

        return value(net, 0), columns, mask


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def", help="the base's routed DEF")
    parser.add_argument("patched_netlist", help="the patched RTL's synthesized netlist")
    parser.add_argument("grade", help="the speed grade, for the header")
    parser.add_argument("output", help="the edit list to write")
    parser.add_argument("--near-lane", type=int, choices=(0, 1), default=0,
                        help="the lane whose opcode test is the one-level OAI21 of a NAND")
    parser.add_argument("--swap-near-lane", type=int, choices=(0, 1), default=None,
                        help="the lane whose swap select takes the group nearest its registers "
                             "(default: the lane of --near-lane)")
    args = parser.parse_args()

    components, nets = read_def(args.base_def)
    netlist = Netlist(components, nets)

    # The patched netlist must keep the registers that the edits name
    patched = Path(args.patched_netlist).read_text()
    names = [FLOP.format(bit=base + bit) for base in LANE_BASE for bit in list(range(8)) + list(IMM_HIGH)]
    names += [SWAP_FLOP.format(lane=lane) for lane in range(2)]
    for name in names:
        if f"\\{name} " not in patched:
            sys.exit(f"edits: FAIL, the patched netlist has no register {name}")
        if name not in components:
            sys.exit(f"edits: FAIL, the base has no register {name}")

    # Find the spare groups
    groups = {}
    for name, (master, x, y) in components.items():
        match = re.fullmatch(r"(spare_g\d+)_(\w+_\d+)", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (master, x, y)
    if not groups:
        sys.exit("edits: FAIL, the base has no spare groups")

    def centre(group):
        places = [(x, y) for _, x, y in groups[group].values()]
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    lines = []

    def edit(kind, inst, pin, net, reason):
        lines.append(f"{kind:<10} {inst:<36} {pin:<3} {net:<28} # {reason}")

    def take(inst, pin, net, reason):
        old = netlist.pin_net.get((inst, pin))
        if old is None:
            sys.exit(f"edits: FAIL, {inst}/{pin} is on no net in the base")
        edit("disconnect", inst, pin, old, f"free the pin ({reason})")
        edit("connect", inst, pin, net, reason)

    lanes = []
    for lane, base in enumerate(LANE_BASE):
        # Read the lane's opcode and high imm bits, each the register's
        # inverted output
        q = {}
        for bit in list(range(8)) + list(IMM_HIGH):
            flop = FLOP.format(bit=base + bit)
            net = netlist.pin_net.get((flop, "QN"))
            if net is None:
                sys.exit(f"edits: FAIL, {flop} drives no net from QN")
            q[bit] = net

        # Find the net that tests opcode bits 2:0 for 4 and the gate that
        # ANDs it with imm bits 31:25 clear
        # The lane's legality takes the low END opcodes through this gate,
        # so OR-ing bit 3 clear into its opcode pin adds 0xd7, while 0xdf
        # and every other opcode stay as they were.
        opcode_leaves = [q[0], q[1], q[2]]
        gate_leaves = opcode_leaves + [q[bit] for bit in IMM_HIGH]
        found = []
        for net in netlist.fan_out(opcode_leaves, 4):
            inst, pin = netlist.driver[net]
            values, columns, mask = netlist.function(net, gate_leaves, depth=6)
            if values is None:
                continue
            b = {index: ~columns[q[index]] & mask for index in (0, 1, 2)}
            imm_clear = mask
            for bit in IMM_HIGH:
                imm_clear &= columns[q[bit]]
            if values != b[2] & ~b[1] & ~b[0] & imm_clear & mask:
                continue
            for input_pin in netlist.cells[components[inst][0]][1]:
                input_net = netlist.pin_net.get((inst, input_pin))
                opcode_values = netlist.function(input_net, opcode_leaves, depth=4)[0] if input_net else None
                if opcode_values is None:
                    continue
                small = netlist.function(input_net, opcode_leaves, depth=4)
                sb = {index: ~small[1][q[index]] & small[2] for index in (0, 1, 2)}
                if opcode_values == sb[2] & ~sb[1] & ~sb[0] & small[2]:
                    found.append((net, inst, input_pin, input_net))
        if len(found) != 1:
            sys.exit(f"edits: FAIL, lane {lane} has {len(found)} gates that AND the opcode-4 test with "
                     "imm bits 31:25 clear; the edits need exactly one")
        gate_net, gate, gate_pin, opcode_net = found[0]

        # Check the patch on the gate alone
        # With its opcode pin on (opcode-4 or bit 3 clear), the gate must
        # give its old value or bit 3 clear with imm bits 31:25 clear.
        leaves = gate_leaves + [q[3]]
        values, columns, mask = netlist.function(gate_net, leaves, depth=6)
        master = components[gate][0]
        outputs, inputs, _ = netlist.cells[master]
        pin_values = {}
        for input_pin in inputs:
            pin_values[input_pin] = netlist.function(netlist.pin_net[(gate, input_pin)], leaves, depth=6)[0]
        pin_values[gate_pin] |= columns[q[3]]
        output_pin = netlist.driver[gate_net][1]
        patched_values = evaluate(outputs[output_pin], pin_values, mask)
        imm_clear = mask
        for bit in IMM_HIGH:
            imm_clear &= columns[q[bit]]
        if patched_values != (values | (columns[q[3]] & imm_clear)):
            sys.exit(f"edits: FAIL, lane {lane}: the gate {gate} is not an AND in its pin {gate_pin}")

        # Find the swap select's register input, bit 3 set today
        swap_flop = SWAP_FLOP.format(lane=lane)
        swap_net = netlist.pin_net.get((swap_flop, "D"))
        values, columns, mask = netlist.function(swap_net, [q[3]], depth=4)
        if values != ~columns[q[3]] & mask:
            sys.exit(f"edits: FAIL, lane {lane}: {swap_flop}/D is not opcode bit 3")

        # Find an END test of opcode bits 7:4, either polarity, nearest the
        # registers
        end_leaves = [q[4], q[5], q[6], q[7]]
        end_nets = []
        for net in netlist.fan_out(end_leaves, 4):
            values, columns, mask = netlist.function(net, end_leaves, depth=4)
            if values is None:
                continue
            b = {index: ~columns[q[index]] & mask for index in (4, 5, 6, 7)}
            is_end = b[7] & b[6] & ~b[5] & b[4] & mask
            if values in (is_end, ~is_end & mask):
                end_nets.append((netlist.depth(net, end_leaves), net, values == is_end))
        if not end_nets:
            sys.exit(f"edits: FAIL, lane {lane} has no net that tests opcode bits 7:4 for END")
        _, end_net, end_true = min(end_nets)

        lanes.append((lane, q, gate, gate_pin, opcode_net, swap_flop, swap_net, end_net, end_true))

    # Choose the spare cells
    # The OR on the legality path takes cells of the group nearest its gate,
    # the lanes in the order that keeps the farther gate nearest, and the
    # swap select those of the group nearest its register.
    def pick(point, kinds, free):
        """Take cells of the named kinds from the nearest group that has them free."""
        def fits(group):
            return all(sum(1 for cell in free[group] if cell.rsplit("_", 1)[0] == kind) >= kinds.count(kind)
                       for kind in kinds)
        ranked = sorted((group for group in groups if fits(group)),
                        key=lambda group: math.dist(centre(group), point))
        if not ranked:
            sys.exit("edits: FAIL, no spare group has free cells " + " ".join(kinds))
        group = ranked[0]
        taken = []
        for kind in kinds:
            cell = min(cell for cell in free[group] if cell.rsplit("_", 1)[0] == kind)
            free[group].discard(cell)
            taken.append(f"{group}_{cell}")
        return group, taken

    def low_flops(entry):
        places = [components[FLOP.format(bit=LANE_BASE[entry[0]] + bit)][1:] for bit in range(4)]
        return (sum(x for x, _ in places) / 4, sum(y for _, y in places) / 4)

    # Place the new logic
    # Both lanes' legality pins take a new opcode test built next to the
    # opcode registers from the registers' outputs, (opcode bits 2:0 are 4)
    # or (bit 3 clear), in place of the decoder's own test: the lane of
    # --near-lane gets an OAI21 of a NAND, the other an AO22 and an inverter.
    # The swap select of the lane of --swap-near-lane is built next, in the
    # nearest group with the cells, and the other lane's after it, so that
    # the lane whose opcode registers can least take a long added wire
    # keeps its loads in one group.
    order = sorted(lanes, key=lambda entry: entry[0] != args.near_lane)
    swap_near = args.near_lane if args.swap_near_lane is None else args.swap_near_lane
    swap_order = sorted(lanes, key=lambda entry: entry[0] != swap_near)
    free = {group: set(cells) for group, cells in groups.items()}
    legality = {}
    for rank, entry in enumerate(order):
        kinds = ("nand2", "oai21") if rank == 0 else ("nand2", "ao22", "inv")
        legality[entry[0]] = pick(low_flops(entry), kinds, free)
    swap = {}
    for entry in swap_order:
        inverters = 2 if entry[8] else 1
        choices = [("nor2", "nor2", "aoi21") + ("inv",) * inverters,
                   ("nor2", "nor2", "aoi21", "xor2") + ("inv",) * (inverters - 1)]
        ranked = []
        for kinds in choices:
            trial = {group: set(cells) for group, cells in free.items()}
            try:
                group, _ = pick(low_flops(entry), kinds, trial)
            except SystemExit:
                continue
            ranked.append((math.dist(centre(group), low_flops(entry)), kinds))
        if not ranked:
            sys.exit(f"edits: FAIL, no spare group has the cells for lane {entry[0]}'s swap select")
        swap[entry[0]] = pick(low_flops(entry), min(ranked)[1], free)

    for lane, q, gate, gate_pin, opcode_net, swap_flop, swap_net, end_net, end_true in lanes:
        legality_group, legality_cells = legality[lane]
        swap_group, swap_cells = swap[lane]
        net = lambda name: f"eco_lane{lane}_{name}"
        reach = math.dist(centre(legality_group), low_flops((lane,))) / 1000
        swap_reach = math.dist(centre(swap_group), low_flops((lane,))) / 1000
        lines.append(f"# lane {lane}: legality gate {gate} pin {gate_pin}, new opcode test from {legality_group} "
                     f"({reach:.1f} um from the opcode registers); swap select from {swap_group} "
                     f"({swap_reach:.1f} um); bit 3 set on {swap_net}, "
                     f"END test on {end_net} ({'true' if end_true else 'inverted'})")

        # Let 0xd7 through the END check
        # (bits 2:0 are 4) or (bit 3 clear) is NOT((bit 2 clear, or bits 1
        # and 0 not both clear) and bit 3 set), from the registers' inverted
        # outputs and the decoder's bit 3 inverter.
        take(legality_cells[0], "A", q[1], "bits 1 and 0 not both clear: NAND of their inverted values")
        take(legality_cells[0], "B", q[0], "bits 1 and 0 not both clear")
        edit("connect", legality_cells[0], "Y", net("b1_or_b0"), "bits 1 and 0 not both clear")
        if legality_cells[1].endswith("oai21_0"):
            take(legality_cells[1], "A1", q[2], "bit 2 clear, or'ed")
            take(legality_cells[1], "A2", net("b1_or_b0"), "bits 1 and 0 not both clear, or'ed")
            take(legality_cells[1], "B", swap_net, "and bit 3 set, inverted")
            edit("connect", legality_cells[1], "Y", net("end_low"), "opcode bits 2:0 are 4 or bit 3 is clear")
        else:
            take(legality_cells[1], "A1", q[2], "bit 2 clear and bit 3 set")
            take(legality_cells[1], "A2", swap_net, "bit 2 clear and bit 3 set")
            take(legality_cells[1], "B1", net("b1_or_b0"), "or bits 1 and 0 not both clear and bit 3 set")
            take(legality_cells[1], "B2", swap_net, "or bits 1 and 0 not both clear and bit 3 set")
            edit("connect", legality_cells[1], "Y", net("end_low_n"), "neither bits 2:0 are 4 nor bit 3 is clear")
            take(legality_cells[2], "A", net("end_low_n"), "opcode bits 2:0 are 4 or bit 3 is clear")
            edit("connect", legality_cells[2], "Y", net("end_low"), "opcode bits 2:0 are 4 or bit 3 is clear")
        take(gate, gate_pin, net("end_low"), "the END check takes 0xd7 beside 0xd4 and 0xdc")

        # Set the swap select for 0xd7
        # The select is bit 3 set, or bits 2:0 set with the END test: with
        # bit 3 clear that is exactly 0xd7. An AOI21 gives its inverse from
        # (bits 2 and 1 set), (bit 0 set and END) and bit 3 set.
        cells = list(swap_cells)
        nor_a, nor_b, aoi = cells[0], cells[1], cells[2]
        inverters = cells[3:]
        not_end = end_net
        if end_true:
            inverter = inverters.pop()
            take(inverter, "A", end_net, "bits 7:4 are not END")
            edit("connect", inverter, "Y", net("not_end"), "bits 7:4 are not END")
            not_end = net("not_end")
        take(nor_a, "A", q[2], "bits 2 and 1 set: NOR of their inverted values")
        take(nor_a, "B", q[1], "bits 2 and 1 set")
        edit("connect", nor_a, "Y", net("b2_b1"), "bits 2 and 1 set")
        take(nor_b, "A", q[0], "bit 0 set and END: NOR of bit 0 inverted and not END")
        take(nor_b, "B", not_end, "bit 0 set and END")
        edit("connect", nor_b, "Y", net("b0_end"), "bit 0 set and END")
        take(aoi, "A1", net("b2_b1"), "swap select, inverted: bits 2:0 set with END")
        take(aoi, "A2", net("b0_end"), "swap select, inverted: bits 2:0 set with END")
        take(aoi, "B", swap_net, "swap select, inverted: or bit 3 set")
        edit("connect", aoi, "Y", net("swap_n"), "swap select, inverted")
        last = inverters.pop()
        take(last, "A", net("swap_n"), "swap select: bit 3 set or opcode 0xd7")
        if last.endswith("xor2_0"):
            take(last, "B", f"{swap_group}_tiehi", "XOR with B high is an inverter")
        edit("connect", last, "Y", net("swap"), "swap select: bit 3 set or opcode 0xd7")
        take(swap_flop, "D", net("swap"), "the swap select register takes the new select")

        # Check the new logic over every opcode
        for opcode in range(256):
            bit = [opcode >> index & 1 for index in range(8)]
            low4 = bit[2] and not bit[1] and not bit[0]
            end = bit[7] and bit[6] and not bit[5] and bit[4]
            end_low = not ((not bit[2] or not (not bit[1] and not bit[0])) and bit[3])
            select = not ((bit[2] and bit[1] and bit[0] and end) or bit[3])
            select = not select
            if end_low != (low4 or not bit[3]) or select != (bit[3] or opcode == 0xD7):
                sys.exit(f"edits: FAIL, the new logic is wrong for opcode {opcode:#04x}")

    count = sum(1 for line in lines if not line.startswith("#"))
    header = [
        f"# Byte-swap ECO edits, {args.grade} grade",
        f"# Generated by eco/make_edits.py from the base's routed DEF; {count} edits.",
        "# edit      instance                             pin net                          # reason",
    ]
    Path(args.output).write_text("\n".join(header + lines) + "\n")
    print(f"edits: {count} edits for the {args.grade} grade in {args.output}")


if __name__ == "__main__":
    main()
