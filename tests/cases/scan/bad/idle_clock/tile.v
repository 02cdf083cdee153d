module tile (clk,
    ring_clk,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [3:0] data_in;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire c0_qn;
 wire c1_qn;
 wire c2_qn;
 wire c3_qn;
 wire c4_qn;
 wire c5_qn;
 wire r0_qn;
 wire r1_qn;
 wire r2_qn;
 wire r3_qn;
 wire r4_qn;
 wire ring_gclk;
 wire ring_si;

 SDFHx1_ASAP7_75t_R c0 (.CLK(clk),
    .D(data_in[0]),
    .QN(c0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R c1 (.CLK(clk),
    .D(c0_qn),
    .QN(c1_qn),
    .SE(scan_en),
    .SI(c0_qn));
 SDFHx1_ASAP7_75t_R c2 (.CLK(clk),
    .D(data_in[1]),
    .QN(c2_qn),
    .SE(scan_en),
    .SI(c1_qn));
 SDFHx1_ASAP7_75t_R c3 (.CLK(clk),
    .D(c2_qn),
    .QN(c3_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R c4 (.CLK(clk),
    .D(data_in[2]),
    .QN(c4_qn),
    .SE(scan_en),
    .SI(c3_qn));
 SDFHx1_ASAP7_75t_R c5 (.CLK(clk),
    .D(c4_qn),
    .QN(c5_qn),
    .SE(scan_en),
    .SI(c4_qn));
 ICGx2_ASAP7_75t_R ring_gate (.CLK(clk),
    .ENA(data_in[3]),
    .SE(scan_en),
    .GCLK(ring_gclk));
 BUFx2_ASAP7_75t_R ring_si_buffer (.A(scan_in[2]),
    .Y(ring_si));
 SDFHx1_ASAP7_75t_R r0 (.CLK(ring_gclk),
    .D(c5_qn),
    .QN(r0_qn),
    .SE(scan_en),
    .SI(ring_si));
 SDFHx1_ASAP7_75t_R r1 (.CLK(ring_gclk),
    .D(r0_qn),
    .QN(r1_qn),
    .SE(scan_en),
    .SI(r0_qn));
 SDFHx1_ASAP7_75t_R r2 (.CLK(ring_gclk),
    .D(data_in[3]),
    .QN(r2_qn),
    .SE(scan_en),
    .SI(r1_qn));
 SDFHx1_ASAP7_75t_R r3 (.CLK(ring_gclk),
    .D(r2_qn),
    .QN(r3_qn),
    .SE(scan_en),
    .SI(r2_qn));
 SDFHx1_ASAP7_75t_R r4 (.CLK(ring_gclk),
    .D(r3_qn),
    .QN(r4_qn),
    .SE(scan_en),
    .SI(r3_qn));
 assign scan_out[0] = c2_qn;
 assign scan_out[1] = c5_qn;
 assign scan_out[2] = r4_qn;
endmodule
