// Smallest netlist whose worst hold path passes a full adder from CON to SN.
module model_adder (clk, a, b, ci, q);
  input clk, a, b, ci;
  output q;
  wire b_buffered, sum_n, carry_n;

  BUFx2_ASAP7_75t_R input_buffer (.A(b), .Y(b_buffered));
  FAx1_ASAP7_75t_R adder (.A(a), .B(b_buffered), .CI(ci), .SN(sum_n), .CON(carry_n));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(sum_n), .QN(q));
endmodule
