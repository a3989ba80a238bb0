# Reference model unit tests

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import (  # noqa: E402
    ABORTED, CAUSE_ADDRESS, CAUSE_ILLEGAL, CAUSE_LOOP, CAUSE_MISALIGNED,
    CAUSE_NONE, CAUSE_VERDICT, DROP, PASS, REDIRECT, TX, Core, Machine, Program,
    UndefinedRead, decode, map_request_word, map_response, packet_words,
)
from model.isa import Instruction, assemble_instruction, decode_bundle, encode_bundle  # noqa: E402

M64 = (1 << 64) - 1
A = 0xF123_4567_89AB_CDEF
B = 0x0000_0000_8000_0003


def prepare(text, registers=None, data=bytes(range(64)), bounds=None, entry=0):
    core = Core(Program(entry).text(text).image(), bounds, entry)
    core.start(0, 0x5A, data)
    context = core.contexts[0]
    for number, value in (registers or {}).items():
        context.registers[number] = value & M64
        context.defined[number] = True
    return core, context


def run(text, registers=None, data=bytes(range(64)), bounds=None, entry=0):
    core, context = prepare(text, registers, data, bounds, entry)
    for _ in range(10_000):
        if core.step(0).ended:
            return core.results[0], context
    raise AssertionError("program did not end")


def alu(text, dst=A, src=B):
    core, context = prepare(text, {2: dst, 3: src})
    core.step(0)
    return context.registers[2]


# ALU64

@pytest.mark.parametrize("text, expected", [
    ("add r2, r3", (A + B) & M64),
    ("add r2, -1", (A - 1) & M64),
    ("sub r2, r3", (A - B) & M64),
    ("mul r2, r3", (A * B) & M64),
    ("div r2, r3", A // B),
    ("div r2, -1", 0),
    ("or r2, r3", A | B),
    ("and r2, r3", A & B),
    ("and r2, -16", A & ~15 & M64),
    ("lsh r2, 4", (A << 4) & M64),
    ("rsh r2, 4", A >> 4),
    ("neg r2", -A & M64),
    ("mod r2, r3", A % B),
    ("xor r2, r3", A ^ B),
    ("mov r2, r3", B),
    ("mov r2, -2", M64 - 1),
    ("arsh r2, 8", (A >> 8) | (0xFF << 56)),
])
def test_alu64(text, expected):
    assert alu(text) == expected


def test_shift_amount_wraps():
    assert alu("lsh r2, r3", src=68) == (A << 4) & M64
    assert alu("rsh r2, r3", src=64 + 60) == A >> 60
    assert alu("arsh r2, 65") == ((A >> 1) | (1 << 63))
    assert alu("lsh32 r2, 33") == ((A << 1) & 0xFFFF_FFFF)
    assert alu("rsh32 r2, r3", src=36) == (A & 0xFFFF_FFFF) >> 4


# ALU32

@pytest.mark.parametrize("text, expected", [
    ("add32 r2, r3", ((A & 0xFFFF_FFFF) + B) & 0xFFFF_FFFF),
    ("sub32 r2, r3", ((A & 0xFFFF_FFFF) - B) & 0xFFFF_FFFF),
    ("mul32 r2, r3", ((A & 0xFFFF_FFFF) * B) & 0xFFFF_FFFF),
    ("div32 r2, r3", (A & 0xFFFF_FFFF) // 0x8000_0003),
    ("div32 r2, -1", 0),
    ("mod32 r2, 10", (A & 0xFFFF_FFFF) % 10),
    ("or32 r2, r3", (A | B) & 0xFFFF_FFFF),
    ("and32 r2, -1", A & 0xFFFF_FFFF),
    ("xor32 r2, r3", (A ^ B) & 0xFFFF_FFFF),
    ("mov32 r2, -1", 0xFFFF_FFFF),
    ("mov32 r2, r3", B & 0xFFFF_FFFF),
    ("neg32 r2", -(A & 0xFFFF_FFFF) & 0xFFFF_FFFF),
    ("arsh32 r2, 4", 0xF89A_BCDE),
    ("rsh32 r2, 4", 0x089A_BCDE),
    ("lsh32 r2, 4", 0x9ABC_DEF0),
])
def test_alu32(text, expected):
    assert alu(text) == expected


def test_divide_by_zero():
    assert alu("div r2, r3", src=0) == 0
    assert alu("div32 r2, 0") == 0
    assert alu("mod r2, r3", src=0) == A
    assert alu("mod32 r2, 0") == A & 0xFFFF_FFFF
    assert alu("mod32 r2, r3", src=1 << 32) == A & 0xFFFF_FFFF


@pytest.mark.parametrize("text, expected", [
    ("le16 r2", 0xCDEF),
    ("le32 r2", 0x89AB_CDEF),
    ("le64 r2", A),
    ("be16 r2", 0xEFCD),
    ("be32 r2", 0xEFCD_AB89),
    ("be64 r2", 0xEFCD_AB89_6745_23F1),
])
def test_byte_order(text, expected):
    assert alu(text) == expected


def test_slots_read_before_bundle_and_higher_slot_wins():
    core, context = prepare("add r2, r3 | mov r3, r2 | stxdw [r6+0], r2", {2: 5, 3: 7, 6: 0})
    core.step(0)
    assert context.registers[2] == 12
    assert context.registers[3] == 5
    assert context.window[:8] == (5).to_bytes(8, "little")
    core, context = prepare("mov r2, 1 | mov r2, 2 | ldxb r2, [r6+9]", {6: 0})
    core.step(0)
    assert context.registers[2] == 9
    core, context = prepare("mov r2, 1 | mov r2, 2 |")
    core.step(0)
    assert context.registers[2] == 2


# Loads and stores

DATA = bytes([0x10 + i for i in range(56)]) + bytes([0x80, 0xFF, 0x7F, 0x90, 0xA0, 0xB0, 0xC0, 0xD0])


@pytest.mark.parametrize("text, expected", [
    ("ldxb r2, [r6+56]", 0x80),
    ("ldsxb r2, [r6+56]", (-0x80) & M64),
    ("ldxh r2, [r6+56]", 0xFF80),
    ("ldsxh r2, [r6+56]", 0xFFFF_FFFF_FFFF_FF80),
    ("ldxw r2, [r6+56]", 0x907F_FF80),
    ("ldsxw r2, [r6+56]", 0xFFFF_FFFF_907F_FF80),
    ("ldsxw r2, [r6+57]", 0xFFFF_FFFF_A090_7FFF),
    ("ldxdw r2, [r6+56]", 0xD0C0_B0A0_907F_FF80),
    ("ldsxb r2, [r6+58]", 0x7F),
    ("ldxw r2, [r6+30]", 0x3130_2F2E),
    ("ldxdw r2, [r6+46]", 0x4544_4342_4140_3F3E),
    ("ldxh r2, [r6+31]", 0x302F),
    ("ldxdw r2, [r10-4608]", 0x1716_1514_1312_1110),
])
def test_loads(text, expected):
    core, context = prepare(f"| | {text}", {6: 0}, DATA)
    core.step(0)
    assert context.registers[2] == expected


def test_stores():
    text = """
        | | stw [r6+30], -2
        | | sth [r6+39], 0x12345
        | | stb [r6+47], 0x1ff
        | | stdw [r6+1], -3
        | | stxh [r6+31], r3
        | | stxdw [r10-8], r3
        | | stxw [r10-16], r3
        | | ldxdw r4, [r10-8]
        | | ldxw r5, [r10-16]
        | | exit
    """
    outcome, context = run(text, {0: PASS, 3: 0x1122_3344_5566_7788, 6: 0}, DATA)
    window = outcome.window
    assert window[1:9] == (-3 & M64).to_bytes(8, "little")
    assert window[0] == DATA[0] and window[9] == DATA[9]
    assert window[30:34] == bytes([0xFE, 0x88, 0x77, 0xFF])
    assert window[39:41] == bytes([0x45, 0x23]) and window[41] == DATA[41]
    assert window[47] == 0xFF and window[46] == DATA[46] and window[48] == DATA[48]
    assert context.registers[4] == 0x1122_3344_5566_7788
    assert context.registers[5] == 0x5566_7788


@pytest.mark.parametrize("text, cause", [
    ("ldxw r2, [r10-6]", CAUSE_MISALIGNED),
    ("stxh [r10-3], r3", CAUSE_MISALIGNED),
    ("stdw [r10-12], 1", CAUSE_MISALIGNED),
    ("ldxw r2, [r6+510]", CAUSE_ADDRESS),
    ("ldxb r2, [r6+512]", CAUSE_ADDRESS),
    ("ldxb r2, [r6-1]", CAUSE_ADDRESS),
    ("ldxdw r2, [r10+0]", CAUSE_ADDRESS),
    ("stxb [r6+0x800], r3", CAUSE_ADDRESS),
])
def test_address_faults(text, cause):
    outcome, _ = run(f"| | {text}\n| | exit", {0: PASS, 3: 1, 6: 0})
    assert (outcome.verdict, outcome.cause) == (ABORTED, cause)


def test_window_edges_and_stack_edges():
    outcome, context = run("""
        | | stxdw [r6+504], r3
        | | stxb [r6+511], r3
        | | stxdw [r10-512], r3
        | | ldxdw r4, [r10-512]
        | | exit
    """, {0: PASS, 3: 0xAB, 6: 0})
    assert outcome.verdict == PASS and context.registers[4] == 0xAB


def test_unwritten_reads_are_reported():
    with pytest.raises(UndefinedRead):
        run("add r2, 1 | |\n| | exit", {0: PASS})
    with pytest.raises(UndefinedRead):
        run("| | ldxdw r2, [r10-8]\n| | exit", {0: PASS})
    with pytest.raises(UndefinedRead):
        run("| | ldxb r2, [r6+20]\n| | exit", {0: PASS, 6: 0}, bytes(20))


# Illegal bundles

ILLEGAL = [
    "mul r3, r4 | mul r5, r4 |",
    "mul r3, r4 | div r5, r4 |",
    "mod r3, r4 | | call 1",
    "mul r3, r4 | | exit",
    "| div r3, r4 | loop c0, +0",
    "mul r3, r4 | mov r3, 1 |",
    "add r5, 1 | mod r5, r4 |",
    "mul r3, r4 | | ldxw r3, [r6+0]",
    "mov r0, 1 | | call 3",
    "| add r0, r2 | call 3",
    "raw 0xe7, 3, 0, 0, 1 | |",
    "raw 0xf7, 3, 0, 0, 1 | |",
    "raw 0xd7, 3, 0, 0, 16 | |",
    "raw 0xd4, 3, 0, 0, 8 | |",
    "raw 0xdc, 3, 0, 0, 0 | |",
    "| | raw 0x18, 3, 0, 0, 1",
    "| | raw 0x99, 3, 6, 0, 0",
    "| | raw 0x06, 0, 0, 0, 0",
    "| | raw 0x86, 0, 0, 0, 1",
    "| | raw 0x96, 0, 0, 0, 0",
    "| | raw 0xe6, 0, 0, 0, 0",
    "| | raw 0xf6, 0, 0, 0, 0",
    "| | raw 0x0d, 0, 0, 0, 0",
    "| | raw 0x8d, 0, 0, 0, 0",
    "| | raw 0x07, 3, 0, 0, 1",
    "| | raw 0xed, 0, 0, 0, 0",
    "ldxw r3, [r6+0] | |",
    "| stxw [r6+0], r3 |",
    "| exit |",
    "jeq r3, 0, +0 | |",
    "mov r10, 5 | |",
    "| | ldxdw r10, [r6+0]",
    "| neg r10 |",
    "| | raw 0x01, 0, 0, 0, 0",
    "raw 0xbf, 11, 1, 0, 0 | |",
    "| | raw 0x61, 2, 12, 0, 0",
]


@pytest.mark.parametrize("text", ILLEGAL)
def test_illegal_bundles_abort_without_effect(text):
    core, context = prepare(f"mov r3, 1 | mov r4, 3 |\n{text}\n| | exit",
                            {0: PASS, 1: 4, 2: 9, 5: 5, 6: 0})
    core.step(0)
    before = list(context.registers), bytes(context.window)
    record = core.step(0)
    outcome = core.results[0]
    assert record.ended and (outcome.verdict, outcome.cause) == (ABORTED, CAUSE_ILLEGAL)
    assert (list(context.registers), bytes(context.window)) == before
    assert outcome.map_requests == []


@pytest.mark.parametrize("text", [
    "mul r3, r4 | add r5, r3 | ldxw r6, [r6+0]",
    "| div32 r5, r4 | jeq r5, 0, +0",
    "mov r2, 1 | mov r1, 7 | call 5",
    "mod r3, 7 | | stxdw [r6+0], r3",
    "| mul r9, r9 | loopset c0, 0",
    "neg r3 | le16 r4 | ja +0",
    "| | stxdw [r10-8], r10",
])
def test_legal_bundles(text):
    assert decode(encode_bundle(Program().text(text).slots()[0])).legal


# Control flow and verdicts

@pytest.mark.parametrize("value, verdict, cause", [
    (0, ABORTED, CAUSE_NONE), (1, DROP, CAUSE_NONE), (2, PASS, CAUSE_NONE),
    (3, TX, CAUSE_NONE), (4, REDIRECT, CAUSE_NONE), (5, ABORTED, CAUSE_VERDICT),
    ((1 << 32) | 2, ABORTED, CAUSE_VERDICT), (M64, ABORTED, CAUSE_VERDICT),
])
def test_verdicts(value, verdict, cause):
    outcome, _ = run("| | exit", {0: value})
    assert (outcome.verdict, outcome.cause) == (verdict, cause)


@pytest.mark.parametrize("condition, dst, src, taken", [
    ("jeq", 5, 5, True), ("jne", 5, 5, False), ("jgt", M64, 1, True),
    ("jsgt", M64, 1, False), ("jge", 3, 3, True), ("jsge", -4, -3, False),
    ("jlt", 1, M64, True), ("jslt", 1, M64, False), ("jle", 3, 3, True),
    ("jsle", -3, 2, True), ("jset", 6, 1, False), ("jset", 6, 2, True),
    ("jeq32", 1 << 32 | 7, 7, True), ("jgt32", 1 << 40, 1, False),
    ("jslt32", 0x8000_0000, 0, True), ("jsgt", 0x8000_0000, 0, True),
])
def test_conditional_jumps(condition, dst, src, taken):
    text = f"""
        | | {condition} r2, r3, +1
        mov r0, 1 | |
        | | exit
    """
    outcome, _ = run(text, {0: PASS, 2: dst, 3: src})
    assert outcome.verdict == (PASS if taken else DROP)


def test_jump_immediate_is_sign_extended():
    outcome, _ = run("| | jeq r2, -1, +1\nmov r0, 1 | |\n| | exit", {0: PASS, 2: M64})
    assert outcome.verdict == PASS
    outcome, _ = run("| | jeq32 r2, -1, +1\nmov r0, 1 | |\n| | exit", {0: PASS, 2: 0xFFFF_FFFF})
    assert outcome.verdict == PASS


def test_jumps_wrap_at_512():
    program = Program(510).text("""
        mov r0, 3 | | ja +2
        mov r0, 1 | | exit
        mov r0, 1 | | exit
        | | exit
    """)
    assert program.labels == {}
    core = Core(program.image(), None, 510)
    outcome = core.run_packet(0, 1, bytes(8))
    assert outcome.verdict == TX and outcome.bundles == 2


# Loop counters

def test_loop_counter_zero_at_start_aborts():
    outcome, _ = run("| | loop c1, +1\nmov r0, 2 | |\n| | exit")
    assert (outcome.verdict, outcome.cause) == (ABORTED, CAUSE_LOOP)


def test_loopset_and_loop_count():
    text = """
        mov r2, 0 | | loopset c2, 4
    top:
        add r2, 1 | | loop c2, top
    """
    outcome, context = run(text, bounds=[0, 0, 0, 0, 3])
    assert (outcome.verdict, outcome.cause) == (ABORTED, CAUSE_LOOP)
    assert outcome.bundles == 1 + 4


def test_counter_fields_use_low_bits():
    text = """
        mov r2, 0 | mov r0, 2 | loopset c5, 0x13
    top:
        add r2, 1 | | jeq r2, 3, done
        | | loop c1, top
    done:
        | | exit
    """
    outcome, context = run(text, bounds=[0, 0, 0, 3])
    assert outcome.verdict == PASS and context.registers[2] == 4


def test_nested_loops_reload_inner_bound():
    text = """
        mov r2, 0 | mov r3, 0 | loopset c0, 0
    outer:
        mov r4, 0 | | jge r2, 2, done
        add r2, 1 | | loopset c1, 1
    inner:
        | | jge r4, 3, inner_done
        add r4, 1 | add r3, 1 | loop c1, inner
    inner_done:
        | | loop c0, outer
    done:
        mov r0, 2 | | exit
    """
    outcome, context = run(text, {0: PASS}, bounds=[2, 3])
    assert outcome.verdict == PASS and context.registers[3] == 6


def test_counters_cleared_between_programs():
    program = Program().text("""
        mov r0, 2 | | jeq r1, 8, second
        | | loopset c3, 0
        | | exit
    second:
        | | loop c3, +1
        | | exit
    """).image()
    core = Core(program, [5])
    assert core.run_packet(0, 1, bytes(16)).verdict == PASS
    assert core.contexts[0].counters[3] == 5
    assert core.run_packet(0, 2, bytes(8)).cause == CAUSE_LOOP


# Maps

def test_map_call():
    outcome, context = run("""
        mov r2, r3 | mov r1, 0x77 |
        | | call 0x1ab
        | | exit
    """, {0: 9, 3: A, 4: 44})
    expected = ((A ^ 0x77) * 0x9E3779B97F4A7C15 + 0xAB) & M64
    assert map_response(A, 0x77, 0xAB) == expected
    assert context.registers[0] == expected and context.registers[4] == 44
    assert outcome.map_requests == [A | 0x77 << 64 | 0xAB << 96]
    assert map_request_word(1, 0x1_0000_0002, 3, 0x1D) == 1 | 2 << 64 | 3 << 96 | 0x1D << 104


# Packets and egress

def test_descriptor_and_egress_words():
    data = bytes(range(13))
    outcome, _ = run("| | exit", {0: TX}, data)
    words = outcome.egress_words()
    assert words[0] == (1, 0, 0, 3 | 0x5A << 8 | 13 << 16)
    assert words[1] == (0, 0, 0, int.from_bytes(data[:8], "little"))
    assert words[2] == (0, 1, 5, int.from_bytes(data[8:13], "little"))
    outcome, _ = run("| | ldxw r2, [r10-6]", {}, data)
    assert outcome.egress_words() == [(1, 1, 0, 0 | 0x5A << 8 | 13 << 16 | CAUSE_MISALIGNED << 40)]
    outcome.thread = 5
    assert outcome.descriptor() >> 32 == 5 | CAUSE_MISALIGNED << 8


def test_packet_words_and_long_packets():
    words = packet_words(7, bytes(range(16)))
    assert [(w[0], w[1], w[2]) for w in words] == [(1, 0, 0), (0, 1, 0)]
    program = Program().text("mov r0, 2 | |\n| | exit").image()
    outcomes, _ = Machine(Core(program), 0x1).run([(1, bytes(8 * 66 - 3))])
    assert outcomes[0].length == 512 and len(outcomes[0].egress_words()) == 65


def test_encoding_round_trip():
    instruction = assemble_instruction("ldsxh r4, [r6-3]")
    assert instruction == Instruction(0x89, 4, 6, -3, 0)
    assert Instruction.decode(instruction.encode()) == instruction
    slots = (assemble_instruction("add32 r3, -5"), instruction, assemble_instruction("jsle32 r2, r9, -7"))
    assert decode_bundle(encode_bundle(slots)) == slots
    assert encode_bundle(slots) >> 128 == slots[2].encode()


# Threads

def test_packets_go_to_lowest_idle_enabled_thread():
    program = Program().text("""
        mov r2, 1 | mov r1, 3 |
        | | call 1
        mov r0, 2 | |
        | | exit
    """).image()
    core = Core(program)
    outcomes, _ = Machine(core, 0xA, (5, 5)).run([(i, bytes(16)) for i in range(4)])
    assert sorted(o.thread for o in outcomes[:2]) == [1, 3]
    assert {o.thread for o in outcomes} == {1, 3}


def test_steered_packets_take_the_enabled_threads_in_turn():
    program = Program().text("""
        mov r0, 2 | |
        | | exit
    """).image()
    machine = Machine(Core(program), 0xB, steered=True)
    outcomes, _ = machine.run([(i, bytes(8)) for i in range(6)])
    assert {o.packet_id: o.thread for o in outcomes} == {0: 0, 1: 1, 2: 3, 3: 0, 4: 1, 5: 3}


def test_full_bundles_on_four_threads_lose_no_cycle():
    program = Program().text("""
        mov r6, 0 | mov r2, 0 | loopset c0, 0
    top:
        add r2, 1 | mov r3, r2 | ldxdw r4, [r6+0]
        add r5, 1 | mov r5, r4 | loop c0, top
    """).image()
    outcomes, schedule = Machine(Core(program, [300], strict=False), 0xF).run(
        [(i, bytes(64)) for i in range(4)])
    assert all(o.cause == CAUSE_LOOP for o in outcomes)
    assert schedule.window_cycles > 2000 and schedule.window_lost == 0


def test_load_used_in_the_next_bundle_issues_three_cycles_later():
    program = Program().text("""
        mov r6, 0 | mov r2, 0 |
        | | ldxb r3, [r6+0]
        add r2, r3 | |
        | | ldxb r4, [r6+1]
        mov r0, 2 | |
        add r2, r4 | | exit
    """).image()
    _, schedule = Machine(Core(program), 0x1).run([(1, bytes(8))])
    cycles = [cycle for cycle, _, _ in schedule.issues]
    assert cycles[2] - cycles[1] == 3
    assert cycles[4] - cycles[3] == 1 and cycles[5] - cycles[3] == 3
