# Gate-level netlist reader

import glob
import os
import re


SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z]+\d*)_(\d+)$")


class NetlistError(Exception):
    pass


def spare_group(name):
    """The group number of a spare cell of the layout, or None for any other instance."""
    match = SPARE_NAME.match(name)
    return int(match.group(1)) if match else None


def read_settings(path):
    """Variables of a make settings file, with continued lines joined."""
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise NetlistError(f"cannot read settings {path}: {error.strerror}")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical_only(self):
        return self.kind.startswith("CORE SPACER") or self.kind.startswith("CORE WELLTAP") or self.kind.startswith("ENDCAP")

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}

    def net(self, pin):
        bits = self.pins.get(pin)
        if bits is None:
            return None
        if len(bits) != 1:
            raise NetlistError(f"pin {pin} of {self.name} has {len(bits)} bits, one expected")
        return bits[0]


def default_lef_files():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(platform, "asap7_tech_*.lef")))
    files += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    files += [os.path.join(platform, f"{name}.lef") for name in
              ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")]
    return files


def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"cannot read LEF {path}")
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if (words[0] == "MACRO" or words[0] == "SITE" and cell is None) and len(words) == 2:
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell.kind = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    cell.width = float(words[1])
                    cell.height = float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cell.pins[re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        cell = None
                        pin = None
    if not cells:
        raise NetlistError("no cells in the LEF files")
    return cells


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        yield kind, value


def constant_bits(text):
    width_text, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = int(digits)
        width = int(width_text) if width_text else 32
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    bits = []
    for digit in digits.lower():
        if digit in "xz?":
            bits += ["1'bx"] * bits_per_digit
        else:
            bits += list(format(int(digit, 16), f"0{bits_per_digit}b"))
    bits = [b if b.startswith("1'b") else f"1'b{b}" for b in bits]
    width = int(width_text) if width_text else len(bits)
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.name = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self._drivers = None
        self._loads = None
        if not os.path.isfile(path):
            raise NetlistError(f"cannot read netlist {path}")
        with open(path) as handle:
            self._parse(list(tokens(handle.read())))
        if self.name is None:
            raise NetlistError(f"{path} holds no module")

    # Parse the single flat module
    def _parse(self, items):
        self.items = items
        self.at = 0
        modules = 0
        while self.at < len(items):
            kind, value = self._next()
            if value != "module":
                raise NetlistError(f"expected 'module', found {value!r}")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path} holds more than one module; a flat netlist is needed")
            self._module()
        del self.items

    def _next(self):
        if self.at >= len(self.items):
            raise NetlistError("netlist ends inside a statement")
        item = self.items[self.at]
        self.at += 1
        return item

    def _peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def _expect(self, wanted):
        kind, value = self._next()
        if value != wanted:
            raise NetlistError(f"expected {wanted!r}, found {value!r}")

    def _module(self):
        kind, self.name = self._next()
        if self._peek() == "(":
            while self._next()[1] != ")":
                pass
        self._expect(";")
        while True:
            kind, value = self._next()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self._declaration(value)
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance(value)
            else:
                raise NetlistError(f"unexpected {value!r} in module {self.name}")

    def _range(self):
        self._expect("[")
        msb = int(self._next()[1])
        self._expect(":")
        lsb = int(self._next()[1])
        self._expect("]")
        return msb, lsb

    def _declaration(self, keyword):
        bounds = None
        if self._peek() in ("wire", "reg", "logic"):
            self._next()
        if self._peek() == "[":
            bounds = self._range()
        while True:
            kind, name = self._next()
            if bounds:
                self.buses[name] = bounds
            if keyword in ("input", "output", "inout"):
                self.ports[name] = keyword
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"unexpected {separator!r} in the declaration of {name}")

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def _expression(self):
        kind, value = self._next()
        if value == "{":
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in a concatenation")
        if kind == "constant":
            return constant_bits(value)
        if kind == "number":
            return constant_bits(f"32'd{value}")
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in an expression")
        if self._peek() == "[":
            self._next()
            high = int(self._next()[1])
            low = high
            if self._peek() == ":":
                self._next()
                low = int(self._next()[1])
            self._expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return self.bits(value)

    def _assign(self):
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, master):
        if self._peek() == "#":
            raise NetlistError(f"parameters on an instance of {master} are not expected in a mapped netlist")
        kind, name = self._next()
        instance = Instance(name, master)
        self._expect("(")
        if self._peek() != ")":
            while True:
                self._expect(".")
                pin = self._next()[1]
                self._expect("(")
                bits = [] if self._peek() == ")" else self._expression()
                self._expect(")")
                instance.pins[pin] = bits
                separator = self._next()[1]
                if separator == ")":
                    break
                if separator != ",":
                    raise NetlistError(f"unexpected {separator!r} in the pins of {name}")
        else:
            self._next()
        self._expect(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = instance

    # Follow assigns, which may come after the instances that use them
    def canonical(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    def cell(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            raise NetlistError(f"no LEF for {instance.master} (instance {instance.name})")
        return cell

    def port_bits(self, direction=None):
        found = []
        for name, kind in self.ports.items():
            if direction is None or kind == direction:
                found += self.bits(name)
        return found

    def _index(self):
        drivers = {}
        loads = {}
        for bit in self.port_bits("input"):
            drivers[self.canonical(bit)] = ("port", bit)
        for bit in self.port_bits("output"):
            loads.setdefault(self.canonical(bit), []).append(("port", bit))
        for instance in self.instances.values():
            cell = self.cell(instance)
            for pin, bits in instance.pins.items():
                direction = cell.pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.master} has no pin {pin} in its LEF (instance {instance.name})")
                for bit in bits:
                    net = self.canonical(bit)
                    if direction == "output":
                        if net in drivers:
                            raise NetlistError(f"net {net} has two drivers: {drivers[net]} and {instance.name}/{pin}")
                        drivers[net] = (instance, pin)
                    else:
                        loads.setdefault(net, []).append((instance, pin))
        self._drivers = drivers
        self._loads = loads

    def driver(self, net):
        if self._drivers is None:
            self._index()
        return self._drivers.get(self.canonical(net))

    def loads(self, net):
        if self._loads is None:
            self._index()
        return self._loads.get(self.canonical(net), [])


def read(path, lef_files=None):
    cells = read_lef(lef_files or default_lef_files())
    return Netlist(path, cells)
