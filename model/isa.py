# Jhansi-PPE instruction set

import re
from dataclasses import dataclass

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
PROGRAM_BUNDLES = 512
FRAME_REGISTER = 10

# Classes
CLASS_ALU32 = 0x04
CLASS_JMP = 0x05
CLASS_JMP32 = 0x06
CLASS_ALU64 = 0x07

# ALU operation codes, bits 7:4
ALU_CODES = {
    "add": 0x0, "sub": 0x1, "mul": 0x2, "div": 0x3, "or": 0x4, "and": 0x5,
    "lsh": 0x6, "rsh": 0x7, "neg": 0x8, "mod": 0x9, "xor": 0xA, "mov": 0xB,
    "arsh": 0xC, "end": 0xD,
}
ALU_NAMES = {code: name for name, code in ALU_CODES.items()}
LONG_ALU_CODES = {0x2, 0x3, 0x9}

# Loads and stores: opcode -> (size, sign extension)
LOADS = {0x61: (4, False), 0x69: (2, False), 0x71: (1, False), 0x79: (8, False),
         0x81: (4, True), 0x89: (2, True), 0x91: (1, True)}
STORES_IMM = {0x62: 4, 0x6A: 2, 0x72: 1, 0x7A: 8}
STORES_REG = {0x63: 4, 0x6B: 2, 0x73: 1, 0x7B: 8}
LOAD_MNEMONICS = {"ldxw": 0x61, "ldxh": 0x69, "ldxb": 0x71, "ldxdw": 0x79,
                  "ldsxw": 0x81, "ldsxh": 0x89, "ldsxb": 0x91}
STORE_MNEMONICS = {"stw": 0x62, "sth": 0x6A, "stb": 0x72, "stdw": 0x7A,
                   "stxw": 0x63, "stxh": 0x6B, "stxb": 0x73, "stxdw": 0x7B}

# Branch operation codes, bits 7:4
JUMP_CODES = {"jeq": 0x1, "jgt": 0x2, "jge": 0x3, "jset": 0x4, "jne": 0x5,
              "jsgt": 0x6, "jsge": 0x7, "jlt": 0xA, "jle": 0xB, "jslt": 0xC,
              "jsle": 0xD}
JUMP_NAMES = {code: name for name, code in JUMP_CODES.items()}
OP_JA = 0x05
OP_CALL = 0x85
OP_EXIT = 0x95
OP_LOOP = 0xE5
OP_LOOPSET = 0xF5
OP_LE = 0xD4
OP_BE = 0xDC


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


@dataclass(frozen=True)
class Instruction:
    opcode: int = 0
    dst: int = 0
    src: int = 0
    off: int = 0
    imm: int = 0

    def encode(self):
        return ((self.opcode & 0xFF)
                | (self.dst & 0xF) << 8
                | (self.src & 0xF) << 12
                | (self.off & 0xFFFF) << 16
                | (self.imm & MASK32) << 32)

    @classmethod
    def decode(cls, word):
        return cls(opcode=word & 0xFF,
                   dst=(word >> 8) & 0xF,
                   src=(word >> 12) & 0xF,
                   off=sign_extend(word >> 16, 16),
                   imm=sign_extend(word >> 32, 32))

    @property
    def klass(self):
        return self.opcode & 0x07

    @property
    def code(self):
        return self.opcode >> 4

    @property
    def uses_register_source(self):
        return bool(self.opcode & 0x08)

    @property
    def is_nop(self):
        return self.opcode == 0

    @property
    def is_alu(self):
        return self.klass in (CLASS_ALU32, CLASS_ALU64)

    @property
    def is_long(self):
        if self.opcode == OP_CALL:
            return True
        return self.is_alu and self.code in LONG_ALU_CODES


def encode_bundle(slots):
    word = 0
    for index, instruction in enumerate(slots):
        word |= instruction.encode() << (64 * index)
    return word


def decode_bundle(word):
    return tuple(Instruction.decode((word >> (64 * i)) & MASK64) for i in range(3))


# Disassembly

def _register(number):
    return f"r{number}"


def _memory(base, off):
    if off < 0:
        return f"[r{base}-{-off}]"
    return f"[r{base}+{off}]"


def disassemble(instruction, pc=None):
    ins = instruction
    op = ins.opcode
    if op == 0:
        return "nop"
    if ins.is_alu:
        width = "32" if ins.klass == CLASS_ALU32 else ""
        name = ALU_NAMES.get(ins.code)
        if op in (OP_LE, OP_BE):
            return f"{'le' if op == OP_LE else 'be'}{ins.imm} r{ins.dst}"
        if name is None or name == "end":
            return f"raw {op:#04x}, {ins.dst}, {ins.src}, {ins.off}, {ins.imm}"
        if name == "neg":
            return f"neg{width} r{ins.dst}"
        operand = _register(ins.src) if ins.uses_register_source else str(ins.imm)
        return f"{name}{width} r{ins.dst}, {operand}"
    if op in LOADS:
        name = next(k for k, v in LOAD_MNEMONICS.items() if v == op)
        return f"{name} r{ins.dst}, {_memory(ins.src, ins.off)}"
    if op in STORES_IMM or op in STORES_REG:
        name = next(k for k, v in STORE_MNEMONICS.items() if v == op)
        value = str(ins.imm) if op in STORES_IMM else _register(ins.src)
        return f"{name} {_memory(ins.dst, ins.off)}, {value}"
    target = f"{ins.off:+d}" if pc is None else str((pc + 1 + ins.off) % PROGRAM_BUNDLES)
    if op == OP_JA:
        return f"ja {target}"
    if op == OP_CALL:
        return f"call {ins.imm & 0xFF}"
    if op == OP_EXIT:
        return "exit"
    if op == OP_LOOP:
        return f"loop c{ins.dst}, {target}"
    if op == OP_LOOPSET:
        return f"loopset c{ins.dst}, {ins.imm}"
    if ins.klass in (CLASS_JMP, CLASS_JMP32) and ins.code in JUMP_NAMES:
        width = "32" if ins.klass == CLASS_JMP32 else ""
        operand = _register(ins.src) if ins.uses_register_source else str(ins.imm)
        return f"{JUMP_NAMES[ins.code]}{width} r{ins.dst}, {operand}, {target}"
    return f"raw {op:#04x}, {ins.dst}, {ins.src}, {ins.off}, {ins.imm}"


def disassemble_bundle(slots, pc=None):
    return " | ".join(disassemble(ins, pc) for ins in slots)


# Assembly

_REGISTER = re.compile(r"^r(\d+)$")
_MEMORY = re.compile(r"^\[\s*r(\d+)\s*(?:([+-])\s*(\w+))?\s*\]$")


class AssemblyError(ValueError):
    pass


def _parse_register(text):
    match = _REGISTER.match(text.strip())
    if not match or int(match.group(1)) > 15:
        raise AssemblyError(f"bad register {text!r}")
    return int(match.group(1))


def _parse_number(text):
    try:
        return int(text.strip(), 0)
    except ValueError as error:
        raise AssemblyError(f"bad number {text!r}") from error


def _parse_memory(text):
    match = _MEMORY.match(text.strip())
    if not match:
        raise AssemblyError(f"bad memory operand {text!r}")
    off = 0
    if match.group(2):
        off = _parse_number(match.group(3))
        if match.group(2) == "-":
            off = -off
    return int(match.group(1)), off


def _is_register(text):
    return bool(_REGISTER.match(text.strip()))


def _split_operands(text):
    operands = []
    depth = 0
    current = ""
    for character in text:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "," and depth == 0:
            operands.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        operands.append(current.strip())
    return operands


def assemble_instruction(text, pc=0, labels=None):
    labels = labels or {}
    text = text.strip()
    if not text or text == "nop":
        return Instruction()
    mnemonic, _, rest = text.partition(" ")
    operands = _split_operands(rest)

    def target(operand):
        if operand in labels:
            distance = (labels[operand] - pc - 1) % PROGRAM_BUNDLES
            return distance - PROGRAM_BUNDLES if distance >= PROGRAM_BUNDLES // 2 else distance
        if operand[0] in "+-":
            return _parse_number(operand)
        raise AssemblyError(f"unknown label {operand!r}")

    def counter(operand):
        if not operand.startswith("c"):
            raise AssemblyError(f"bad counter {operand!r}")
        return _parse_number(operand[1:])

    # Raw encodings
    if mnemonic == "raw":
        opcode, dst, src, off, imm = (_parse_number(x) for x in operands)
        return Instruction(opcode, dst, src, sign_extend(off, 16), sign_extend(imm, 32))

    # Byte order
    match = re.match(r"^(le|be)(\d+)$", mnemonic)
    if match:
        opcode = OP_LE if match.group(1) == "le" else OP_BE
        return Instruction(opcode, _parse_register(operands[0]), 0, 0, int(match.group(2)))

    # ALU operations
    match = re.match(r"^([a-z]+?)(32)?$", mnemonic)
    if match and match.group(1) in ALU_CODES and match.group(1) != "end":
        klass = CLASS_ALU32 if match.group(2) else CLASS_ALU64
        code = ALU_CODES[match.group(1)]
        dst = _parse_register(operands[0])
        if match.group(1) == "neg":
            return Instruction(code << 4 | klass, dst)
        if _is_register(operands[1]):
            return Instruction(code << 4 | 0x08 | klass, dst, _parse_register(operands[1]))
        return Instruction(code << 4 | klass, dst, 0, 0, sign_extend(_parse_number(operands[1]), 32))

    # Loads and stores
    if mnemonic in LOAD_MNEMONICS:
        base, off = _parse_memory(operands[1])
        return Instruction(LOAD_MNEMONICS[mnemonic], _parse_register(operands[0]), base, off)
    if mnemonic in STORE_MNEMONICS:
        opcode = STORE_MNEMONICS[mnemonic]
        base, off = _parse_memory(operands[0])
        if opcode in STORES_REG:
            return Instruction(opcode, base, _parse_register(operands[1]), off)
        return Instruction(opcode, base, 0, off, sign_extend(_parse_number(operands[1]), 32))

    # Branches and control
    if mnemonic == "ja":
        return Instruction(OP_JA, 0, 0, target(operands[0]))
    if mnemonic == "call":
        return Instruction(OP_CALL, 0, 0, 0, _parse_number(operands[0]))
    if mnemonic == "exit":
        return Instruction(OP_EXIT)
    if mnemonic == "loop":
        return Instruction(OP_LOOP, counter(operands[0]), 0, target(operands[1]))
    if mnemonic == "loopset":
        return Instruction(OP_LOOPSET, counter(operands[0]), 0, 0, _parse_number(operands[1]))
    match = re.match(r"^([a-z]+?)(32)?$", mnemonic)
    if match and match.group(1) in JUMP_CODES:
        klass = CLASS_JMP32 if match.group(2) else CLASS_JMP
        code = JUMP_CODES[match.group(1)]
        dst = _parse_register(operands[0])
        off = target(operands[2])
        if _is_register(operands[1]):
            return Instruction(code << 4 | 0x08 | klass, dst, _parse_register(operands[1]), off)
        return Instruction(code << 4 | klass, dst, 0, off, sign_extend(_parse_number(operands[1]), 32))

    raise AssemblyError(f"unknown instruction {text!r}")


class Program:
    """Bundles written in slot order, with labels resolved when the image is built."""

    def __init__(self, origin=0):
        self.origin = origin % PROGRAM_BUNDLES
        self.pc = self.origin
        self.sources = {}
        self.labels = {}

    def label(self, name):
        if name in self.labels:
            raise AssemblyError(f"label {name!r} defined twice")
        self.labels[name] = self.pc

    def bundle(self, slot0="", slot1="", slot2=""):
        if self.pc in self.sources:
            raise AssemblyError(f"bundle {self.pc} written twice")
        self.sources[self.pc] = (slot0, slot1, slot2)
        self.pc = (self.pc + 1) % PROGRAM_BUNDLES
        return self

    def text(self, source):
        """Add bundles from lines of 'slot0 | slot1 | slot2' and 'label:' lines."""
        for line in source.splitlines():
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            if line.endswith(":"):
                self.label(line[:-1].strip())
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) > 3:
                raise AssemblyError(f"more than three slots: {line!r}")
            self.bundle(*fields)
        return self

    def __len__(self):
        return len(self.sources)

    def slots(self):
        result = {}
        for pc, texts in self.sources.items():
            try:
                result[pc] = tuple(assemble_instruction(t, pc, self.labels) for t in texts) + \
                    (Instruction(),) * (3 - len(texts))
            except AssemblyError as error:
                raise AssemblyError(f"bundle {pc}: {error}") from error
        return result

    def image(self):
        words = [0] * PROGRAM_BUNDLES
        for pc, slots in self.slots().items():
            words[pc] = encode_bundle(slots)
        return words
