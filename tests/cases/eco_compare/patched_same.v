// Test case of scripts/eco_compare.py: a synthesized netlist equivalent to routed.v,
// with plain flops, other gates and no scan chain.
module eco_case(clk, en, scan_en, scan_in, a, y, z, scan_out);
  input clk;
  input en;
  input scan_en;
  input scan_in;
  input [3:0] a;
  output y;
  output z;
  output scan_out;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire gclk;
  wire qa;
  wire qb;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .GCLK(gclk),
    .CLK(clk),
    .ENA(en),
    .SE(scan_en)
  );
  NAND2x1_ASAP7_75t_R _10_ (
    .Y(_01_),
    .A(a[0]),
    .B(a[1])
  );
  INVx1_ASAP7_75t_R _11_ (
    .Y(_02_),
    .A(_01_)
  );
  DFFHQNx1_ASAP7_75t_R \r_a$_DFF_P_  (
    .QN(qa),
    .CLK(clk),
    .D(_02_)
  );
  XOR2x2_ASAP7_75t_R _12_ (
    .Y(_03_),
    .A(a[2]),
    .B(qa)
  );
  DFFHQNx1_ASAP7_75t_R \r_b[0]$_DFFE_PP_  (
    .QN(qb),
    .CLK(gclk),
    .D(_03_)
  );
  NAND2x1_ASAP7_75t_R _13_ (
    .Y(_04_),
    .A(qa),
    .B(qb)
  );
  OR2x2_ASAP7_75t_R _14_ (
    .Y(y),
    .A(_04_),
    .B(a[3])
  );
  AND2x2_ASAP7_75t_R _15_ (
    .Y(z),
    .A(a[3]),
    .B(qa)
  );
  TIELOx1_ASAP7_75t_R _16_ (
    .L(_05_)
  );
  BUFx2_ASAP7_75t_R _17_ (
    .Y(scan_out),
    .A(_05_)
  );
endmodule
