module vt_share_slvt (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;

 INVx1_ASAP7_75t_SL inverter (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_SL nand_gate (.A(n1),
    .B(b),
    .Y(n2));
 BUFx2_ASAP7_75t_L buffer (.A(n2),
    .Y(y));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
