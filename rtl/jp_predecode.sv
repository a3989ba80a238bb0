// Bundle predecode

module jp_predecode (
  input  logic [191:0] bundle,
  output logic         control,
  output logic [1:0]   count
);

  logic [7:0] opcode0;
  logic [7:0] opcode1;
  logic [7:0] opcode2;
  logic       jump_class;

  assign opcode0 = bundle[7:0];
  assign opcode1 = bundle[71:64];
  assign opcode2 = bundle[135:128];

  // Find slot 2 operations that may redirect the thread
  assign jump_class = (opcode2[2:0] == 3'h5) | (opcode2[2:0] == 3'h6);
  assign control = jump_class & (opcode2 != 8'hf5);

  // Count the instructions
  assign count = 2'(opcode0 != 8'h00) + 2'(opcode1 != 8'h00) + 2'(opcode2 != 8'h00);

endmodule
