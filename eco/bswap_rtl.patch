Byte-swap ECO: 0xd7 is a legal END that reverses the bytes

--- a/rtl/jp_decode.sv
+++ b/rtl/jp_decode.sv
@@ -109,7 +109,7 @@
     assign is_end = code == 4'hd;
     assign is_neg = code == 4'h8;
     assign is_mov = code == 4'hb;
-    assign end_ok = ((opcode == 8'hd4) | (opcode == 8'hdc)) &
+    assign end_ok = ((opcode == 8'hd4) | (opcode == 8'hdc) | (opcode == 8'hd7)) &
                     ((imm == 32'd16) | (imm == 32'd32) | (imm == 32'd64));
     assign code_ok = (code <= 4'hd) & (~is_end | end_ok);
     assign reads_src = opcode[3] & ~is_neg & ~is_end;
@@ -123,7 +123,8 @@
     assign lane_long_kind[s] = (code == 4'h2) ? 2'd0 : (code == 4'h3) ? 2'd1 : 2'd2;
     assign lane_dst[s] = dst;
     assign lane_alu32[s] = opcode[2:0] == 3'h4;
-    assign lane_swap[s] = opcode[3];
+    // 0xd7, the version 4 byte swap, reverses the bytes like 0xdc although its bit 3 is clear
+    assign lane_swap[s] = opcode[3] | (opcode == 8'hd7);
     assign lane_size[s] = (imm[6:4] == 3'b001) ? 2'd0 : (imm[6:4] == 3'b010) ? 2'd1 : 2'd2;
 
     // NEG runs as a subtraction from zero
