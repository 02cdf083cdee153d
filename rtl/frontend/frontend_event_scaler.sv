module frontend_event_scaler (
  input  logic        clk,
  input  logic        keep,
  input  logic [15:0] raw,
  input  logic [15:0] shift,
  input  logic [16:0] reciprocal,
  output logic [15:0] normalized
);

  logic signed [16:0] difference;
  logic signed [23:0] product_low;
  logic signed [23:0] product_middle;
  logic signed [22:0] product_high;
  logic signed [34:0] product;
  logic signed [23:0] scaled;

  // stage 1: offset, zero for events past the count
  always_ff @(posedge clk) begin
    if (keep) begin
      difference <= $signed({raw[15], raw}) - $signed({shift[15], shift});
    end else begin
      difference <= '0;
    end
  end

  // stage 2: products with three slices of the reciprocal
  always_ff @(posedge clk) begin
    product_low <= difference * $signed({1'b0, reciprocal[5:0]});
    product_middle <= difference * $signed({1'b0, reciprocal[11:6]});
    product_high <= difference * $signed({1'b0, reciprocal[16:12]});
  end

  // stage 3: sum and shift toward minus infinity
  assign product = (35'(product_high) <<< 12) + (35'(product_middle) <<< 6) + 35'(product_low);

  always_ff @(posedge clk) begin
    scaled <= 24'(product >>> 11);
  end

  // stage 4: saturation
  always_ff @(posedge clk) begin
    if (scaled > 24'sd32767) begin
      normalized <= 16'h7fff;
    end else if (scaled < -24'sd32768) begin
      normalized <= 16'h8000;
    end else begin
      normalized <= scaled[15:0];
    end
  end

endmodule
