#!/usr/bin/env python3
# Net activity from a value-change dump

import argparse
import re
import sys


class VcdError(Exception):
    pass


class Signal:
    __slots__ = ("name", "value", "since", "toggles", "high", "first")

    def __init__(self, name):
        self.name = name
        self.value = "x"
        self.since = None
        self.toggles = 0
        self.high = 0
        self.first = None


def read(path, scope, start=None, end=None):
    """Toggles and time at 1 of every bit in one scope, between start and end in the dump's time unit."""
    scale = None
    stack = []
    signals = {}
    vectors = {}
    wanted = scope.split("/")
    now = None
    first_time = None
    try:
        handle = open(path)
    except OSError as error:
        raise VcdError(f"cannot read {path}: {error}")
    with handle:
        # Read the header
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(handle).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise VcdError(f"unreadable timescale {text!r}")
                scale = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if stack != wanted:
                    continue
                width = int(words[2])
                code = words[3]
                name = words[4]
                if width == 1:
                    bit = name + (words[5] if len(words) > 6 and words[5].startswith("[") else "")
                    signals.setdefault(code, []).append(Signal(bit))
                else:
                    match = re.match(r"\[(\d+):(\d+)\]", words[5])
                    if not match:
                        raise VcdError(f"vector {name} has no range")
                    msb, lsb = int(match.group(1)), int(match.group(2))
                    step = -1 if msb >= lsb else 1
                    bits = [Signal(f"{name}[{i}]") for i in range(msb, lsb + step, step)]
                    vectors.setdefault(code, []).append(bits)
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            raise VcdError("the dump has no timescale")
        if not signals and not vectors:
            raise VcdError(f"the dump has no signals in scope {scope}")
        start_time = None if start is None else start * 1000.0 / scale
        end_time = None if end is None else end * 1000.0 / scale

        def change(signal, value, time):
            if signal.since is not None and signal.value == "1":
                signal.high += time - signal.since
            if signal.first is None:
                signal.first = value
            elif value != signal.value and value in "01" and signal.value in "01":
                signal.toggles += 1
            signal.value = value
            signal.since = time

        # Follow the changes
        counting = start_time is None
        for line in handle:
            head = line[0] if line else ""
            if head == "#":
                now = int(line[1:])
                if first_time is None:
                    first_time = now
                if end_time is not None and now > end_time:
                    now = int(end_time)
                    break
                if not counting and now >= start_time:
                    counting = True
                    for signal in [s for group in signals.values() for s in group] + \
                            [s for group in vectors.values() for bits in group for s in bits]:
                        signal.since = now
                        signal.first = None if now == first_time else signal.value
                continue
            if head in "01xXzZ":
                value = head.lower()
                for signal in signals.get(line[1:].strip(), ()):
                    if counting:
                        change(signal, value, now)
                    else:
                        signal.value = value
            elif head in "bB":
                text, code = line[1:].split()
                text = text.lower()
                for bits in vectors.get(code, ()):
                    padded = text.rjust(len(bits), "0" if text[0] in "01" else text[0])[-len(bits):]
                    for signal, value in zip(bits, padded):
                        if counting:
                            change(signal, value, now)
                        else:
                            signal.value = value
            elif head in "$ \n":
                continue
            elif head in "rR":
                raise VcdError("real values are not expected in a gate-level dump")
            else:
                raise VcdError(f"unreadable dump line {line[:40]!r}")
    if now is None:
        raise VcdError("the dump holds no time step")
    if not counting:
        raise VcdError(f"the dump ends at {now * scale / 1000.0:.3f} ns, before the window starts")

    # Close the window and give times in ns
    begin = start_time if start_time is not None else first_time
    for group in list(signals.values()) + [bits for group in vectors.values() for bits in group]:
        for signal in group:
            if signal.since is not None and signal.value == "1":
                signal.high += now - signal.since
            signal.since = now
            signal.high *= scale / 1000.0
            if signal.first is None:
                signal.first = signal.value
    result = {}
    for group in signals.values():
        for signal in group:
            result[signal.name] = signal
    for group in vectors.values():
        for bits in group:
            for signal in bits:
                result[signal.name] = signal
    return result, begin * scale / 1000.0, now * scale / 1000.0


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the toggle density and duty of every net of a dump as timer commands")
    parser.add_argument("vcd")
    parser.add_argument("scope", help="scope of the design, levels joined by /")
    parser.add_argument("output", help="Tcl file of set_power_activity commands")
    args = parser.parse_args()

    # Count the toggles
    print(f"activity: reading {args.vcd}, scope {args.scope}")
    try:
        signals, begin_ns, end_ns = read(args.vcd, args.scope)
    except VcdError as error:
        print(f"activity: FAIL, {error}")
        return 1
    length_ns = end_ns - begin_ns
    if length_ns <= 0:
        print("activity: FAIL, the dump spans no time")
        return 1
    unknown = sum(1 for s in signals.values() if s.value not in "01")
    toggles = sum(s.toggles for s in signals.values())
    print(f"activity: {len(signals)} nets from {begin_ns:.3f} to {end_ns:.3f} ns, {toggles} toggles, "
          f"{unknown} nets unknown at the end")

    # Write one command a net
    # Density is in toggles per picosecond, the timer's time unit under these libraries.
    with open(args.output, "w") as handle:
        handle.write(f"set activity_window_ns {length_ns:.3f}\n")
        handle.write("set activity_nets {\n")
        for name, signal in sorted(signals.items()):
            handle.write(f"  {tcl_name(name)} {signal.toggles / (length_ns * 1000.0):.6e} {signal.high / length_ns:.6f}\n")
        handle.write("}\n")
    print(f"activity: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
