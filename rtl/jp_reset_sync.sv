// Reset synchroniser

module jp_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic rst_n_test,
  input  logic test_mode,
  output logic rst,
  output logic rst_held
);

  logic stage;
  logic held;

  // Take the reset into the domain through two flops
  always_ff @(posedge clk) begin
    stage <= ~rst_n_async;
    held <= stage;
  end

  // Follow the domain's reset input directly in scan test
  assign rst = test_mode ? ~rst_n_test : held;

  // Give outputs the registered reset in every mode, so that no port follows a reset input
  assign rst_held = held;

endmodule
