// Netlist over the SLVT limit
// The SLVT check was seen to fail on it: ten counted cells, three of them
// SLVT, give 30.0% against the limit of 28%. The four tap cells and the macro
// are left out of the count; with them it would read 20% and pass.
//   make slvt-check SLVT_SLICE_NETLISTS=tests/cases/slvt_over_limit.v
module slvt_over_limit (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_R tap_1 ();
 TAPCELL_ASAP7_75t_R tap_2 ();
 TAPCELL_ASAP7_75t_R tap_3 ();
 NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_R g4 (.A(n3), .B(a), .Y(n4));
 OR2x2_ASAP7_75t_L g5 (.A(n4), .B(b), .Y(n5));
 INVx2_ASAP7_75t_SL g6 (.A(n5), .Y(n6));
 BUFx4f_ASAP7_75t_SL g7 (.A(n6), .Y(n7));
 XOR2xp5_ASAP7_75t_SL g8 (.A(n7), .B(a), .Y(n8));
 DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n8), .QN(n9));
 INVx1_ASAP7_75t_R g9 (.A(n9), .Y(y));
 fakeram7_64x28 ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(6'd0), .wd_in(28'd0), .rd_out());
endmodule
