module align_lane (clk,
    a,
    y,
    q);
 input clk;
 input a;
 output y;
 output [1:0] q;

 wire \u_pe[0].n1 ;

 INVx1_ASAP7_75t_R \u_pe[0].u_inv  (.A(a),
    .Y(\u_pe[0].n1 ));
 INVx1_ASAP7_75t_R u_out (.A(\u_pe[0].n1 ),
    .Y(y));
 fakeram_tiny u_macro (.clk(clk),
    .rd_out({q[1],
    q[0]}));
endmodule
