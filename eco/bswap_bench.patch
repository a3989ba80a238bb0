Byte-swap ECO: the byte-swap case and the bench run that compares it, and the
wrap cases compared in the random run

--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -425,7 +425,7 @@
     ("slot 0 writes R0 beside a call", "mov r0, 1 | | call 3"),
     ("slot 1 writes R0 beside a call", "| add r0, r2 | call 3"),
     ("ALU code 0xe", "raw 0xe7, 3, 0, 0, 1 | |"),
-    ("END in ALU64", "raw 0xd7, 3, 0, 0, 16 | |"),
+    ("END 0xdf in ALU64", "raw 0xdf, 3, 0, 0, 16 | |"),
     ("END of 8 bits", "| raw 0xd4, 3, 0, 0, 8 |"),
     ("wide immediate load", "| | raw 0x18, 3, 0, 0, 1"),
     ("sign-extended double load", "| | raw 0x99, 3, 6, 0, 0"),
@@ -458,6 +458,7 @@
     ("exit with R0 of 0", 0, ["mov r0, 0 | |", "| | exit"]),
     ("exit with DROP", 0, ["mov r0, 1 | |", "| | exit"]),
     ("exit with REDIRECT", 0, ["mov r0, 4 | |", "| | exit"]),
+    ("byte swap in ALU64", 0, ["| | ldxdw r3, [r6+0]", "bswap16 r3 | |", "| | stxdw [r6+0], r3"]),
 ]
 
 
@@ -513,6 +514,115 @@
                 illegal_pcs)
 
 
+# Byte swaps
+
+BYTE_ORDER_FORMS = ["bswap16", "bswap32", "bswap64", "be16", "be32", "be64", "le16", "le32", "le64"]
+BSWAP_ILLEGAL_FORMS = [
+    "raw 0xd7, 3, 0, 0, 8 | | exit",
+    "mov r5, 1 | raw 0xd7, 4, 0, 0, 0 | exit",
+    "raw 0xdf, 3, 0, 0, 16 | | exit",
+    "bswap32 r4 | raw 0xdf, 4, 0, 0, 64 | exit",
+    "| | bswap64 r3",
+]
+BSWAP_RESULTS = 64
+
+
+def bswap_case():
+    rng = random.Random(116)
+    program = Program(0)
+    result = BSWAP_RESULTS
+    illegal_pcs = set()
+
+    def store(register):
+        nonlocal result
+        result += 8
+        return f"stxdw [r6+{result - 8}], {register}"
+
+    # Dispatch on byte 0, and set the constants on the way
+    constants = ["mov r9, 0 | mov r0, 2", "mov r7, 0x2800 | mov r3, 0x1234"]
+    program.text("mov r6, 0 | mov r8, 0 | ldxb r2, [r10-4608]")
+    for index in range(len(BSWAP_ILLEGAL_FORMS)):
+        lanes = constants[index] if index < len(constants) else "|"
+        program.text(f"{lanes} | jeq r2, {index + 1}, illegal{index}")
+    program.text("""
+                      |               | ldxdw r4, [r6+8]
+        mov r5, r4    |               | ldxdw r1, [r6+16]
+        xor r5, r1    |               |
+    """)
+
+    # Swap in both lanes, each result read in the next bundle by the other lane and stored
+    previous = ""
+    for index, form in enumerate(BYTE_ORDER_FORMS):
+        other = BYTE_ORDER_FORMS[(index + 4) % len(BYTE_ORDER_FORMS)]
+        program.text(f"""
+            {form} r4     | {other} r5    | {previous}
+            xor r4, r5    | add r5, r4    | {store("r4")}
+        """)
+        previous = store("r5")
+
+    # Swap in both lanes again and read the results two, three and four bundles on
+    program.text(f"""
+        bswap32 r4    | bswap64 r5    | {previous}
+        add r8, 3     | xor r9, r8    |
+        xor r9, r4    | add r8, r5    |
+        add r9, r5    | xor r8, r4    | {store("r4")}
+        add r9, r4    | xor r8, r5    | {store("r5")}
+    """)
+
+    # Swap a swap, and feed an address, a branch and a map call from the swaps
+    program.text(f"""
+        bswap16 r7    | bswap16 r3     |
+        bswap64 r4    | bswap32 r5     | ldxdw r1, [r7+0]
+        bswap32 r4    | mov r2, r5     | jeq r3, 0x3412, bswap_taken
+        xor r9, 0x5a5a |               |
+    bswap_taken:
+        be64 r5       | bswap64 r2     | {store("r4")}
+        add r9, r5    | bswap16 r4     | call 5
+        bswap32 r0    | add r8, r1     | {store("r4")}
+        add r9, r0    |                | {store("r0")}
+    """)
+
+    # Swap beside a multiply, and the multiply's destination in the next bundle
+    program.text(f"""
+        mul r7, r1    | bswap16 r4     |
+        bswap64 r7    | add r9, r4     |
+        add r9, r7    |                | {store("r7")}
+    """)
+
+    # Swap a register right after its load, in either lane, and beside a load of it
+    program.text(f"""
+                      |                | ldxdw r4, [r6+24]
+        bswap64 r4    |                | ldxw r5, [r6+37]
+        add r9, r4    | bswap16 r5     | ldxh r7, [r6+50]
+        add r8, r5    | bswap32 r7     | {store("r4")}
+        bswap64 r7    | add r8, r7     | ldxdw r7, [r6+40]
+        add r9, r7    | mov r0, 2      | {store("r7")}
+                      |                | {store("r9")}
+                      |                | {store("r8")}
+                      |                | exit
+    """)
+
+    # Illegal END forms, each beside or before an exit that only a missed abort reaches
+    for index, text in enumerate(BSWAP_ILLEGAL_FORMS):
+        program.label(f"illegal{index}")
+        illegal_pcs.add(program.pc)
+        program.text(text)
+        if not text.endswith("exit"):
+            program.text("| | exit")
+
+    # Three packets run the swaps, each with its own data, then one packet for each illegal form
+    packets = []
+    for index in range(3):
+        data = bytearray(random_packet(rng, result + rng.randrange(0, 40)))
+        data[0] = 0
+        packets.append((0x80 + index, bytes(data)))
+    for index in range(len(BSWAP_ILLEGAL_FORMS)):
+        data = bytearray(random_packet(rng, 8 + 8 * (index % 3)))
+        data[0] = index + 1
+        packets.append((0x90 + index, bytes(data)))
+    return Case("bswap", program, packets, [0] * 16, 0, 0x1, (1, 8), FLAG_THREAD, illegal_pcs)
+
+
 # Loop counters
 
 LOOP_BOUNDS = [2, 3, 5, 2, 1, 6, 4, 0x104, 0x8000, 0x4000, 0x2000, 0x1000, 0x800, 0x400, 0x40, 0]
@@ -1473,6 +1583,7 @@
         cut_busy_case(),
         egress_order_case(),
         stream_case(),
+        bswap_case(),
     ] + load_use_cases()
 
 
--- a/tb/jhansi_ppe_tb.sv
+++ b/tb/jhansi_ppe_tb.sv
@@ -12,7 +12,9 @@
   localparam int RESET_ACTED = 6;
   localparam int CFG_TIMEOUT = 400;
   localparam int MAX_REPORTED = 40;
-  localparam longint RUN_CYCLES = 49500;
+  // The random run compares three wrap cases after random1 and random2,
+  // which take 37,300 cycles of the limit on their own
+  localparam longint RUN_CYCLES = 69500;
   localparam int LOAD_USE_PAIRS = 14;
   localparam int SPECIFIED_LOAD_TO_USE = 3;
   localparam int RELEASE_HOLD = 4;
@@ -2248,7 +2250,7 @@
 
     power_up();
     check_registers();
-    if (!(test_name inside {"full_load", "one_thread", "idle", "hazards", "illegal", "loops", "steered", "random", "core_reset", "cfg_reset", "resets", "tap_mbist", "gating", "ingress_cut", "reset_access", "egress_order"})) fatal($sformatf("unknown test %s", test_name));
+    if (!(test_name inside {"full_load", "one_thread", "idle", "hazards", "illegal", "bswap", "loops", "steered", "random", "core_reset", "cfg_reset", "resets", "tap_mbist", "gating", "ingress_cut", "reset_access", "egress_order"})) fatal($sformatf("unknown test %s", test_name));
     -> test_start;
     @(test_end);
     finish_run();
@@ -2321,6 +2323,14 @@
       else begin
         test_compare("random1");
         test_compare("random2");
+
+        // Compare the wrap cases too: the map request ring filled and wrapped,
+        // branch targets across bundle 511 and addresses past 2^64. Only this
+        // run stalls the map port, and the sign-off bench has no room for a
+        // run of their own.
+        test_compare("random3");
+        test_compare("random5");
+        test_compare("random6");
       end
       -> test_end;
     end
@@ -2346,6 +2356,19 @@
     @(test_start);
     if (test_name == "resets") begin
       test_resets();
+
+      // Compare the byte-swap case after the resets too. The resets leave this
+      // run's counters unchecked already, and its program load fits under the
+      // watchdog at 1 GHz, which it would not in the illegal-bundle run.
+      test_compare("bswap");
+      -> test_end;
+    end
+  end
+
+  initial begin
+    @(test_start);
+    if (test_name == "bswap") begin
+      test_compare("bswap");
       -> test_end;
     end
   end
