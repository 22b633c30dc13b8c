// Test case of scripts/eco_compare.py: a routed netlist with scan flops, a clock gate,
// a register copy, repair and clock buffers, a tie cell and output buffers.
module eco_case (clk,
    en,
    scan_en,
    scan_in,
    a,
    y,
    z,
    scan_out);
 input clk;
 input en;
 input scan_en;
 input scan_in;
 input [3:0] a;
 output y;
 output z;
 output scan_out;

 wire clknet_0_clk;
 wire clknet_1_gclk;
 wire gclk;
 wire net1;
 wire net2;
 wire net3;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _15_;
 wire _16_;
 wire qa;
 wire qa1;
 wire qb;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(a[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(scan_en),
    .Y(net3));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.GCLK(gclk),
    .CLK(clknet_0_clk),
    .ENA(en),
    .SE(net3));
 BUFx2_ASAP7_75t_R clkbuf_1_gclk (.A(gclk),
    .Y(clknet_1_gclk));
 AND2x2_ASAP7_75t_R _20_ (.A(net1),
    .B(a[1]),
    .Y(_10_));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(_10_),
    .Y(net2));
 SDFHx1_ASAP7_75t_R \r_a$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net2),
    .SE(net3),
    .SI(scan_in),
    .QN(qa));
 SDFHx1_ASAP7_75t_R \r_a$_DFF_P_.tile0  (.CLK(clknet_0_clk),
    .D(_10_),
    .SE(net3),
    .SI(qa),
    .QN(qa1));
 XOR2x2_ASAP7_75t_R _21_ (.A(qa),
    .B(a[2]),
    .Y(_11_));
 SDFHx1_ASAP7_75t_R \r_b[0]$_DFFE_PP_  (.CLK(clknet_1_gclk),
    .D(_11_),
    .SE(net3),
    .SI(qa1),
    .QN(qb));
 NAND2x1_ASAP7_75t_R _22_ (.A(qb),
    .B(qa1),
    .Y(_12_));
 OR2x2_ASAP7_75t_R _23_ (.A(_12_),
    .B(a[3]),
    .Y(_13_));
 BUFx2_ASAP7_75t_R output1 (.A(_13_),
    .Y(y));
 TIELOx1_ASAP7_75t_R _24_ (.L(_16_));
 AO21x1_ASAP7_75t_R _25_ (.A1(qa),
    .A2(a[3]),
    .B(_16_),
    .Y(_15_));
 BUFx2_ASAP7_75t_R output2 (.A(_15_),
    .Y(z));
 BUFx2_ASAP7_75t_R output3 (.A(qb),
    .Y(scan_out));
endmodule
