// small_block.v : a block of two registers in ASAP7 cells, written by hand
// as the input of the model check's own test (run_case.py). q1 is reached
// from both registers, over paths of different length, so that its late and
// early clock-to-output differ.
module small_block (clk, d0, d1, q0, q1);
  input  clk;
  input  d0;
  input  d1;
  output q0;
  output q1;

  wire clk_b, d0_b, d1_a, d1_b, n0, n1, m0, m1, m2, m3;

  BUFx4_ASAP7_75t_L     u_clkbuf (.A(clk), .Y(clk_b));
  BUFx2_ASAP7_75t_L     u_in0    (.A(d0), .Y(d0_b));
  INVx1_ASAP7_75t_L     u_in1a   (.A(d1), .Y(d1_a));
  INVx1_ASAP7_75t_L     u_in1b   (.A(d1_a), .Y(d1_b));
  DFFHQNx1_ASAP7_75t_L  r0       (.CLK(clk_b), .D(d0_b), .QN(n0));
  DFFHQNx1_ASAP7_75t_L  r1       (.CLK(clk_b), .D(d1_b), .QN(n1));
  INVx1_ASAP7_75t_L     u_q0inv  (.A(n0), .Y(m0));
  BUFx2_ASAP7_75t_L     u_q0buf  (.A(m0), .Y(q0));
  INVx1_ASAP7_75t_L     u_q1inv  (.A(n1), .Y(m1));
  BUFx2_ASAP7_75t_L     u_q1dly  (.A(m1), .Y(m2));
  AND2x2_ASAP7_75t_L    u_q1and  (.A(m2), .B(m0), .Y(m3));
  BUFx2_ASAP7_75t_L     u_q1buf  (.A(m3), .Y(q1));
endmodule
