module align_cluster (clk,
    west_data,
    VDD,
    VSS,
    east_data);
 input clk;
 input west_data;
 inout VDD;
 inout VSS;
 output [1:0] east_data;

 wire front_q;
 wire lane0_y;
 wire lane1_y;
 wire \lane0_q[0] ;
 wire \lane0_q[1] ;
 wire \lane1_q[0] ;
 wire \lane1_q[1] ;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 (.VDD(VDD),
    .VSS(VSS));
 FILLERxp5_ASAP7_75t_R FILLER_0_10 (.VDD(VDD),
    .VSS(VSS));
 DECAPx1_ASAP7_75t_R FILLER_0_12 (.VDD(VDD),
    .VSS(VSS));
 align_frontend u_frontend (.clk(clk),
    .d(west_data),
    .q(front_q),
    .VDD(VDD),
    .VSS(VSS));
 align_lane u_lane0 (.clk(clk),
    .a(front_q),
    .y(lane0_y),
    .q({\lane0_q[1] ,
    \lane0_q[0] }),
    .VDD(VDD),
    .VSS(VSS));
 align_lane u_lane1 (.clk(clk),
    .a(lane0_y),
    .y(lane1_y),
    .q({\lane1_q[1] ,
    \lane1_q[0] }),
    .VDD(VDD),
    .VSS(VSS));
 assign east_data[1] = lane1_y;
endmodule
