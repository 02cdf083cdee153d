module loop_correction (
  input  logic [9:0] distance,
  output logic [5:0] correction
);

  logic [3:0] index;
  logic [4:0] fraction;
  logic [5:0] base;
  logic [3:0] slope;
  logic [8:0] product;
  logic [3:0] drop;

  assign index = distance[8:5];
  assign fraction = distance[4:0];

  // table entry and slope to the next one
  always_comb begin
    case (index)
      4'd0: base = 6'd44;
      4'd1: base = 6'd30;
      4'd2: base = 6'd20;
      4'd3: base = 6'd13;
      4'd4: base = 6'd8;
      4'd5: base = 6'd5;
      4'd6: base = 6'd3;
      4'd7: base = 6'd2;
      4'd8: base = 6'd1;
      4'd9: base = 6'd1;
      default: base = 6'd0;
    endcase
  end

  always_comb begin
    case (index)
      4'd0: slope = 4'd14;
      4'd1: slope = 4'd10;
      4'd2: slope = 4'd7;
      4'd3: slope = 4'd5;
      4'd4: slope = 4'd3;
      4'd5: slope = 4'd2;
      4'd6: slope = 4'd1;
      4'd7: slope = 4'd1;
      4'd8: slope = 4'd0;
      4'd9: slope = 4'd1;
      default: slope = 4'd0;
    endcase
  end

  // interpolation, truncated by the shift
  assign product = {5'd0, slope} * {4'd0, fraction};
  assign drop = 4'(product >> 5);

  assign correction = distance[9] ? 6'd0 : base - {2'd0, drop};

endmodule
