module align_frontend (clk,
    d,
    q,
    VDD,
    VSS);
 input clk;
 input d;
 output q;
 inout VDD;
 inout VSS;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Right_1 (.VDD(VDD),
    .VSS(VSS));
 FILLERxp5_ASAP7_75t_R FILLER_0_8 (.VDD(VDD),
    .VSS(VSS));
 DECAPx1_ASAP7_75t_R FILLER_0_9 (.VDD(VDD),
    .VSS(VSS));
 DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk),
    .D(d),
    .QN(q),
    .VDD(VDD),
    .VSS(VSS));
endmodule
