module align_cluster (clk,
    west_data,
    east_data);
 input clk;
 input west_data;
 output [1:0] east_data;

 wire front_q;
 wire lane0_y;
 wire lane1_y;
 wire \lane0_q[0] ;
 wire \lane0_q[1] ;
 wire \lane1_q[0] ;
 wire \lane1_q[1] ;

 align_frontend u_frontend (.clk(clk),
    .d(west_data),
    .q(front_q));
 align_lane u_lane0 (.clk(clk),
    .a(front_q),
    .y(lane0_y),
    .q({\lane0_q[1] ,
    \lane0_q[0] }));
 align_lane u_lane1 (.clk(clk),
    .a(lane0_y),
    .y(lane1_y),
    .q({\lane1_q[1] ,
    \lane1_q[0] }));
 INVx1_ASAP7_75t_R u_east (.A(\lane0_q[1] ),
    .Y(east_data[0]));
 assign east_data[1] = lane1_y;
endmodule
