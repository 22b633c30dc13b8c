// Test case of scripts/eco_compare.py: patched_same.v with the gate before r_a made an
// OR (a[0] | a[1]) and a new register r_new whose value is OR-ed into port z.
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
  wire _06_;
  wire _07_;
  wire _08_;
  wire qn;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (
    .GCLK(gclk),
    .CLK(clk),
    .ENA(en),
    .SE(scan_en)
  );
  NOR2x1_ASAP7_75t_R _10_ (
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
    .Y(_06_),
    .A(a[3]),
    .B(qa)
  );
  AND2x2_ASAP7_75t_R _18_ (
    .Y(_07_),
    .A(en),
    .B(a[2])
  );
  DFFHQNx1_ASAP7_75t_R \r_new$_DFF_P_  (
    .QN(qn),
    .CLK(clk),
    .D(_07_)
  );
  INVx1_ASAP7_75t_R _19_ (
    .Y(_08_),
    .A(qn)
  );
  OR2x2_ASAP7_75t_R _20_ (
    .Y(z),
    .A(_06_),
    .B(_08_)
  );
  TIELOx1_ASAP7_75t_R _16_ (
    .L(_05_)
  );
  BUFx2_ASAP7_75t_R _17_ (
    .Y(scan_out),
    .A(_05_)
  );
endmodule
