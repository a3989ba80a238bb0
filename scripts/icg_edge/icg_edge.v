// Clock gate edge case
module icg_edge (clk, en, se, d, q_tied, q_free, q_inverted);
  input clk, en, se, d;
  output q_tied, q_free, q_inverted;
  wire one, se_n, clk_tied, clk_free, clk_inverted;

  TIEHIx1_ASAP7_75t_R tie (.H(one));
  INVx1_ASAP7_75t_R inverter (.A(se), .Y(se_n));

  ICGx1_ASAP7_75t_R gate_tied (.CLK(clk), .ENA(one), .SE(se), .GCLK(clk_tied));
  ICGx1_ASAP7_75t_R gate_free (.CLK(clk), .ENA(en), .SE(se), .GCLK(clk_free));
  ICGx1_ASAP7_75t_R gate_inverted (.CLK(clk), .ENA(se_n), .SE(se), .GCLK(clk_inverted));

  DFFHQNx1_ASAP7_75t_R flop_tied (.CLK(clk_tied), .D(d), .QN(q_tied));
  DFFHQNx1_ASAP7_75t_R flop_free (.CLK(clk_free), .D(d), .QN(q_free));
  DFFHQNx1_ASAP7_75t_R flop_inverted (.CLK(clk_inverted), .D(d), .QN(q_inverted));
endmodule
