module reducer_logadd (
  input  logic [18:0] first_base,
  input  logic [18:0] first_addend,
  input  logic        first_excluded,
  input  logic [18:0] second_base,
  input  logic [18:0] second_addend,
  input  logic        second_excluded,
  output logic [18:0] maximum,
  output logic [5:0]  correction,
  output logic        excluded
);

  logic [18:0] first_sum;
  logic [18:0] second_sum;
  logic [19:0] first_minus_second;
  logic [19:0] second_minus_first;
  logic [8:0]  first_gap;
  logic [8:0]  second_gap;
  logic        first_larger;
  logic        first_far;
  logic        second_far;
  logic [5:0]  first_correction;
  logic [5:0]  second_correction;

  // both operands arrive as base plus addend
  assign first_sum = first_base + first_addend;
  assign second_sum = second_base + second_addend;

  assign first_minus_second = {first_base[18], first_base} + {first_addend[18], first_addend}
                            - {second_base[18], second_base} - {second_addend[18], second_addend};
  assign second_minus_first = {second_base[18], second_base} + {second_addend[18], second_addend}
                            - {first_base[18], first_base} - {first_addend[18], first_addend};

  assign first_larger = !first_minus_second[19];
  assign first_far = (first_minus_second >> 9) != 20'd0;
  assign second_far = (second_minus_first >> 9) != 20'd0;

  // the table needs only the low bits, so it does not wait for the full difference
  assign first_gap = first_base[8:0] + first_addend[8:0] - second_base[8:0] - second_addend[8:0];
  assign second_gap = second_base[8:0] + second_addend[8:0] - first_base[8:0] - first_addend[8:0];

  reducer_correction u_first (
    .distance({1'b0, first_gap}),
    .correction(first_correction)
  );

  reducer_correction u_second (
    .distance({1'b0, second_gap}),
    .correction(second_correction)
  );

  // an excluded input gives the other unchanged
  always_comb begin
    if (first_excluded) begin
      maximum = second_sum;
      correction = 6'd0;
      excluded = second_excluded;
    end else if (second_excluded) begin
      maximum = first_sum;
      correction = 6'd0;
      excluded = 1'b0;
    end else if (first_larger) begin
      maximum = first_sum;
      correction = first_far ? 6'd0 : first_correction;
      excluded = 1'b0;
    end else begin
      maximum = second_sum;
      correction = second_far ? 6'd0 : second_correction;
      excluded = 1'b0;
    end
  end

endmodule
