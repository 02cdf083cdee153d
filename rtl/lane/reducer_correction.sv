module reducer_correction (
  input  logic [9:0] distance,
  output logic [5:0] correction
);

  typedef logic [511:0][5:0] table_t;

  localparam logic [16:0][5:0] POINTS = {
    6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd1, 6'd1, 6'd2, 6'd3, 6'd5, 6'd8, 6'd13, 6'd20, 6'd30, 6'd44
  };

  // truncating interpolation, built as one table at elaboration
  function automatic table_t interpolate();
    table_t values;
    int     base;
    int     next;
    for (int d = 0; d < 512; d++) begin
      base = int'(POINTS[d / 32]);
      next = int'(POINTS[d / 32 + 1]);
      values[d] = 6'(base - (base - next) * (d % 32) / 32);
    end
    return values;
  endfunction

  localparam table_t TABLE = interpolate();

  assign correction = distance[9] ? 6'd0 : TABLE[distance[8:0]];

endmodule
