# Jhansi-PPE bundle-level model

from dataclasses import dataclass, field

from .isa import (
    ALU_NAMES, CLASS_ALU32, CLASS_JMP, CLASS_JMP32, JUMP_NAMES,
    LOADS, MASK32, MASK64, OP_BE, OP_CALL, OP_EXIT, OP_JA,
    OP_LE, OP_LOOP, OP_LOOPSET, PROGRAM_BUNDLES, STORES_IMM, STORES_REG,
    decode_bundle, sign_extend,
)

THREADS = 4
REGISTERS = 11
FRAME_POINTER = 0x1200
WINDOW_BYTES = 512
STACK_BASE = 0x1000
STACK_BYTES = 512
MAX_PACKET_WORDS = 64
LOOP_TABLE_ENTRIES = 16
MAP_MULTIPLIER = 0x9E3779B97F4A7C15

# Verdicts
ABORTED, DROP, PASS, TX, REDIRECT = range(5)
VERDICT_NAMES = ("ABORTED", "DROP", "PASS", "TX", "REDIRECT")

# Abort causes
CAUSE_NONE = 0
CAUSE_ILLEGAL = 1
CAUSE_MISALIGNED = 2
CAUSE_ADDRESS = 3
CAUSE_LOOP = 4
CAUSE_VERDICT = 5

# Thread states
IDLE, LOADING, READY, PARKED, DRAINING = range(5)


class UndefinedRead(RuntimeError):
    """A program read a register or byte that it had not written."""


class RunawayProgram(RuntimeError):
    pass


def map_response(key, map_id, function):
    return ((key ^ (map_id & MASK32)) * MAP_MULTIPLIER + (function & 0xFF)) & MASK64


def map_request_word(key, map_id, function, tag):
    return ((key & MASK64)
            | (map_id & MASK32) << 64
            | (function & 0xFF) << 96
            | (tag & 0x1F) << 104)


# Decode and legality

@dataclass(frozen=True)
class Decoded:
    slots: tuple
    legal: bool
    reads: frozenset
    lane_writes: frozenset
    load_destination: object
    long_kind: object
    full: bool
    instructions: int


def _valid_register(number):
    return 0 <= number < REGISTERS


def _slot_effects(ins, slot):
    """Return (legal, reads, writes, long kind) for one instruction in one slot."""
    op = ins.opcode
    if op == 0:
        return True, set(), set(), None

    # ALU slots
    if ins.is_alu:
        if slot == 2:
            return False, set(), set(), None
        code = ins.code
        if code not in ALU_NAMES:
            return False, set(), set(), None
        if code == 0xD:
            if op not in (OP_LE, OP_BE) or ins.imm not in (16, 32, 64):
                return False, set(), set(), None
            reads = {ins.dst}
        elif code == 0x8:
            reads = {ins.dst}
        else:
            reads = set() if code == 0xB else {ins.dst}
            if ins.uses_register_source:
                reads.add(ins.src)
        registers = reads | {ins.dst}
        if not all(_valid_register(r) for r in registers):
            return False, set(), set(), None
        long_kind = None
        if code == 0x2:
            long_kind = "mul"
        elif code in (0x3, 0x9):
            long_kind = "div"
        return True, reads, {ins.dst}, long_kind

    if slot != 2:
        return False, set(), set(), None

    # Slot 2 operations
    if op in LOADS:
        if not (_valid_register(ins.dst) and _valid_register(ins.src)):
            return False, set(), set(), None
        return True, {ins.src}, {ins.dst}, None
    if op in STORES_IMM:
        return _valid_register(ins.dst), {ins.dst}, set(), None
    if op in STORES_REG:
        ok = _valid_register(ins.dst) and _valid_register(ins.src)
        return ok, {ins.dst, ins.src}, set(), None
    if op == OP_JA or op == OP_EXIT:
        return True, ({0} if op == OP_EXIT else set()), set(), None
    if op == OP_CALL:
        return True, {1, 2}, {0}, "map"
    if op in (OP_LOOP, OP_LOOPSET):
        return True, set(), set(), None
    if ins.klass in (CLASS_JMP, CLASS_JMP32) and ins.code in JUMP_NAMES:
        reads = {ins.dst}
        if ins.uses_register_source:
            reads.add(ins.src)
        return all(_valid_register(r) for r in reads), reads, set(), None
    return False, set(), set(), None


def decode(word):
    slots = decode_bundle(word)
    legal = True
    reads = set()
    writes_by_slot = []
    longs = []
    for index, ins in enumerate(slots):
        ok, slot_reads, slot_writes, long_kind = _slot_effects(ins, index)
        legal &= ok
        reads |= slot_reads
        writes_by_slot.append(slot_writes)
        if 10 in slot_writes:
            legal = False
        if long_kind:
            longs.append((index, long_kind, slot_writes))

    # Long operation rules
    if len(longs) > 1:
        legal = False
    if longs and slots[2].opcode in (OP_EXIT, OP_LOOP):
        legal = False
    for index, _, destination in longs:
        for other, other_writes in enumerate(writes_by_slot):
            if other != index and destination & other_writes:
                legal = False

    load_destination = slots[2].dst if slots[2].opcode in LOADS else None
    lane_writes = set(writes_by_slot[0]) | set(writes_by_slot[1])
    long_kind = longs[0][1] if longs and legal else None
    count = sum(1 for ins in slots if ins.opcode)
    if not legal:
        reads = set()
    return Decoded(slots, legal, frozenset(reads), frozenset(lane_writes),
                   load_destination, long_kind, count == 3, count)


# Thread context

@dataclass
class Context:
    registers: list = field(default_factory=lambda: [0] * REGISTERS)
    defined: list = field(default_factory=lambda: [False] * REGISTERS)
    counters: list = field(default_factory=lambda: [0] * 4)
    window: bytearray = field(default_factory=lambda: bytearray(WINDOW_BYTES))
    window_defined: bytearray = field(default_factory=lambda: bytearray(WINDOW_BYTES))
    stack: bytearray = field(default_factory=lambda: bytearray(STACK_BYTES))
    stack_defined: bytearray = field(default_factory=lambda: bytearray(STACK_BYTES))
    pc: int = 0
    packet_id: int = 0
    length: int = 0
    bundles: int = 0
    instructions: int = 0
    map_requests: list = field(default_factory=list)


@dataclass
class Step:
    pc: int
    decoded: Decoded
    redirect: bool = False
    ended: bool = False
    map_request: object = None


@dataclass
class Outcome:
    packet_id: int
    thread: int
    length: int
    verdict: int
    cause: int
    window: bytes
    bundles: int
    instructions: int
    map_requests: list
    start_cycle: int = 0
    end_cycle: int = 0

    def descriptor(self):
        return ((self.verdict & 0xFF)
                | (self.packet_id & 0xFF) << 8
                | (self.length & 0x3FF) << 16
                | (self.thread & 0x7) << 32
                | (self.cause & 0xF) << 40)

    def egress_words(self):
        """Words as (first, last, bytes, data)."""
        carries_packet = self.verdict in (PASS, TX, REDIRECT)
        words = [(1, 0 if carries_packet else 1, 0, self.descriptor())]
        if carries_packet:
            count = (self.length + 7) // 8
            for index in range(count):
                chunk = bytearray(self.window[8 * index:min(8 * index + 8, self.length)])
                chunk += bytes(8 - len(chunk))
                last = index == count - 1
                words.append((0, int(last), self.length % 8 if last else 0,
                              int.from_bytes(chunk, "little")))
        return words


def packet_words(packet_id, data):
    """Ingress words as (first, last, bytes, id, data) for one packet."""
    count = max(1, (len(data) + 7) // 8)
    words = []
    for index in range(count):
        chunk = bytearray(data[8 * index:8 * index + 8])
        chunk += bytes(8 - len(chunk))
        last = index == count - 1
        words.append((int(index == 0), int(last), len(data) % 8 if last else 0,
                      packet_id, int.from_bytes(chunk, "little")))
    return words


def _alu(ins, dst_value, operand):
    code = ins.code
    if ins.opcode in (OP_LE, OP_BE):
        width = ins.imm // 8
        value = dst_value & ((1 << ins.imm) - 1)
        if ins.opcode == OP_BE:
            value = int.from_bytes(value.to_bytes(width, "little"), "big")
        return value

    if ins.klass == CLASS_ALU32:
        bits, mask = 32, MASK32
    else:
        bits, mask = 64, MASK64
    a = dst_value & mask
    b = operand & mask
    shift = b % bits
    if code == 0x0:
        result = a + b
    elif code == 0x1:
        result = a - b
    elif code == 0x2:
        result = a * b
    elif code == 0x3:
        result = a // b if b else 0
    elif code == 0x4:
        result = a | b
    elif code == 0x5:
        result = a & b
    elif code == 0x6:
        result = a << shift
    elif code == 0x7:
        result = a >> shift
    elif code == 0x8:
        result = -a
    elif code == 0x9:
        result = a % b if b else a
    elif code == 0xA:
        result = a ^ b
    elif code == 0xB:
        result = b
    elif code == 0xC:
        result = sign_extend(a, bits) >> shift
    else:
        raise ValueError(f"no ALU operation {ins.opcode:#x}")
    return result & mask


def _compare(ins, a, b):
    if ins.klass == CLASS_JMP32:
        a &= MASK32
        b &= MASK32
        bits = 32
    else:
        bits = 64
    sa, sb = sign_extend(a, bits), sign_extend(b, bits)
    return {
        0x1: a == b, 0x2: a > b, 0x3: a >= b, 0x4: (a & b) != 0, 0x5: a != b,
        0x6: sa > sb, 0x7: sa >= sb, 0xA: a < b, 0xB: a <= b, 0xC: sa < sb,
        0xD: sa <= sb,
    }[ins.code]


class Core:
    """The program store, the loop-bound table and THREADS thread contexts."""

    def __init__(self, program, loop_bounds=None, entry_pc=0, threads=THREADS,
                 strict=True, epoch=0):
        words = list(program) + [0] * (PROGRAM_BUNDLES - len(program))
        self.decoded = [decode(w) for w in words[:PROGRAM_BUNDLES]]
        bounds = list(loop_bounds or [])
        self.loop_bounds = [b & 0xFFFF for b in bounds] + [0] * (LOOP_TABLE_ENTRIES - len(bounds))
        self.entry_pc = entry_pc % PROGRAM_BUNDLES
        self.contexts = [Context() for _ in range(threads)]
        self.strict = strict
        self.epoch = epoch
        self.results = {}

    # Program start

    def start(self, thread, packet_id, data):
        context = self.contexts[thread]
        length = min(len(data), WINDOW_BYTES)
        context.window[:length] = data[:length]
        context.window_defined[:] = bytes(WINDOW_BYTES)
        context.window_defined[:length] = b"\x01" * length
        context.stack_defined[:] = bytes(STACK_BYTES)
        context.defined = [False] * REGISTERS
        context.registers[1] = length
        context.defined[1] = True
        context.registers[10] = FRAME_POINTER
        context.defined[10] = True
        context.counters = [0] * 4
        context.pc = self.entry_pc
        context.packet_id = packet_id
        context.length = length
        context.bundles = 0
        context.instructions = 0
        self.results[thread] = None
        context.map_requests = []

    # Register and memory access

    def _read(self, context, number):
        if self.strict and not context.defined[number]:
            raise UndefinedRead(f"r{number} read before written at bundle {context.pc}")
        return context.registers[number]

    def _locate(self, address, size):
        if STACK_BASE <= address < STACK_BASE + STACK_BYTES:
            if address % size:
                return None, CAUSE_MISALIGNED
            return ("stack", address - STACK_BASE), CAUSE_NONE
        if address + size <= WINDOW_BYTES:
            return ("window", address), CAUSE_NONE
        return None, CAUSE_ADDRESS

    def _memory(self, context, space):
        if space == "stack":
            return context.stack, context.stack_defined
        return context.window, context.window_defined

    # One bundle

    def step(self, thread):
        context = self.contexts[thread]
        pc = context.pc
        decoded = self.decoded[pc]
        record = Step(pc, decoded)
        if not decoded.legal:
            return self._finish(thread, record, ABORTED, CAUSE_ILLEGAL)

        # Operands as before the bundle
        values = {r: self._read(context, r) for r in sorted(decoded.reads)}
        writes = []
        next_pc = (pc + 1) % PROGRAM_BUNDLES

        # ALU slots
        for ins in decoded.slots[:2]:
            if ins.is_nop:
                continue
            if ins.uses_register_source and ins.code not in (0x8, 0xD):
                operand = values[ins.src]
            else:
                operand = ins.imm & MASK64
            dst_value = values.get(ins.dst, 0)
            writes.append((ins.dst, _alu(ins, dst_value, operand)))

        # Slot 2
        ins = decoded.slots[2]
        op = ins.opcode
        store = None
        if op in LOADS:
            size, signed = LOADS[op]
            address = (values[ins.src] + ins.off) & MASK64
            place, cause = self._locate(address, size)
            if place is None:
                return self._finish(thread, record, ABORTED, cause)
            data, defined = self._memory(context, place[0])
            offset = place[1]
            if self.strict and not all(defined[offset:offset + size]):
                raise UndefinedRead(f"{place[0]} bytes {offset}..{offset + size - 1} "
                                    f"read before written at bundle {pc}")
            value = int.from_bytes(data[offset:offset + size], "little")
            if signed:
                value = sign_extend(value, 8 * size) & MASK64
            writes.append((ins.dst, value))
        elif op in STORES_IMM or op in STORES_REG:
            if op in STORES_IMM:
                size = STORES_IMM[op]
                value = ins.imm & MASK64
            else:
                size = STORES_REG[op]
                value = values[ins.src]
            address = (values[ins.dst] + ins.off) & MASK64
            place, cause = self._locate(address, size)
            if place is None:
                return self._finish(thread, record, ABORTED, cause)
            store = (place, size, value)
        elif op == OP_JA:
            next_pc = (pc + 1 + ins.off) % PROGRAM_BUNDLES
            record.redirect = True
        elif op == OP_EXIT:
            verdict = values[0]
            self._apply(context, writes, None)
            if verdict <= REDIRECT:
                return self._finish(thread, record, verdict, CAUSE_NONE)
            return self._finish(thread, record, ABORTED, CAUSE_VERDICT)
        elif op == OP_CALL:
            function = ins.imm & 0xFF
            tag = (self.epoch & 3) << 3 | (thread & 7)
            request = map_request_word(values[2], values[1], function, tag)
            context.map_requests.append(request)
            record.map_request = request
            record.redirect = True
            writes.append((0, map_response(values[2], values[1], function)))
        elif op == OP_LOOP:
            number = ins.dst & 3
            if context.counters[number] == 0:
                return self._finish(thread, record, ABORTED, CAUSE_LOOP)
            context.counters[number] -= 1
            next_pc = (pc + 1 + ins.off) % PROGRAM_BUNDLES
            record.redirect = True
        elif op == OP_LOOPSET:
            context.counters[ins.dst & 3] = self.loop_bounds[ins.imm & 0xF]
        elif op != 0:
            if _compare(ins, values[ins.dst],
                        values[ins.src] if ins.uses_register_source else ins.imm & MASK64):
                next_pc = (pc + 1 + ins.off) % PROGRAM_BUNDLES
                record.redirect = True

        self._apply(context, writes, store)
        context.pc = next_pc
        context.bundles += 1
        context.instructions += decoded.instructions
        return record

    def _apply(self, context, writes, store):
        # Later entries are higher slots, so they win on the same register
        for number, value in writes:
            context.registers[number] = value & MASK64
            context.defined[number] = True
        if store:
            (space, offset), size, value = store
            data, defined = self._memory(context, space)
            data[offset:offset + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")
            defined[offset:offset + size] = b"\x01" * size

    def _finish(self, thread, record, verdict, cause):
        context = self.contexts[thread]
        context.bundles += 1
        context.instructions += record.decoded.instructions
        record.ended = True
        record.redirect = True
        self.results[thread] = Outcome(
            packet_id=context.packet_id, thread=thread, length=context.length,
            verdict=verdict, cause=cause, window=bytes(context.window),
            bundles=context.bundles, instructions=context.instructions,
            map_requests=list(context.map_requests))
        return record

    # Whole program on one thread

    def run_packet(self, thread, packet_id, data, limit=200_000):
        self.start(thread, packet_id, data)
        for _ in range(limit):
            if self.step(thread).ended:
                return self.results[thread]
        raise RunawayProgram(f"packet {packet_id} ran past {limit} bundles")
