module frontend_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        start,
  input  logic [15:0] header_shift,
  input  logic [15:0] header_scale,

  output logic [15:0] shift,
  output logic [16:0] reciprocal,
  output logic        busy
);

  localparam int STEPS = 17;
  localparam logic [15:0] MIN_SCALE = 16'd256;

  // 2^24 >> 17, the partial remainder ahead of the first quotient bit
  localparam logic signed [16:0] FIRST_REMAINDER = 17'sd128;

  logic                divider_clk;
  logic [4:0]          steps_left;
  logic [15:0]         divisor;
  logic signed [16:0]  remainder;
  logic signed [16:0]  doubled;
  logic signed [16:0]  next_remainder;
  logic [15:0]         digits;
  logic                stepping;

  clock_gate u_gate (
    .clk(clk),
    .enable(start || busy),
    .scan_en(scan_en),
    .gated_clk(divider_clk)
  );

  assign stepping = busy && steps_left != 5'd0;

  // add or subtract by the sign of the partial remainder
  // The remainder stays within one divisor of zero, so 17 bits hold it and the wrap of
  // the doubled value cancels in the sum.
  assign doubled = {remainder[15:0], 1'b0};

  always_comb begin
    if (remainder[16]) begin
      next_remainder = doubled + $signed({1'b0, divisor});
    end else begin
      next_remainder = doubled - $signed({1'b0, divisor});
    end
  end

  // datapath
  always_ff @(posedge divider_clk) begin
    if (start) begin
      divisor <= header_scale < MIN_SCALE ? MIN_SCALE : header_scale;
      remainder <= FIRST_REMAINDER;
      digits <= '0;
    end else if (stepping) begin
      remainder <= next_remainder;
      digits <= {digits[14:0], ~remainder[16]};
    end
  end

  // sequence and results
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      steps_left <= '0;
      shift <= '0;
      reciprocal <= 17'd8192;
    end else if (start) begin
      busy <= 1'b1;
      steps_left <= 5'(STEPS);
      shift <= header_shift;
    end else if (busy) begin
      if (stepping) begin
        steps_left <= steps_left - 5'd1;
      end else begin
        busy <= 1'b0;
        // The leading digit is always +1, so converting the digits and correcting a
        // negative final remainder reduce to the lowest bit.
        reciprocal <= {digits, ~remainder[16]};
      end
    end
  end

endmodule
