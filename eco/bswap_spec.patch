Byte-swap ECO: the specification's END opcodes

--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -91,10 +91,13 @@
 0xd  END    byte order, see below
 ==== ====== ======================================================
 
-END is legal only in class 0x04. Opcode 0xd4 (to little-endian) keeps the low
-``imm`` bits and clears the rest. Opcode 0xdc (to big-endian) reverses the
-bytes of the low ``imm`` bits and clears the rest. ``imm`` must be 16, 32 or
-64, else the instruction is illegal.
+END has three opcodes. Opcode 0xd4 (to little-endian) keeps the low ``imm``
+bits and clears the rest. Opcode 0xdc (to big-endian) reverses the bytes of the
+low ``imm`` bits and clears the rest. Opcode 0xd7, the unconditional byte swap
+of version 4 of the eBPF instruction set, also reverses the bytes of the low
+``imm`` bits and clears the rest, so on this little-endian core it gives
+exactly the result of 0xdc. ``imm`` must be 16, 32 or 64, else the instruction
+is illegal. END with any other opcode, such as 0xdf, is illegal.
 
 Slot 2 operations
 ~~~~~~~~~~~~~~~~~
