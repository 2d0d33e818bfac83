// Two-register block for the view margin check
module block (clk, d, e, q);
  input clk;
  input d;
  input e;
  output q;

  wire clk_buf;
  wire d_0;
  wire d_1;
  wire e_0;
  wire q_n;
  wire r_n;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_R d_buffer_0 (.A(d), .Y(d_0));
  BUFx2_ASAP7_75t_R d_buffer_1 (.A(d_0), .Y(d_1));
  INVx1_ASAP7_75t_R e_inverter (.A(e), .Y(e_0));
  DFFHQNx1_ASAP7_75t_R d_register (.CLK(clk_buf), .D(d_1), .QN(r_n));
  DFFHQNx1_ASAP7_75t_R e_register (.CLK(clk), .D(e_0), .QN(q_n));
  INVx1_ASAP7_75t_R q_inverter (.A(q_n), .Y(q));
endmodule
