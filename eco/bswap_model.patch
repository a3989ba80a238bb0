Byte-swap ECO: the reference model and its tests

--- a/model/isa.py
+++ b/model/isa.py
@@ -45,6 +45,9 @@
 OP_LOOPSET = 0xF5
 OP_LE = 0xD4
 OP_BE = 0xDC
+OP_BSWAP = 0xD7
+BYTE_ORDER_OPCODES = {"le": OP_LE, "be": OP_BE, "bswap": OP_BSWAP}
+BYTE_ORDER_NAMES = {opcode: name for name, opcode in BYTE_ORDER_OPCODES.items()}
 
 
 def sign_extend(value, bits):
@@ -135,8 +138,8 @@
     if ins.is_alu:
         width = "32" if ins.klass == CLASS_ALU32 else ""
         name = ALU_NAMES.get(ins.code)
-        if op in (OP_LE, OP_BE):
-            return f"{'le' if op == OP_LE else 'be'}{ins.imm} r{ins.dst}"
+        if op in (OP_LE, OP_BE, OP_BSWAP):
+            return f"{BYTE_ORDER_NAMES[op]}{ins.imm} r{ins.dst}"
         if name is None or name == "end":
             return f"raw {op:#04x}, {ins.dst}, {ins.src}, {ins.off}, {ins.imm}"
         if name == "neg":
@@ -258,9 +261,9 @@
         return Instruction(opcode, dst, src, sign_extend(off, 16), sign_extend(imm, 32))
 
     # Byte order
-    match = re.match(r"^(le|be)(\d+)$", mnemonic)
+    match = re.match(r"^(le|be|bswap)(\d+)$", mnemonic)
     if match:
-        opcode = OP_LE if match.group(1) == "le" else OP_BE
+        opcode = BYTE_ORDER_OPCODES[match.group(1)]
         return Instruction(opcode, _parse_register(operands[0]), 0, 0, int(match.group(2)))
 
     # ALU operations
--- a/model/core.py
+++ b/model/core.py
@@ -4,7 +4,7 @@
 
 from .isa import (
     ALU_NAMES, CLASS_ALU32, CLASS_JMP, CLASS_JMP32, JUMP_NAMES,
-    LOADS, MASK32, MASK64, OP_BE, OP_CALL, OP_EXIT, OP_JA,
+    LOADS, MASK32, MASK64, OP_BE, OP_BSWAP, OP_CALL, OP_EXIT, OP_JA,
     OP_LE, OP_LOOP, OP_LOOPSET, PROGRAM_BUNDLES, STORES_IMM, STORES_REG,
     decode_bundle, sign_extend,
 )
@@ -86,7 +86,7 @@
         if code not in ALU_NAMES:
             return False, set(), set(), None
         if code == 0xD:
-            if op not in (OP_LE, OP_BE) or ins.imm not in (16, 32, 64):
+            if op not in (OP_LE, OP_BE, OP_BSWAP) or ins.imm not in (16, 32, 64):
                 return False, set(), set(), None
             reads = {ins.dst}
         elif code == 0x8:
@@ -247,10 +247,10 @@
 
 def _alu(ins, dst_value, operand):
     code = ins.code
-    if ins.opcode in (OP_LE, OP_BE):
+    if ins.opcode in (OP_LE, OP_BE, OP_BSWAP):
         width = ins.imm // 8
         value = dst_value & ((1 << ins.imm) - 1)
-        if ins.opcode == OP_BE:
+        if ins.opcode in (OP_BE, OP_BSWAP):
             value = int.from_bytes(value.to_bytes(width, "little"), "big")
         return value
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,7 +10,7 @@
 from model import (  # noqa: E402
     ABORTED, CAUSE_ADDRESS, CAUSE_ILLEGAL, CAUSE_LOOP, CAUSE_MISALIGNED,
     CAUSE_NONE, CAUSE_VERDICT, DROP, PASS, REDIRECT, TX, Core, Machine, Program,
-    UndefinedRead, decode, map_request_word, map_response, packet_words,
+    UndefinedRead, decode, disassemble_bundle, map_request_word, map_response, packet_words,
 )
 from model.isa import Instruction, assemble_instruction, decode_bundle, encode_bundle  # noqa: E402
 
@@ -114,11 +114,27 @@
     ("be16 r2", 0xEFCD),
     ("be32 r2", 0xEFCD_AB89),
     ("be64 r2", 0xEFCD_AB89_6745_23F1),
+    ("bswap16 r2", 0xEFCD),
+    ("bswap32 r2", 0xEFCD_AB89),
+    ("bswap64 r2", 0xEFCD_AB89_6745_23F1),
 ])
 def test_byte_order(text, expected):
     assert alu(text) == expected
 
 
+@pytest.mark.parametrize("width", [16, 32, 64])
+@pytest.mark.parametrize("value", [A, B, M64, 0x0102_0304_0506_0708], ids=hex)
+def test_byte_swap_is_big_endian(width, value):
+    assert alu(f"bswap{width} r2", dst=value) == alu(f"be{width} r2", dst=value)
+
+
+def test_byte_swap_ignores_source_field():
+    core, context = prepare("raw 0xd7, 2, 12, 0, 32 | |", {2: A})
+    assert core.decoded[0].legal and core.decoded[0].reads == {2}
+    core.step(0)
+    assert context.registers[2] == 0xEFCD_AB89
+
+
 def test_slots_read_before_bundle_and_higher_slot_wins():
     core, context = prepare("add r2, r3 | mov r3, r2 | stxdw [r6+0], r2", {2: 5, 3: 7, 6: 0})
     core.step(0)
@@ -233,7 +249,13 @@
     "| add r0, r2 | call 3",
     "raw 0xe7, 3, 0, 0, 1 | |",
     "raw 0xf7, 3, 0, 0, 1 | |",
-    "raw 0xd7, 3, 0, 0, 16 | |",
+    "raw 0xd7, 3, 0, 0, 8 | |",
+    "| raw 0xd7, 3, 0, 0, 0 |",
+    "raw 0xd7, 3, 0, 0, 128 | |",
+    "raw 0xdf, 3, 0, 0, 16 | |",
+    "| raw 0xdf, 3, 0, 0, 64 |",
+    "| | bswap32 r3",
+    "raw 0xd7, 10, 0, 0, 16 | |",
     "raw 0xd4, 3, 0, 0, 8 | |",
     "raw 0xdc, 3, 0, 0, 0 | |",
     "| | raw 0x18, 3, 0, 0, 1",
@@ -280,6 +302,8 @@
     "mod r3, 7 | | stxdw [r6+0], r3",
     "| mul r9, r9 | loopset c0, 0",
     "neg r3 | le16 r4 | ja +0",
+    "bswap16 r3 | bswap64 r4 | ldxw r5, [r6+0]",
+    "| bswap32 r5 | stxw [r6+0], r5",
     "| | stxdw [r10-8], r10",
 ])
 def test_legal_bundles(text):
@@ -445,6 +469,8 @@
     slots = (assemble_instruction("add32 r3, -5"), instruction, assemble_instruction("jsle32 r2, r9, -7"))
     assert decode_bundle(encode_bundle(slots)) == slots
     assert encode_bundle(slots) >> 128 == slots[2].encode()
+    swap = assemble_instruction("bswap32 r4")
+    assert swap == Instruction(0xD7, 4, 0, 0, 32) and disassemble_bundle((swap,)) == "bswap32 r4"
 
 
 # Threads
@@ -498,3 +524,18 @@
     cycles = [cycle for cycle, _, _ in schedule.issues]
     assert cycles[2] - cycles[1] == 3
     assert cycles[4] - cycles[3] == 1 and cycles[5] - cycles[3] == 3
+
+
+def test_byte_swap_after_a_load_is_held():
+    program = Program().text("""
+        mov r6, 0 | mov r2, 0 |
+        | | ldxdw r3, [r6+0]
+        bswap64 r3 | |
+        | | ldxw r4, [r6+8]
+        mov r0, 2 | bswap16 r4 |
+        add r2, r4 | | exit
+    """).image()
+    _, schedule = Machine(Core(program), 0x1).run([(1, bytes(range(16)))])
+    cycles = [cycle for cycle, _, _ in schedule.issues]
+    assert cycles[2] - cycles[1] == 3
+    assert cycles[4] - cycles[3] == 3
