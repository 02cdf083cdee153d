module pe_recurrence
  import align_pkg::*;
(
  input  logic             loop_clk,
  input  logic             backward,
  input  logic             step_edge,
  input  logic             skip_edge,
  input  logic [15:0]      left_step,
  input  logic [15:0]      left_skip,
  input  logic [15:0]      right_step,
  input  logic [15:0]      right_skip,
  input  logic [2:0][15:0] terms,
  input  logic [2:0][17:0] floors,
  input  logic [5:0][17:0] term_differences,
  input  logic [17:0]      emission,
  input  logic             first_column,
  input  logic             active,
  output logic [15:0]      result,
  output logic [15:0]      stored
);

  // difference k is sum[FIRST[k]] - sum[SECOND[k]]
  localparam int FIRST [6] = '{0, 1, 0, 2, 1, 2};
  localparam int SECOND [6] = '{1, 0, 2, 0, 2, 1};

  logic [2:0][15:0] predecessor;
  logic [2:0]       infinite;
  logic [2:0][17:0] operand;
  logic [2:0][16:0] sum;
  logic [5:0][17:0] difference;

  logic [2:0][16:0] sum_q;
  logic [5:0][17:0] difference_q;
  logic             all_infinite_q;

  logic             stay_over_step;
  logic             stay_over_skip;
  logic             step_over_skip;
  logic [5:0][9:0]  limited;
  logic [16:0]      top;
  logic [9:0]       near;
  logic [9:0]       far;
  logic [5:0]       near_correction;

  logic [16:0]      top_q;
  logic [5:0]       near_correction_q;
  logic [9:0]       far_q;
  logic             all_infinite_sorted_q;

  logic [9:0]       far_distance;
  logic [5:0]       far_correction;
  logic [18:0]      partial;
  logic [12:0]      partial_upper;
  logic [6:0]       total_low;
  logic [15:0]      total_keep;
  logic [15:0]      total_next;
  logic [15:0]      total;
  logic [18:0]      pre_sum;
  logic [12:0]      pre_upper;
  logic [6:0]       pre_low;
  logic [15:0]      pre_keep;
  logic [15:0]      pre_next;
  logic [15:0]      pre_value;
  logic [15:0]      emission_only;

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (!value[18] && value[17:15] != 3'b000)
      return 16'h7fff;
    else if (value[18] && value[17:15] != 3'b111)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // S1 predecessor sums and their differences
  assign predecessor[0] = result;
  assign predecessor[1] = backward ? right_step : left_step;
  assign predecessor[2] = backward ? right_skip : left_skip;

  assign infinite[0] = predecessor[0] == NEG_INF;
  assign infinite[1] = predecessor[1] == NEG_INF || step_edge;
  assign infinite[2] = predecessor[2] == NEG_INF || skip_edge;

  // a missing predecessor enters as NEG_SUM - term, so its sum is exactly NEG_SUM
  for (genvar k = 0; k < 3; k++) begin : g_sum
    assign operand[k] = infinite[k] ? floors[k] : {{2{predecessor[k][15]}}, predecessor[k]};
    assign sum[k] = operand[k][16:0] + {terms[k][15], terms[k]};
  end

  // carry-save form, the constant holds the term difference plus one
  for (genvar k = 0; k < 6; k++) begin : g_difference
    assign difference[k] = operand[FIRST[k]] + ~operand[SECOND[k]] + term_differences[k];
  end

  always_ff @(posedge loop_clk) begin
    sum_q <= sum;
    difference_q <= difference;
    all_infinite_q <= &infinite;
  end

  // S2 order by difference signs, first correction
  assign stay_over_step = !difference_q[0][17];
  assign stay_over_skip = !difference_q[2][17];
  assign step_over_skip = !difference_q[4][17];

  for (genvar k = 0; k < 6; k++) begin : g_limit
    assign limited[k] = (difference_q[k][17:9] != 9'd0) ? 10'd512 : {1'b0, difference_q[k][8:0]};
  end

  always_comb begin
    if (stay_over_step && stay_over_skip) begin
      top = sum_q[0];
      near = step_over_skip ? limited[0] : limited[2];
      far = step_over_skip ? limited[2] : limited[0];
    end else if (step_over_skip) begin
      top = sum_q[1];
      near = stay_over_skip ? limited[1] : limited[4];
      far = stay_over_skip ? limited[4] : limited[1];
    end else begin
      top = sum_q[2];
      near = stay_over_step ? limited[3] : limited[5];
      far = stay_over_step ? limited[5] : limited[3];
    end
  end

  loop_correction u_near (
    .distance(near),
    .correction(near_correction)
  );

  always_ff @(posedge loop_clk) begin
    top_q <= top;
    near_correction_q <= near_correction;
    far_q <= far;
    all_infinite_sorted_q <= all_infinite_q;
  end

  // S3 second correction beside the main sum
  assign far_distance = far_q + {4'd0, near_correction_q};

  loop_correction u_far (
    .distance(far_distance),
    .correction(far_correction)
  );

  assign partial = {{2{top_q[16]}}, top_q} + {13'd0, near_correction_q} + {emission[17], emission};
  assign pre_sum = {{2{top_q[16]}}, top_q} + {13'd0, near_correction_q};

  // the second correction comes last and is under 64, so it goes into the
  // low six bits and its carry picks one of two upper halves
  assign partial_upper = partial[18:6] + 13'd1;
  assign total_low = {1'b0, partial[5:0]} + {1'b0, far_correction};
  assign total_keep = saturate({partial[18:6], total_low[5:0]});
  assign total_next = saturate({partial_upper, total_low[5:0]});
  assign total = total_low[6] ? total_next : total_keep;

  assign pre_upper = pre_sum[18:6] + 13'd1;
  assign pre_low = {1'b0, pre_sum[5:0]} + {1'b0, far_correction};
  assign pre_keep = saturate({pre_sum[18:6], pre_low[5:0]});
  assign pre_next = saturate({pre_upper, pre_low[5:0]});
  assign pre_value = pre_low[6] ? pre_next : pre_keep;

  assign emission_only = saturate({emission[17], emission});

  always_ff @(posedge loop_clk) begin
    if (!active || (!first_column && all_infinite_sorted_q)) begin
      result <= NEG_INF;
      stored <= NEG_INF;
    end else if (first_column) begin
      result <= emission_only;
      stored <= 16'd0;
    end else begin
      result <= total;
      stored <= pre_value;
    end
  end

endmodule
