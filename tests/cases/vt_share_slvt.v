// Netlist with a third of its cells in SLVT

module vt_share_slvt (a, y);
 input a;
 output y;
 wire first;
 wire second;

 INVx1_ASAP7_75t_SL u_first (.A(a),
    .Y(first));
 INVx1_ASAP7_75t_R u_second (.A(first),
    .Y(second));
 BUFx2_ASAP7_75t_L u_third (.A(second),
    .Y(y));
 FILLER_ASAP7_75t_R FILLER_0_0 ();
endmodule
