module phv_tile (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 NAND2x1_ASAP7_75t_SL u1 (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_L u3 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u4 (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_L u5 (.A(n4),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
