module pe_emission
  import align_pkg::*;
(
  input  logic        loop_clk,
  input  logic [31:0] entry,
  input  logic [15:0] event_value,
  input  logic        renorm,
  input  logic [15:0] offset,
  output logic [17:0] emission
);

  logic [13:0] mean;
  logic [7:0]  inverse_sigma;
  logic [9:0]  log_term;
  logic [16:0] above;
  logic [15:0] below;
  logic [15:0] distance_q;
  logic [7:0]  inverse_sigma_q;
  logic [23:0] scaled;
  logic [19:0] magnitude_q;
  logic [11:0] clipped_q;
  logic [23:0] square;
  logic [12:0] half;
  logic [12:0] half_q;
  logic [14:0] raw;
  logic        below_floor;
  logic [11:0] floored;
  logic [17:0] shift;
  logic [3:0][9:0] log_term_q;

  assign mean = entry[13:0];
  assign inverse_sigma = entry[21:14];
  assign log_term = entry[31:22];

  // E1 distance to the level mean
  assign above = {event_value[15], event_value} - {3'd0, mean};
  assign below = {2'd0, mean} - event_value;

  always_ff @(posedge loop_clk) begin
    distance_q <= above[16] ? below[15:0] : above[15:0];
    inverse_sigma_q <= inverse_sigma;
  end

  // E2 |z| in 2^-12 sigma, then 2^-8 sigma
  assign scaled = {8'd0, distance_q} * {16'd0, inverse_sigma_q};

  always_ff @(posedge loop_clk) begin
    magnitude_q <= 20'(scaled >> 4);
  end

  // E3 clipped to 12 bits
  always_ff @(posedge loop_clk) begin
    clipped_q <= (magnitude_q[19:12] != 8'd0) ? 12'hfff : magnitude_q[11:0];
  end

  // E4 half the square
  assign square = {12'd0, clipped_q} * {12'd0, clipped_q};
  assign half = 13'(square >> 11);

  always_ff @(posedge loop_clk) begin
    half_q <= half;
  end

  // E5 floor and column offset
  assign raw = {{5{log_term_q[3][9]}}, log_term_q[3]} - {2'd0, half_q};
  assign below_floor = raw[14] && (raw[13:11] != 3'b111);
  assign floored = below_floor ? EMIT_FLOOR[11:0] : raw[11:0];
  assign shift = renorm ? {{2{offset[15]}}, offset} : 18'd0;

  always_ff @(posedge loop_clk) begin
    emission <= {{6{floored[11]}}, floored} - shift;
  end

  // log term follows E1 to E4
  always_ff @(posedge loop_clk) begin
    log_term_q[0] <= log_term;
    log_term_q[1] <= log_term_q[0];
    log_term_q[2] <= log_term_q[1];
    log_term_q[3] <= log_term_q[2];
  end

endmodule
