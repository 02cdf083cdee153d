module align_lane (clk,
    a,
    y,
    VDD,
    VSS,
    q);
 input clk;
 input a;
 output y;
 inout VDD;
 inout VSS;
 output [1:0] q;

 wire \u_pe[0].n1 ;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 (.VDD(VDD),
    .VSS(VSS));
 FILLERxp5_ASAP7_75t_R FILLER_0_4 (.VDD(VDD),
    .VSS(VSS));
 DECAPx1_ASAP7_75t_R FILLER_0_6 (.VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R \u_pe[0].u_inv  (.A(a),
    .Y(\u_pe[0].n1 ),
    .VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R u_out (.A(\u_pe[0].n1 ),
    .Y(y),
    .VDD(VDD),
    .VSS(VSS));
 fakeram_tiny u_macro (.clk(clk),
    .rd_out({q[1],
    q[0]}),
    .VSS(VSS),
    .VDD(VDD));
endmodule
